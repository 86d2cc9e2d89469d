#!/usr/bin/env python3
"""Build the top-level testbench in Verilator with its clock-gate checks and run every line of tb/top_runs.txt."""

import argparse
import json
import os
import pathlib
import subprocess
import sys

BUILD = pathlib.Path(os.environ.get("BUILD", "build")) / "tb" / "top"
MODELS = ["rtl/models/fakeram7_64x256.sv", "rtl/models/fakeram7_128x64.sv",
          "rtl/models/ICGx1_ASAP7_75t_R.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="a changed copy of an RTL file, which stands in for the file of the same name")
    options = parser.parse_args()

    design = json.load(open("designs/fsd_top.json"))
    bench = design["bench"]
    files = MODELS + design["files"] + bench["files"]
    for copy in options.replace:
        names = [name for name in files if pathlib.Path(name).name == pathlib.Path(copy).name]
        if len(names) != 1:
            print(f"top test: {copy} replaces no file of the top")
            return 1
        files[files.index(names[0])] = copy
    BUILD.mkdir(parents=True, exist_ok=True)
    build = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", "1ns/1ps", "--top-module", bench["top"], "-Mdir", str(BUILD),
             "+define+GATE_CHECKS", "-j", "4"] + files
    if subprocess.run(build, stdout=subprocess.DEVNULL).returncode != 0:
        print("top test: the build failed")
        return 1

    runs = [line.split() for line in open("tb/top_runs.txt") if line.strip()]
    if not runs:
        print("top test: tb/top_runs.txt lists no run")
        return 1
    failed = 0
    for plusargs in runs:
        lines = []
        try:
            result = subprocess.run([str(BUILD / f"V{bench['top']}")] + plusargs + ["+period_ns=0.909"],
                                    capture_output=True, text=True, timeout=600)
            lines = [line for line in result.stdout.splitlines() if line.strip()]
            figures = [line for line in lines if line.startswith("FIGURE")]
            verdict = next((line for line in reversed(lines) if line.startswith("BENCH")), "")
            good = (result.returncode == 0 and verdict == "BENCH PASS"
                    and not any("BENCH FAIL" in line for line in lines))
        except subprocess.TimeoutExpired:
            good, figures = False, ["timed out"]
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {' '.join(plusargs)}  {' '.join(figures)}", flush=True)
        first_failure = next((line for line in lines if "BENCH FAIL" in line), "")
        if not good and first_failure:
            print("      " + first_failure, flush=True)
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
