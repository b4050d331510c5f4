# deliberate test fault: takes the arcs from the fall of adc_rst_n to seq_rsp_valid out of the slow model
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/ical_top/handoff/ical_top_slow_1p08V_125C.lib"
text = open(path).read()
pin = re.search(r'^    pin\("seq_rsp_valid"\) \{\n.*?^    \}\n', text, re.S | re.M)
arc = re.compile(r'(?:^      /\*[^\n]*\*/\n)?^      timing\(\) \{\n        related_pin : "adc_rst_n";\n.*?^      \}\n', re.S | re.M)
kept, count = arc.subn("", pin.group(0)) if pin else ("", 0)
if not count:
    sys.exit(f"no arc from adc_rst_n to seq_rsp_valid in {path}")

with open(path, "w") as stream:
    stream.write(text[:pin.start()] + kept + text[pin.end():])
print(f"{count} arcs from adc_rst_n to seq_rsp_valid removed from {path}")
