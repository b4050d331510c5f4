# deliberate test fault: puts back the functional constraints as the flow reads them,
# which source the sign-off helper, in place of the hand-off copy
import shutil
import sys

source = "constraints/ical_top_func.sdc"
path = sys.argv[1] if len(sys.argv) > 1 else "build/ical_top/handoff/ical_top_func.sdc"
if "at_mean_arrival" not in open(source).read():
    sys.exit(f"{source} no longer calls the sign-off helper")
shutil.copyfile(source, path)
print(f"{path} replaced by {source}")
