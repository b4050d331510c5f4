#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", default="build/ical_top/handoff")
parser.add_argument("--def", dest="def_file", default="build/ical_top/final/ical_top.def")
parser.add_argument("--interface", default="doc/interface.rst")
parser.add_argument("--work", default="build/ical_top/views")
parser.add_argument("--tool", default="openroad -exit")
parser.add_argument("--corners", default="slow:slow_1p08V_125C,fast:fast_1p32V_m40C")
parser.add_argument("--signoff", default=os.environ.get("HANDOFF_SIGNOFF", ""))
parser.add_argument("--timer", default=os.environ.get("HANDOFF_TIMER", ""))
parser.add_argument("--modes", default="func,shift")
args = parser.parse_args()

DESIGN = "ical_top"
TOLERANCE = 0.02
FLOOR_NS = 0.010
# One reference pin serves every corner, while sign-off takes each corner's mean arrival,
# so port slacks can move by the pin's distance from that mean (a few ps). The views'
# own 10 ps bar applies.
SLACK_TOLERANCE_PS = 1000 * FLOOR_NS

CLOSING_PORTS = ("seq_cmd_ready", "seq_rsp_valid")

TAP_LAYER = "TopMetal1"
TAP_SIZE = (20.0, 8.0)
TAPS_PER_EDGE = {"north": 3, "south": 2}
CHIP_LAYERS = ("TopVia2", "TopMetal2")

failures = []


def item(text, good):
    print(f"{'PASS' if good else 'FAIL'}  {text}")
    if not good:
        failures.append(text)


def stop(text):
    item(text, False)
    print("views: FAIL")
    sys.exit(1)


def read(path, size=-1):
    if not os.path.isfile(path):
        stop(f"no file {path}")
    with open(path) as stream:
        return stream.read(size)


def bits(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    stem, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{stem}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


def base(port):
    return port.split("[")[0]


# port table of the interface specification
text = read(args.interface)
section = re.search(r"^Ports\n-+\n(.*?)^\S[^\n]*\n[-=~]+\n", text, re.S | re.M)
table = section and re.search(r"\.\. list-table::.*?\n\n(.*?)(?:\n\S|\Z)", section.group(1), re.S)
if not table:
    stop(f"no port table in {args.interface}")
rows = []
for entry in re.split(r"^\s*\* - ", table.group(1), flags=re.M)[1:]:
    cells = [" ".join(cell.split()) for cell in re.split(r"^\s*- ?", "- " + entry, flags=re.M)[1:]]
    rows.append(cells)
if not rows or rows[0][:3] != ["Port", "Direction", "Clock"]:
    stop(f"port table of {args.interface} has no Port, Direction and Clock columns")
groups = []
for cells in rows[1:]:
    if len(cells) < 3:
        stop(f"unread port table row {cells}")
    names = re.findall(r"``([^`]+)``", cells[0])
    directions = [word.strip() for word in cells[1].split(",")]
    if not names or len(directions) not in (1, len(names)) or set(directions) - {"in", "out"}:
        stop(f"unread port table row {cells}")
    clock = re.fullmatch(r"``(\w+)``", cells[2])
    for index, name in enumerate(names):
        direction = directions[index if len(directions) > 1 else 0]
        groups.append({"label": name, "ports": bits(name), "direction": direction,
                       "clock": clock.group(1) if clock else None})

# edge and layer of the pins, from the specification's pin table
EDGES = {}
pin_table = re.search(r"\* - Edge\n\s*- Layer\n\s*- Ports\n(.*?)(?:\n\S|\Z)", text, re.S)
if not pin_table:
    stop(f"no pin table with Edge, Layer and Ports in {args.interface}")
for entry in re.split(r"^\s*\* - ", pin_table.group(1), flags=re.M)[1:]:
    cells = [" ".join(cell.split()) for cell in re.split(r"^\s*- ?", "- " + entry, flags=re.M)[1:]]
    names = [base(name) for name in re.findall(r"``([^`]+)``", cells[2])] if len(cells) == 3 else []
    if cells[0] not in ("north", "south", "east", "west") or not names:
        stop(f"unread pin table row {cells}")
    EDGES[cells[0]] = (cells[1], names)

# ports of the routed netlist
netlist = os.path.join(args.handoff, f"{DESIGN}.v")
head = read(netlist)
header = re.search(rf"module {DESIGN}\s*\((.*?)\);(.*?)\n\s*(?:wire|supply|assign|\w+ \S+ \()", head, re.S)
if not header:
    stop(f"no module {DESIGN} in {netlist}")
netlist_ports = {}
declarations = []
for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", header.group(2), re.M):
    declarations.append((direction, (width or "").strip(), name))
    for bit in bits(name + (width or "").strip()):
        netlist_ports[bit] = "in" if direction == "input" else "out"
spec_ports = {port: group["direction"] for group in groups for port in group["ports"]}
item(f"ports: the netlist's {len(netlist_ports)} ports are the specification's {len(spec_ports)}",
     netlist_ports == spec_ports)
placed = {name for layer, names in EDGES.values() for name in names}
unplaced = sorted({base(port) for port in spec_ports} - placed)
item("ports: every port has an edge" + (f" (not {', '.join(unplaced)})" if unplaced else ""), not unplaced)

# abstract
lef_path = os.path.join(args.handoff, f"{DESIGN}.lef")
lef = read(lef_path)
macro = re.search(rf"^MACRO {DESIGN}\n(.*?)^END {DESIGN}", lef, re.S | re.M)
size = macro and re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1))
if not size:
    stop(f"no MACRO {DESIGN} with a SIZE in {lef_path}")
