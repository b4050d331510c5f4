# deliberate test fault: the buffers of a trunk (adc_clk's, or those named) are swapped for the smallest buffer
import fnmatch
import os
import re
import sys

netlist = sys.argv[1] if len(sys.argv) > 1 else "build/ical_top/final/ical_top.v"
buffers = sys.argv[2] if len(sys.argv) > 2 else "clock_trunk_buffer_*"

text = open(netlist).read()
swapped = []


def swap(found):
    if not fnmatch.fnmatchcase(found.group(3), buffers):
        return found.group(0)
    swapped.append(found.group(3))
    return found.group(1) + "sg13g2_buf_1" + found.group(2) + found.group(3)


text = re.sub(r"^(\s*)sg13g2_buf_\d+(\s+)(\S+)(?=\s*\()", swap, text, flags=re.M)
if not swapped:
    sys.exit(f"fault: no buffer named {buffers} in {netlist}")

# write beside and rename, so that a linked copy of the netlist keeps its content
with open(netlist + ".fault", "w") as stream:
    stream.write(text)
os.replace(netlist + ".fault", netlist)
print(f"fault: {len(swapped)} buffers now sg13g2_buf_1 in {netlist}: {' '.join(sorted(swapped))}")
