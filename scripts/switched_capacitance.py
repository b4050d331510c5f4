"""Switched capacitance, free area and decap of each region of a routed layout.

python3 scripts/switched_capacitance.py --def FINAL.def --power instances.tsv [--ratio R] [--tcl OUT]

Power is sign-off's per-instance table at the peak workload. With --tcl, the decap budget of
each region (the ratio times its switched capacitance) is written for the flow.
"""
import argparse
import csv
import os
import re
import sys

SUPPLY_V = 1.2
TABLE_SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SNAPSHOT_SRAM = "RM_IHPSG13_1P_512x16_c2_bm_bist"
REGIONS = ["table_west", "north_strip", "table_east", "lanes", "south", "clock_trunk"]
TRUNK = re.compile(r"clock_\w+_buffer_\d+(_\d+)?$")
# gate-oxide capacitance of each decap cell, from its devices in the kit's netlist
DECAP_CELLS = ("sg13g2_decap_8", "sg13g2_decap_4")
VARIANT = ""


def fail(text):
    print("ERROR: " + text)
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def oxide_capacitance():
    """fF of each decap cell: W x L x eps_ox / t_ox of each device, read from the kit."""
    pdk = os.environ["PDK_ROOT"]
    cdl = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "cdl", "sg13g2_stdcell.cdl")
    parameters = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "ngspice", "models", "sg13g2_moslv_parm.lib")
    oxide = {}
    model = None
    for line in open(parameters):
        found = re.match(r"\.model\s+sg13g2_(lv_[np]mos)_psp\s", line, re.I)
        if found:
            model = "sg13_" + found.group(1).lower()
        thickness = re.search(r"toxo\s*=\s*'?([0-9.eE+-]+)", line)
        if thickness and model and model not in oxide:
            oxide[model] = float(thickness.group(1))
    if set(oxide) != {"sg13_lv_nmos", "sg13_lv_pmos"}:
        fail(f"no oxide thickness for both devices in {parameters}")
    eps_ox = 3.9 * 8.854e-12
    capacitance = {}
    cell = None
    for line in open(cdl):
        words = line.split()
        if words[:1] == [".SUBCKT"]:
            cell = words[1] if words[1] in DECAP_CELLS else None
            if cell:
                capacitance[cell] = 0.0
        elif cell and words and words[0].startswith("M"):
            values = dict(word.split("=", 1) for word in words if "=" in word)
            width = float(values["w"].replace("u", "e-6").replace("n", "e-9"))
            length = float(values["l"].replace("u", "e-6").replace("n", "e-9"))
            capacitance[cell] += width * length * eps_ox / oxide[words[5]] * 1e15
    if set(capacitance) != set(DECAP_CELLS):
        fail(f"no devices for {DECAP_CELLS} in {cdl}")
    return capacitance