width, height = float(size.group(1)), float(size.group(2))
pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.S | re.M):
    use = re.search(r"USE (\w+) ;", body)
    shapes = []
    for port in re.findall(r"PORT\n(.*?)END", body, re.S):
        layer = None
        for line in port.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, *map(float, words[1:5])))
    pins[name] = {"use": use.group(1) if use else None, "shapes": shapes}
obstructions = []
obs = re.search(r"^  OBS\n(.*?)^  END", macro.group(1), re.S | re.M)
layer = None
for line in obs.group(1).splitlines() if obs else []:
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and layer:
        obstructions.append((layer, *map(float, words[1:5])))

def_head = read(args.def_file, 20000)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_head, re.M)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_head, re.M)
if not die or not units:
    stop(f"no DIEAREA in {args.def_file}")
die_size = ((int(die.group(3)) - int(die.group(1))) / int(units.group(1)),
            (int(die.group(4)) - int(die.group(2))) / int(units.group(1)))
item(f"outline: SIZE {width:.2f} x {height:.2f} um, the routed die {die_size[0]:.2f} x {die_size[1]:.2f}",
     abs(width - die_size[0]) < 1e-3 and abs(height - die_size[1]) < 1e-3)


def edge_of(x0, y0, x1, y1):
    touched = [name for name, hit in (("west", x0 <= 1e-3), ("east", x1 >= width - 1e-3),
                                      ("south", y0 <= 1e-3), ("north", y1 >= height - 1e-3)) if hit]
    return touched[0] if len(touched) == 1 else "/".join(touched) or "inside"


signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
item(f"pins: {len(signal_pins)} signal pins, exactly the netlist's ports", signal_pins == set(netlist_ports))
for group in groups:
    expected = next(((edge, layer) for edge, (layer, names) in EDGES.items() if base(group["label"]) in names), None)
    wrong = []
    for port in group["ports"]:
        shapes = pins.get(port, {}).get("shapes", [])
        found = {(edge_of(*shape[1:]), shape[0]) for shape in shapes}
        if found != {expected}:
            wrong.append(f"{port} on {', '.join(f'{edge} {layer}' for edge, layer in sorted(found)) or 'nothing'}")
    where = f"{expected[0]} {expected[1]}" if expected else "no edge"
    item(f"pins: {group['label']} on the {where}" + (f" ({'; '.join(wrong[:4])})" if wrong else ""), not wrong)
clock_ports = sorted({group["label"] for group in groups if group["label"] in {g["clock"] for g in groups}})
item(f"pins: {', '.join(clock_ports)} marked USE CLOCK", all(pins.get(port, {}).get("use") == "CLOCK" for port in clock_ports))

