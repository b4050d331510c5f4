#!/usr/bin/env python3
"""Copy the frozen sources, apply the ECO's patches and write the copy's design file."""
import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "tests/cases"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    for folder in COPIED:
        shutil.copytree(folder, os.path.join(args.out, folder))

    for patch in args.patches:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "-d", args.out, "--forward", "--no-backup-if-mismatch", "-s"],
                                    stdin=stream, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
        print(f"applied {patch}")

    # a patched case generator writes its cases into the copy
    cases = "tests/cases"
    generator = "model/gen_cases.py"
    if not filecmp.cmp(generator, os.path.join(args.out, generator), shallow=False):
        shutil.rmtree(os.path.join(args.out, cases))
        subprocess.run([sys.executable, os.path.join(args.out, generator), "--out", os.path.join(args.out, cases)],
                       check=True, stdout=subprocess.DEVNULL)
        cases = os.path.join(args.out, cases)
        print(f"cases written to {cases}")

    with open("design.json") as stream:
        design = json.load(stream)

    def moved(path):
        return os.path.join(args.out, path) if path.split("/")[0] in ("rtl", "tb", "model") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    if cases != "tests/cases":
        bench["data"] = [cases]
        bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    with open(os.path.join(args.out, "design.json"), "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