def biased_capacitance(cell="sg13g2_decap_8"):
    """fF of a decap cell at 1.2 V with the kit's typical device models, from an ngspice AC run."""
    import subprocess
    import tempfile
    pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    cdl = os.path.join(pdk, "libs.ref", "sg13g2_stdcell", "cdl", "sg13g2_stdcell.cdl")
    found = re.search(rf"^\.SUBCKT {cell} .*?^\.ENDS", open(cdl).read(), re.S | re.M)
    if not found:
        fail(f"no {cell} in {cdl}")
    devices = [line for line in found.group(0).split("\n") if line.startswith("M")]
    models = os.path.join(pdk, "libs.tech", "ngspice", "models", "cornerMOSlv.lib")
    deck = [f"* {cell} at {SUPPLY_V} V", f".lib {models} mos_tt", f".subckt cell VDD VSS"]
    deck += ["X" + line.replace("m=1 ", "") for line in devices]
    deck += [".ends", f"V1 VDD 0 DC {SUPPLY_V} AC 1", "X1 VDD 0 cell", ".control", "ac lin 1 1meg 1meg",
             "let c = imag(-i(V1))/(2*pi*1e6)", "print c", ".endc", ".end"]
    with tempfile.TemporaryDirectory() as folder:
        spiceinit = os.path.join(pdk, "libs.tech", "ngspice", ".spiceinit")
        with open(os.path.join(folder, ".spiceinit"), "w") as out:
            out.write(open(spiceinit).read())
        with open(os.path.join(folder, "decap.sp"), "w") as out:
            out.write("\n".join(deck) + "\n")
        run = subprocess.run(["ngspice", "-b", "decap.sp"], cwd=folder, capture_output=True, text=True,
                             timeout=300, env=dict(os.environ, PDK="ihp-sg13g2"))
    found = re.search(r"^c = ([0-9.eE+-]+)", run.stdout, re.M)
    if run.returncode or not found:
        fail(f"ngspice gave no capacitance for {cell}: {run.stdout[-300:]} {run.stderr[-300:]}")
    return float(found.group(1)) * 1e15


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        fail(f"no COMPONENTS in {path}")
    placement = re.compile(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    cells = {}
    for name, master, x, y, orient in placement.findall(found.group(1)):
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return cells


def bands(cells, sizes):
    tables = [(x, y, x + sizes[m][0], y + sizes[m][1]) for m, x, y in cells.values() if m == TABLE_SRAM]
    snapshots = [(x, y, x + sizes[m][0], y + sizes[m][1]) for m, x, y in cells.values() if m == SNAPSHOT_SRAM]
    if len(tables) != 8 or len(snapshots) != 4:
        fail(f"{len(tables)} table and {len(snapshots)} snapshot SRAMs, not 8 and 4")
    west_edge = min(box[0] for box in tables)
    west = [box for box in tables if box[0] == west_edge]
    east = [box for box in tables if box[0] != west_edge]
    return {
        "north_band_bottom": min(box[1] for box in tables),
        "table_west": max(box[2] for box in west),
        "table_east": min(box[0] for box in east),
        "south_band_top": max(box[3] for box in snapshots),
        "south_channel": flow_setting("south_channel"),
    }


def flow_setting(name):
    """A setting of the flow, as the layout's variant file overrides it."""
    files = ["flow/settings.tcl"] + ([f"flow/variant_{VARIANT}.tcl"] if VARIANT else [])
    found = []
    for path in files:
        if os.path.exists(path):
            found += re.findall(rf"^set {name} (\S+)", open(path).read(), re.M)
    if not found:
        fail(f"no {name} in {' or '.join(files)}")
    return float(found[-1])


def trunk_boxes(cells, sizes):
    """Rows within the flow's reach of each trunk buffer, where decap counts for the trunk."""
    reach = flow_setting("decap_trunk_reach")
    return [(x - reach, y - reach, x + sizes[m][0] + reach, y + sizes[m][1] + reach)
            for name, (m, x, y) in cells.items() if TRUNK.match(name)]


def region_of(name, x, y, limits, boxes=()):
    if TRUNK.match(name):
        return "clock_trunk"
    for x0, y0, x1, y1 in boxes:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "clock_trunk"
    if y >= limits["north_band_bottom"]:
        if x <= limits["table_west"]:
            return "table_west"
        if x >= limits["table_east"]:
            return "table_east"
        return "north_strip"
    if y <= limits["south_band_top"] + limits["south_channel"]:
        return "south"
    return "lanes"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--ratio", type=float)
    parser.add_argument("--clock-mhz", type=float, default=117.5, help="the sample clock of the power run")
    parser.add_argument("--variant", default="", help="the layout's variant, whose settings override the flow's")
    parser.add_argument("--tcl")
    parser.add_argument("--label", help="what the layout and power are, for the generated file")
    parser.add_argument("--biased", action="store_true", help="also simulate sg13g2_decap_8 under bias")
    args = parser.parse_args()
    global VARIANT
    VARIANT = args.variant

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef"),
                       os.path.join(sram, TABLE_SRAM + ".lef"), os.path.join(sram, SNAPSHOT_SRAM + ".lef")])
    decap_ff = oxide_capacitance()
    cells = read_def(args.def_file)
    limits = bands(cells, sizes)
    boxes = trunk_boxes(cells, sizes)

    power = {}
    with open(args.power) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = float(row["internal_w"]) + float(row["switching_w"])
    missing = [name for name in power if name not in cells]
    if missing:
        fail(f"{len(missing)} instances of {args.power} are not in {args.def_file}, such as {missing[0]}")

    totals = {region: {"mw": 0.0, "cells": 0, "area": 0.0, "free": 0.0, "decaps": 0, "decap_area": 0.0,
                       "decap_pf": 0.0, "spares": 0, "spare_area": 0.0} for region in REGIONS}
    macro_mw = 0.0
    for name, (master, x, y) in cells.items():
        width, height = sizes[master]
        if master in (TABLE_SRAM, SNAPSHOT_SRAM):
            macro_mw += power.get(name, 0.0) * 1e3
            continue
        region = totals[region_of(name, x + width / 2, y + height / 2, limits,
                                  boxes if master in decap_ff else ())]
        region["mw"] += power.get(name, 0.0) * 1e3
        if master.startswith("sg13g2_fill"):
            region["free"] += width * height
        elif master in decap_ff:
            region["free"] += width * height
            region["decaps"] += 1
            region["decap_area"] += width * height
            region["decap_pf"] += decap_ff[master] / 1e3
        else:
            region["cells"] += 1
            region["area"] += width * height
            if name.startswith("spare_"):
                region["spares"] += 1
                region["spare_area"] += width * height

    def switched_pf(mw):
        return mw * 1e-3 / (SUPPLY_V ** 2 * args.clock_mhz * 1e6) * 1e12

    for cell, value in sorted(decap_ff.items()):
        print(f"{cell}: {value:.1f} fF, {value / (sizes[cell][0] * sizes[cell][1]):.2f} fF/um2")
    if args.biased:
        biased = biased_capacitance()
        print(f"sg13g2_decap_8 at {SUPPLY_V} V, typical models: {biased:.1f} fF, "
              f"{100 * biased / decap_ff['sg13g2_decap_8']:.0f}% of its oxide capacitance")
    print(f"{'region':<12} {'cells':>6} {'area um2':>9} {'free um2':>9} {'dyn mW':>7} {'Csw pF':>7} "
          f"{'decaps':>6} {'decap um2':>9} {'decap pF':>8} {'ratio':>6} {'spares':>6}")
    whole = {key: 0.0 for key in totals["lanes"]}
    for region in REGIONS:
        row = totals[region]
        for key in whole:
            whole[key] += row[key]
        csw = switched_pf(row["mw"])
        ratio = row["decap_pf"] / csw if csw else 0.0
        print(f"{region:<12} {row['cells']:>6} {row['area']:>9.0f} {row['free']:>9.0f} {row['mw']:>7.2f} {csw:>7.1f} "
              f"{row['decaps']:>6} {row['decap_area']:>9.0f} {row['decap_pf']:>8.1f} {ratio:>6.2f} {row['spares']:>6}")
    csw = switched_pf(whole["mw"])
    print(f"{'all':<12} {whole['cells']:>6.0f} {whole['area']:>9.0f} {whole['free']:>9.0f} {whole['mw']:>7.2f} {csw:>7.1f} "
          f"{whole['decaps']:>6.0f} {whole['decap_area']:>9.0f} {whole['decap_pf']:>8.1f} "
          f"{whole['decap_pf'] / csw if csw else 0.0:>6.2f} {whole['spares']:>6.0f}")
    print(f"macros {macro_mw:.2f} mW; spare area {whole['spare_area']:.0f} um2, "
          f"{100 * whole['spare_area'] / whole['area']:.2f}% of the cell area")

    if args.tcl:
        if args.ratio is None:
            fail("--tcl needs --ratio")
        with open(args.tcl, "w") as out:
            source = args.label or f"{os.path.basename(args.def_file)} and its sign-off power"
            out.write(f"# generated by scripts/switched_capacitance.py from {source}, ratio {args.ratio}\n")
            out.write("set decap_cells {\n")
            for cell, value in sorted(decap_ff.items(), reverse=True):
                out.write(f"  {cell} {value / 1e3:.4f}\n")
            out.write("}\n")
            out.write("set decap_budget_pf {\n")
            for region in REGIONS:
                out.write(f"  {region} {args.ratio * switched_pf(totals[region]['mw']):.1f}\n")
            out.write("}\n")


if __name__ == "__main__":
    main()