# supply taps
supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
item(f"supply: the only supply pins are {', '.join(sorted(supplies)) or 'none'}", sorted(supplies) == ["VDD", "VSS"])
for name in ("VDD", "VSS"):
    shapes = supplies.get(name, {}).get("shapes", [])
    counts = {edge: 0 for edge in TAPS_PER_EDGE}
    odd = []
    for layer, x0, y0, x1, y1 in shapes:
        edge = edge_of(x0, y0, x1, y1)
        if layer != TAP_LAYER or edge not in counts or abs(x1 - x0 - TAP_SIZE[0]) > 1e-3 or abs(y1 - y0 - TAP_SIZE[1]) > 1e-3:
            odd.append(f"{layer} ({x0:.2f}, {y0:.2f}) ({x1:.2f}, {y1:.2f})")
        else:
            counts[edge] += 1
    good = not odd and counts == TAPS_PER_EDGE
    item(f"supply: {name} has {counts.get('north')} north and {counts.get('south')} south taps on {TAP_LAYER}, "
         f"{TAP_SIZE[0]:.0f} x {TAP_SIZE[1]:.0f} um" + (f" (and {'; '.join(odd[:3])})" if odd else ""), good)

# obstructions
chip = sorted({layer for layer, *_ in obstructions if layer in CHIP_LAYERS})
item(f"obstructions: on {', '.join(sorted({layer for layer, *_ in obstructions})) or 'no layer'}, "
     f"none on {' or '.join(CHIP_LAYERS)}", bool(obstructions) and not chip)
covered = []
for name, pin in pins.items():
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        if any(layer == other and x0 < ox1 and ox0 < x1 and y0 < oy1 and oy0 < y1
               for other, ox0, oy0, ox1, oy1 in obstructions):
            covered.append(name)
item("obstructions: none over a pin" + (f" ({', '.join(sorted(set(covered))[:6])})" if covered else ""), not covered)

# timing of each model against the routed block, one corner per session
os.makedirs(args.work, exist_ok=True)
sdc_text = read(os.path.join(args.handoff, f"{DESIGN}_func.sdc"))
sdc_text = re.sub(r"(\bset_driving_cell\b[^\n]*)\[all_inputs\]", r"\1[all_inputs -no_clocks]", sdc_text)
# The model has no register pins, and these sessions set every port delay to zero anyway.
# The reference pins are dropped, since the timer can crash once a delay that had one is replaced.
sdc_text = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", sdc_text)
if "-reference_pin" in sdc_text:
    stop("a reference pin in the functional constraints is not written as -reference_pin [get_pins {PIN}]")
if any(re.match(r"\s*set_driving_cell\b", line) and "-no_clocks" not in line for line in sdc_text.splitlines()):
    stop("a driving cell in the functional constraints reaches the clock ports")
sdc = os.path.join(args.work, f"{DESIGN}_func.sdc")
with open(sdc, "w") as stream:
    stream.write(sdc_text)

wrapper_top = f"{DESIGN}_views"
wrapper = os.path.join(args.work, f"{wrapper_top}.v")
with open(wrapper, "w") as stream:
    names = [name for _, _, name in declarations]
    stream.write(f"module {wrapper_top} ({', '.join(names)});\n")
    for direction, width_text, name in declarations:
        stream.write(f"  {direction} {width_text + ' ' if width_text else ''}{name};\n")
    stream.write(f"  {DESIGN} u_{DESIGN} ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")

timed = [group for group in groups if group["clock"]]
port_list = " ".join(f"{{{port}}} {group['clock']} {group['direction']}" for group in timed for port in group["ports"])


def tcl(value):
    return "{" + value + "}"


def session(name, settings, tool=None):
    path = os.path.join(args.work, f"{name}.tcl")
    with open(path, "w") as stream:
        stream.write("".join(f"set {key} {value}\n" for key, value in settings.items()))
    log = os.path.join(args.work, f"{name}.log")
    try:
        run = subprocess.run(shlex.split(tool or args.tool) + ["scripts/check_views.tcl"], env=dict(os.environ, VIEWS_SESSION=path),
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"{name}: {error}")
    with open(log, "w") as stream:
        stream.write(run.stdout)
    return run, log


