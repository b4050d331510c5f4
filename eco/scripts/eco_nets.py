#!/usr/bin/env python3
"""Nets whose pins or wires differ between two routed DEFs, with their wire lengths."""
import argparse
import re
import sys


def read_def(path):
    units = None
    cells = {}
    nets = {}
    section = None
    entry = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                entry.extend(words)
                if words[-1] == ";":
                    store(section, entry, cells, nets)
                    entry = []
    if units is None or not cells or not nets:
        sys.exit(f"{path}: no units, components or nets")
    return units, cells, nets


def store(section, words, cells, nets):
    name = words[1]
    if section == "COMPONENTS":
        placement = None
        for k, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                placement = " ".join(words[k + 1:k + 6])
        cells[name] = (words[2], placement)
        return
    text = " ".join(words)
    head, _, wiring = text.partition("+ ROUTED")
    pins = sorted(re.findall(r"\( (\S+) (\S+) \)", head))
    nets[name] = (pins, wiring.split("+ USE")[0].strip(), length(wiring))


def length(wiring):
    total = 0
    for segment in re.split(r"\bNEW\b", wiring):
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                total += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", help="write the changed nets' names here")
    args = parser.parse_args()
    units, cells_before, nets_before = read_def(args.before)
    _, cells_after, nets_after = read_def(args.after)

    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    changed = sorted(name for name in set(cells_before) & set(cells_after) if cells_before[name] != cells_after[name])
    print(f"cells: {len(added)} added, {len(removed)} removed, {len(changed)} moved or resized")
    for name in added + removed + changed:
        print(f"  cell {name}")

    rows = []
    for name in sorted(set(nets_before) | set(nets_after)):
        before = nets_before.get(name)
        after = nets_after.get(name)
        if before is not None and after is not None and before[:2] == after[:2]:
            continue
        pins_changed = before is None or after is None or before[0] != after[0]
        rows.append((name, "pins" if pins_changed else "wires only",
                     len(after[0]) if after else 0,
                     before[2] / units if before else 0.0, after[2] / units if after else 0.0))
    print(f"nets: {len(rows)} with other pins or wires")
    print(f"{'net':40s} {'change':10s} {'pins':>5s} {'before um':>10s} {'after um':>10s}")
    for name, change, pins, before, after in rows:
        print(f"{name:40s} {change:10s} {pins:5d} {before:10.1f} {after:10.1f}")
    if args.list:
        with open(args.list, "w") as stream:
            stream.write("".join(row[0] + "\n" for row in rows))


if __name__ == "__main__":
    main()
