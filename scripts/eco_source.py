#!/usr/bin/env python3
import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patches", required=True, help="folder of the ECO's *.patch files")
    parser.add_argument("--out", required=True, help="folder for the patched copy")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    (out / "rtl").mkdir(parents=True)
    (out / "tb").mkdir()
    for source in sorted(pathlib.Path("rtl").glob("*.sv")):
        shutil.copy(source, out / "rtl" / source.name)
    shutil.copy("tb/psu_tb.sv", out / "tb" / "psu_tb.sv")

    # PATCHES
    # Each patch names its files from the project's root (a/rtl/..., b/tb/...).
    patches = sorted(pathlib.Path(args.patches).glob("*.patch"))
    if not patches:
        sys.exit(f"no patches in {args.patches}")
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-d", str(out), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"{patch} does not apply cleanly:\n{result.stdout}{result.stderr}")
        print(f"applied {patch}")

    # DESIGN DESCRIPTION
    design = json.load(open("design.json"))

    def moved(path):
        copy = out / path
        return str(copy) if copy.exists() else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

    # RUNS ADDED BY THE ECO
    # One plusargs entry a line, appended to the released runs.
    runs = pathlib.Path(args.patches) / "bench_runs.txt"
    if runs.exists():
        for line in runs.read_text().splitlines():
            plusargs = line.strip()
            if not plusargs:
                continue
            if not plusargs.startswith("+") or plusargs in design["bench"]["plusargs"]:
                sys.exit(f"{runs}: '{plusargs}' is not a new run")
            design["bench"]["plusargs"].append(plusargs)
            print(f"added run {plusargs}")

    with open(out / "design.json", "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")


if __name__ == "__main__":
    main()