def measure(side, corner, corner_name):
    spef = os.path.join(args.handoff, f"{DESIGN}_{corner_name}.spef")
    model = os.path.join(args.handoff, f"{DESIGN}_{corner_name}.lib")
    for path in (spef, model):
        if not os.path.isfile(path):
            stop(f"no file {path}")
    run, log = session(f"{side}_{corner}", {
        "side": side, "corner": corner, "sdc": tcl(sdc), "netlist": tcl(netlist), "spef": tcl(spef),
        "model": tcl(model), "lef": tcl(lef_path), "wrapper": tcl(wrapper), "wrapper_top": wrapper_top,
        "ports": tcl(port_list), "closing": tcl(" ".join(CLOSING_PORTS))})
    values = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:2] == ["VIEWS", "closing"] and len(words) == 4:
            try:
                values[("closing", words[2])] = "none" if words[3] == "none" else float(words[3])
            except ValueError:
                values[("closing", words[2])] = None
        elif words[:1] == ["VIEWS"] and len(words) == 3:
            try:
                values[words[1]] = "none" if words[2] == "none" else float(words[2])
            except ValueError:
                values[words[1]] = None
    if run.returncode != 0 or "VIEWS end" not in run.stdout:
        stop(f"{corner} {side}: the timing session failed, see {log}")
    return values


# figures of the closing check, one session a corner
def closing(corner, corner_name):
    log = os.path.join(args.work, f"closing_{corner}.log")
    environment = dict(os.environ, CLOSING_DEF=args.def_file, CLOSING_CORNER=corner,
                       CLOSING_SPEF=os.path.join(args.handoff, f"{DESIGN}_{corner_name}.spef"))
    environment.pop("CLOSING_BOUND", None)
    try:
        run = subprocess.run(shlex.split(args.timer) + ["scripts/check_closing.tcl"], env=environment,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return {}, f"{log} ({error})"
    with open(log, "w") as stream:
        stream.write(run.stdout)
    # over the slow corner's bound the closing check fails, but its figures still count
    if run.returncode != 0 and "CLOSING FAIL the port closes" not in run.stdout:
        return {}, log
    figures = re.findall(r"^CLOSING (\w+) falls (\d+\.\d+) ns after adc_rst_n$", run.stdout, re.M)
    return {port: float(value) for port, value in figures}, log


if not args.timer:
    stop("no timer to measure the closing with: give --timer or HANDOFF_TIMER")

for pair in args.corners.split(","):
    corner, corner_name = pair.split(":")
    block = measure("block", corner, corner_name)
    model = measure("model", corner, corner_name)
    for group in timed:
        kind = "setup" if group["direction"] == "in" else "clock-to-output"
        worst = None
        unread = []
        pathless = []
        for port in group["ports"]:
            ours, theirs = block.get(port), model.get(port)
            if ours is None or theirs is None or (ours == "none") != (theirs == "none"):
                unread.append(f"{port} {ours} and {theirs}")
                continue
            if ours == "none":
                pathless.append(port)
                continue
            limit = max(TOLERANCE * abs(ours), FLOOR_NS)
            excess = abs(theirs - ours) / limit
            if worst is None or excess > worst[0]:
                worst = (excess, port, ours, theirs)
        if unread or worst is None:
            item(f"{corner}: {kind} of {group['label']} not measured ({', '.join(unread[:4])})", False)
            continue
        excess, port, ours, theirs = worst
        block_worst = max(block[port] for port in group["ports"] if port not in pathless)
        model_worst = max(model[port] for port in group["ports"] if port not in pathless)
        unused = f", no path from {', '.join(pathless)} in either" if pathless else ""
        item(f"{corner}: {kind} of {group['label']}, block {block_worst:.3f} ns, model {model_worst:.3f} ns, "
             f"largest gap {1000 * (theirs - ours):+.1f} ps at {port}{unused}", excess <= 1.0)

    # the model's arcs from the fall of adc_rst_n against the closing check
    figures, log = closing(corner, corner_name)
    for port in CLOSING_PORTS:
        ours, theirs = figures.get(port), model.get(("closing", port))
        label = f"{corner}: closing fall of adc_rst_n to {port}"
        if ours is None:
            item(f"{label}, not measured by the closing check, see {log}", False)
        elif not isinstance(theirs, float):
            item(f"{label}, closing check {ours:.3f} ns, {'no arc in the model' if theirs == 'none' else 'model unread'}", False)
        else:
            limit = max(TOLERANCE * abs(ours), FLOOR_NS)
            item(f"{label}, closing check {ours:.3f} ns, model {theirs:.3f} ns, gap {1000 * (theirs - ours):+.1f} ps",
                 abs(theirs - ours) <= limit)

# hand-off constraints, loaded without the sign-off helper and timed against sign-off's own run
HELPERS = ("at_mean_arrival", "mean_clock_arrival")
DELAY = re.compile(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\]((?: -(?:rise|fall|min|max|add_delay))*)"
                   r"(?: -reference_pin \[get_pins \{([^}]*)\}\])? \[get_ports \{([^}]*)\}\]$")


