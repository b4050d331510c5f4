#!/usr/bin/env python3
"""Sign-off slack of the paths that the ECO made, from a sign-off run's timing tables.

python3 scripts/eco_paths.py build/signoff/ical_top-eco build/ical_top_eco/eco_spares.txt
"""
import os
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    run, spares_file = sys.argv[1:]
    spares = [line.split()[0] for line in open(spares_file) if line.strip()]
    registers = [name for name in spares if "sdfrbpq" in name]
    if len(registers) != 2:
        sys.exit(f"{spares_file}: expected two spare registers, found {registers}")
    ends = [re.escape(name) + r"/\S+" for name in registers]
    ends += [r"u_link\.seq_cmd_ready\S*/RESET_B", r"u_link\.seq_rsp_valid\S*/RESET_B", "seq_cmd_ready", "seq_rsp_valid"]
    starts = [re.escape(name) + "/Q" for name in registers]
    wanted_end = re.compile("^(" + "|".join(ends) + ")$")
    wanted_start = re.compile("^(" + "|".join(starts) + ")$")

    rows = 0
    for mode in ("func", "shift"):
        for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
            table = os.path.join(run, "timing", mode, corner, "sta.tsv")
            if not os.path.isfile(table):
                sys.exit(f"no timing table {table}")
            for line in open(table):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or len(fields) < 7:
                    continue
                kind, check, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
                if wanted_end.match(end) or wanted_start.match(start):
                    print(f"{mode:5s} {corner:16s} {kind:3s} {check:13s} {slack:8.3f}  {end}  from {start}")
                    rows += 1
    if rows == 0:
        sys.exit("no path of the ECO in the timing tables")


if __name__ == "__main__":
    main()
