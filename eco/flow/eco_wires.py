#!/usr/bin/env python3
# hold: every net but the changed ones becomes a special net of rectangles and vias, because
# the router moves other nets' wires to make way but never a special net's
# splice: the changed nets' routes go back into the full DEF
import re
import sys


def read_widths(lef):
    widths = {}
    layer = None
    routing = False
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER" and layer is None:
                layer, routing = words[1], False
            elif layer and words[:2] == ["END", layer]:
                layer = None
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif layer and routing and words and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
    if not widths:
        sys.exit(f"{lef}: no routing layer widths")
    return widths


def split_def(path):
    """The DEF's lines before NETS, the net entries, and the lines after."""
    with open(path) as stream:
        lines = stream.readlines()
    start = next(k for k, line in enumerate(lines) if line.startswith("NETS "))
    end = next(k for k in range(start, len(lines)) if lines[k].startswith("END NETS"))
    entries = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append("".join(current))
            current = []
    if current:
        sys.exit(f"{path}: net entry without an end")
    return lines[:start], entries, lines[end + 1:]


def net_name(entry):
    return entry.split()[1]


def ndr_widths(head, units):
    rules = {}
    rule = None
    for line in head:
        words = line.split()
        if words[:1] == ["-"] and len(words) == 2:
            rule = words[1]
        elif rule and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules.setdefault(rule, {})[words[2]] = int(words[words.index("WIDTH") + 1])
        elif words[:1] == ["END"]:
            rule = None
    return rules


def held(entry, widths, rules):
    """The entry as a special net: its segments as rectangles, its vias as routed vias."""
    connections, _, wiring = entry.partition("+ ROUTED")
    wiring = "+ ROUTED" + wiring if wiring else ""
    header = connections.split(" + ")[0].strip()
    use = re.search(r"\+ USE (\w+)", connections)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", connections)
    rule = rules.get(rule.group(1), {}) if rule else {}
    shapes = []
    for element in re.split(r"\+ ROUTED|\bNEW\b", wiring.rstrip().rstrip(";")):
        words = element.split()
        if not words:
            continue
        layer = words[0]
        taper = "TAPER" in words
        text = " ".join(word for word in words[1:] if word != "TAPER")
        width = widths[layer] if taper or layer not in rule else rule[layer]
        half = width // 2
        points = re.findall(r"\( (\S+) (\S+) \)", text.split("RECT")[0])
        patch = re.search(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", text)
        via = re.search(r"\) (\w+)\s*$", text) if not patch else None
        x, y = int(points[0][0]), int(points[0][1])
        if patch:
            dx1, dy1, dx2, dy2 = (int(value) for value in patch.groups())
            # the reader takes no special rectangle whose sides are both odd; one database
            # unit more only widens a held shape
            if (dx2 - dx1) % 2 and (dy2 - dy1) % 2:
                dx2 += 1
            shapes.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
        elif len(points) == 2:
            x2 = x if points[1][0] == "*" else int(points[1][0])
            y2 = y if points[1][1] == "*" else int(points[1][1])
            shapes.append(f"+ RECT {layer} ( {min(x, x2) - half} {min(y, y2) - half} ) "
                          f"( {max(x, x2) + half} {max(y, y2) + half} )")
        elif via:
            shapes.append(f"+ ROUTED {layer} 0 ( {x} {y} ) {via.group(1)}")
        else:
            sys.exit(f"{net_name(entry)}: can't read wiring '{element.strip()}'")
        if len(points) == 2 and re.search(r"\) (\w+)\s*$", text):
            sys.exit(f"{net_name(entry)}: segment ending in a via '{element.strip()}'")
    lines = [f"    {header}"]
    if use:
        lines.append(f"      + USE {use.group(1)}")
    lines += [f"      {shape}" for shape in shapes]
    return "\n".join(lines) + " ;\n"


def hold(lef, full, changed_list, out):
    widths = {layer: int(round(width * 1000)) for layer, width in read_widths(lef).items()}
    changed = set(open(changed_list).read().split())
    head, entries, tail = split_def(full)
    rules = ndr_widths(head, 1000)
    kept = [entry for entry in entries if net_name(entry) in changed]
    missing = changed - {net_name(entry) for entry in kept}
    if missing:
        sys.exit(f"changed nets not in {full}: {sorted(missing)}")
    special = [held(entry, widths, rules) for entry in entries if net_name(entry) not in changed and "+ ROUTED" in entry]
    unrouted = [entry for entry in entries if net_name(entry) not in changed and "+ ROUTED" not in entry]

    text = "".join(head)
    start = text.index("SPECIALNETS ")
    end = text.index("END SPECIALNETS")
    count = int(text[start:].split()[1])
    text = (text[:start] + f"SPECIALNETS {count + len(special)} ;" + text[start:end].split(";", 1)[1]
            + "".join(special) + text[end:])
    with open(out, "w") as stream:
        stream.write(text)
        stream.write(f"NETS {len(kept) + len(unrouted)} ;\n")
        stream.write("".join(kept + unrouted))
        stream.write("END NETS\n")
        stream.write("".join(tail))
    print(f"held {len(special)} nets as fixed shapes, {len(kept)} to route, {len(unrouted)} without wires")


def splice(full, routed, changed_list, out):
    changed = set(open(changed_list).read().split())
    head, entries, tail = split_def(full)
    _, routed_entries, _ = split_def(routed)
    new = {net_name(entry): entry for entry in routed_entries if net_name(entry) in changed}
    missing = changed - set(new)
    if missing:
        sys.exit(f"changed nets not in {routed}: {sorted(missing)}")
    entries = [new.get(net_name(entry), entry) for entry in entries]
    with open(out, "w") as stream:
        stream.write("".join(head))
        stream.write(f"NETS {len(entries)} ;\n")
        stream.write("".join(entries))
        stream.write("END NETS\n")
        stream.write("".join(tail))
    print(f"spliced {len(new)} routed nets into {out}")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        sys.exit("usage: eco_wires.py hold TECH.lef FULL.def CHANGED.txt HELD.def\n"
                 "       eco_wires.py splice FULL.def ROUTED.def CHANGED.txt OUT.def")