def delays(path):
    found = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if not re.match(r"\s*set_(input|output)_delay\b", line):
            continue
        match = DELAY.match(line)
        if not match:
            stop(f"unparsed line {number} of {path}: {line}")
        direction, value, clock, flags, reference, port = match.groups()
        flags = flags.split()
        for edge in [edge for edge in ("rise", "fall") if f"-{edge}" in flags] or ["rise", "fall"]:
            for side in [side for side in ("min", "max") if f"-{side}" in flags] or ["min", "max"]:
                key = (port, direction, clock, edge, side)
                if key in found:
                    stop(f"two delays for {' '.join(key)} in {path}")
                found[key] = (float(value), reference)
    return found


def reported(path):
    lines = [line.split("\t") for line in read(path).splitlines()]
    if ["end"] not in lines:
        stop(f"{path} is cut short")
    slacks = {}
    for words in lines:
        if words[0] != "slack":
            continue
        if len(words) < 7:
            stop(f"unparsed line of {path}: {' '.join(words)}")
        side, role, value, end, start = words[1], words[2], float(words[4]), words[5], words[6]
        if role in ("output setup", "output hold") and netlist_ports.get(end) == "out":
            port, ends = end, None
        elif role in ("setup", "hold") and netlist_ports.get(start) == "in":
            port, ends = start, end
        else:
            continue
        entry = slacks.setdefault((port, side), {"slack": value, "ends": []})
        entry["slack"] = min(entry["slack"], value)
        if ends:
            entry["ends"].append(ends)
    return slacks


if not args.signoff:
    stop("no sign-off run to compare the constraints with: give --signoff or HANDOFF_SIGNOFF")
if not args.timer:
    stop("no timer to compare the port slacks with sign-off's: give --timer or HANDOFF_TIMER")
spec_clocks = {port: group["clock"] for group in groups if group["clock"] for port in group["ports"]}


def load(tool, label, mode, path, corner, corner_name, references, slacks):
    name = os.path.basename(path)
    timing = os.path.join(args.signoff, "timing", mode, corner_name)
    theirs = delays(os.path.join(timing, "effective.sdc"))
    spef = os.path.join(args.handoff, f"{DESIGN}_{corner_name}.spef")
    if not os.path.isfile(spef):
        stop(f"no file {spef}")
    written = os.path.join(args.work, f"{label}_{mode}_{corner}.sdc")
    if os.path.exists(written):
        os.remove(written)
    checks = " ".join(f"{tcl(port)} {side} {tcl(' '.join(tcl(end) for end in sorted(set(entry['ends']))))}"
                      for (port, side), entry in sorted(slacks.items()))
    run, log = session(f"{label}_{mode}_{corner}", {
        "side": "constraints", "corner": corner, "sdc": tcl(path), "netlist": tcl(netlist), "spef": tcl(spef),
        "written": tcl(written), "references": tcl(" ".join(tcl(pin) for pin in references)), "checks": tcl(checks)}, tool)
    faults = [line[6:] for line in run.stdout.splitlines() if re.match(r"VIEWS (sourced|helper|unread) ", line)]
    if run.returncode != 0 or faults or "VIEWS end" not in run.stdout:
        item(f"constraints: {name} does not load in the {label} at {corner} without the sign-off helper "
             f"({'; '.join(faults[:3]) or 'the session failed'}, see {log})", False)
        return None
    item(f"constraints: {name} loads in the {label} at {corner} without the sign-off helper", True)

    # delays as the session holds them, against sign-off's
    ours = delays(written)
    wrong = [f"{' '.join(key)} {ours.get(key, ('none',))[0]}, sign-off {theirs.get(key, ('none',))[0]}"
             for key in sorted(set(ours) | set(theirs))
             if key not in ours or key not in theirs or abs(ours[key][0] - theirs[key][0]) > 1e-6]
    loose = sorted({key[0] for key, (value, reference) in ours.items() if not reference})
    clocked = {(key[0], key[2]) for key in ours}
    bare = sorted(port for port, clock in spec_clocks.items() if (port, clock) not in clocked)
    ports = sorted({key[0] for key in theirs})
    item(f"constraints: {name} gives the {len(ports)} ports that sign-off timed at {corner} their delays exactly, "
         f"each with a reference pin" + (f" ({'; '.join(wrong[:4] + [f'no reference pin at {port}' for port in loose[:4]])})"
                                         if wrong or loose else ""), bool(ports) and not wrong and not loose)
    item(f"constraints: {name} gives every port with a clock in the specification a delay on it"
         + (f" (not {', '.join(bare[:6])})" if bare else ""), not bare)
    pins = {}
    for line in run.stdout.splitlines():
        match = re.match(r"VIEWS reference (\S+) (\S+)(.*)$", line)
        if match:
            pins[match.group(1)] = (match.group(2), match.group(3).split())
    used = sorted({(key[2], reference) for key, (value, reference) in ours.items() if reference})
    odd = [f"{pin} of {clock}" for clock, pin in used if pins.get(pin, ("0", []))[0] != "1" or clock not in pins[pin][1]]
    item(f"constraints: {name} refers {', '.join(f'{clock} to {pin}' for clock, pin in used)}, register clock pins of "
         f"those clocks" + (f" (not {'; '.join(odd)})" if odd else ""), bool(used) and not odd)
    return run.stdout


