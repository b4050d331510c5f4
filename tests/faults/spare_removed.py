# deliberate test fault: takes the multiplexer of the third spare cluster out of a routed DEF
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/ical_top/final/ical_top.def"
name = "spare_02_mux2_1_0"
text = open(path).read()
component = re.search(rf"^\s*- {name} \S+.*?;\n", text, re.S | re.M)
if not component:
    sys.exit(f"no {name} in {path}")
text = text[:component.start()] + text[component.end():]
count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
text = text[:count.start(1)] + str(int(count.group(1)) - 1) + text[count.end(1):]
text = re.sub(rf" \( {name} \S+ \)", "", text)
with open(path, "w") as stream:
    stream.write(text)
print(f"{name} removed from {path}")
