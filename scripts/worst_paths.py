"""Worst setup paths of each clock from a sign-off timing report, with each path's
dominant stage and every stage whose input slew exceeds a limit."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="setup.rpt of each mode and corner")
parser.add_argument("--count", type=int, default=5)
parser.add_argument("--slew", type=float, default=1.0, help="input slew to list, ns")
parser.add_argument("--window", type=float, default=1.0, help="paths this close to the worst, ns")
args = parser.parse_args()

STAGE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$")


def paths(text):
    for block in text.split("\nStartpoint: ")[1:]:
        lines = ("Startpoint: " + block).splitlines()
        start = lines[0].split()[1]
        end = next(line.split()[1] for line in lines if line.startswith("Endpoint:"))
        group = next(line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:"))
        kind = next(line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Type:"))
        slack = next((float(line.split()[0]) for line in lines if line.strip().endswith(("(MET)", "(VIOLATED)"))), None)
        if slack is None:
            sys.exit(f"no slack on the path from {start} to {end}")
        # the data path runs from the start's clock pin to the data arrival time
        stages = []
        launched = False
        for line in lines:
            if "data arrival time" in line:
                break
            match = STAGE.match(line)
            if not match:
                continue
            slew, delay, time, pin, cell = match.groups()
            if pin == start or (pin.split("/")[0] == start and pin.endswith(("/CLK", "/GATE"))):
                launched = True
            if launched:
                stages.append((float(slew), float(delay), pin, cell))
        if kind == "max" and stages:
            yield group, start, end, slack, stages


worst = {}
for report in args.reports:
    text = open(report).read()
    found = list(paths(text))
    if not found:
        sys.exit(f"no setup path in {report}")
    print(f"{report}")
    groups = {}
    for path in found:
        groups.setdefault(path[0], []).append(path)
    for group, members in groups.items():
        members.sort(key=lambda path: path[3])
        best = members[0][3]
        print(f"  {group}")
        for _, start, end, slack, stages in members[:args.count]:
            # stage i's input slew is the slew at the pin before it
            inputs = [(stages[k - 1][0], stages[k]) for k in range(1, len(stages))]
            if not inputs:
                sys.exit(f"no stage on the path from {start} to {end} in {report}")
            slowest = max(inputs, key=lambda item: item[1][1])
            slewed = [f"{stage[2]} ({stage[3]}) {slew:.2f} ns in, {stage[1]:.2f} ns" for slew, stage in inputs
                      if slew > args.slew]
            near = slack - best <= args.window
            print(f"    {slack:+.3f}  {start} -> {end}")
            print(f"            dominant: {slowest[1][2]} ({slowest[1][3]}), {slowest[1][1]:.3f} ns "
                  f"at {slowest[0]:.3f} ns input slew")
            for entry in slewed:
                print(f"            {'REPAIR ' if near else ''}input slew over {args.slew} ns: {entry}")