for mode in args.modes.split(","):
    name = f"{DESIGN}_{mode}.sdc"
    path = os.path.join(args.handoff, name)
    text = read(path)
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        if re.search(r"(?:^|[;\[{])\s*(?:source|include|read_sdc|load|package\s+require)\b", line):
            found.append(f"line {number} reads a file: {line.strip()}")
        elif re.search(rf"\b(?:{'|'.join(HELPERS)})\b|/opt/signoff", line):
            found.append(f"line {number} calls the sign-off helper: {line.strip()}")
    item(f"constraints: {name} reads no other file and calls no helper" + (f" ({'; '.join(found[:3])})" if found else ""),
         not found)
    references = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", text)))

    # The router reads an output delay's reference pin as a capture clock path (early for setup, with
    # reconvergence credit) and sign-off's timer as its late arrival, so slacks are compared in the latter.
    first, first_name = args.corners.split(",")[0].split(":")
    load(None, "router", mode, path, first, first_name, references, {})
    for pair in args.corners.split(","):
        corner, corner_name = pair.split(":")
        slacks = reported(os.path.join(args.signoff, "timing", mode, corner_name, "sta.tsv"))
        output = load(args.timer, "timer", mode, path, corner, corner_name, references, slacks)
        if output is None:
            continue

        # port slacks against those that sign-off reported
        values = {}
        for line in output.splitlines():
            match = re.match(r"VIEWS slack (min|max) (\S+) (\S+)$", line)
            if match:
                try:
                    values[(match.group(2), match.group(1))] = float(match.group(3))
                except ValueError:
                    values[(match.group(2), match.group(1))] = match.group(3)
        unread = [f"{port} {side} {values.get((port, side))}" for port, side in slacks
                  if not isinstance(values.get((port, side)), float)]
        gaps = sorted((abs(values[key] - entry["slack"]) * 1000, key, values[key] - entry["slack"])
                      for key, entry in slacks.items() if isinstance(values.get(key), float))
        if unread or not gaps:
            item(f"timing: {mode} at {corner}, port slacks not measured ({', '.join(unread[:4]) or 'sign-off reported none'})", False)
            continue
        size, (port, side), gap = gaps[-1]
        item(f"timing: {mode} at {corner}, {len(gaps)} port slacks within {SLACK_TOLERANCE_PS:.1f} ps of sign-off's, "
             f"largest gap {1000 * gap:+.2f} ps at {port} ({'setup' if side == 'max' else 'hold'})", size <= SLACK_TOLERANCE_PS)

print(f"views: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
