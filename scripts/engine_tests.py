#!/usr/bin/env python3
"""Build the engine unit test in Verilator and run every line of tb/engine_runs.txt."""

import argparse
import json
import os
import pathlib
import subprocess
import sys

MODELS = ["rtl/models/fakeram7_64x256.sv", "rtl/models/fakeram7_128x64.sv",
          "rtl/models/ICGx1_ASAP7_75t_R.sv"]


def replace_files(files, copies, name):
    for copy in copies:
        names = [file for file in files if pathlib.Path(file).name == pathlib.Path(copy).name]
        if len(names) != 1:
            print(f"{name}: {copy} replaces no file of the design")
            return None
        files[files.index(names[0])] = copy
    return files


def run_bench(name, top, files, runs_file, build, timeout, defines=()):
    """Build one bench and run each line of runs_file; returns the exit status."""
    build.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", top, "-Mdir", str(build), "-j", "4"]
    command += [f"+define+{define}" for define in defines] + files
    if subprocess.run(command, stdout=subprocess.DEVNULL).returncode != 0:
        print(f"{name}: the build failed")
        return 1

    runs = [line.split() for line in open(runs_file) if line.strip()]
    if not runs:
        print(f"{name}: {runs_file} lists no run")
        return 1
    failed = 0
    for plusargs in runs:
        lines = []
        try:
            result = subprocess.run([str(build / f"V{top}")] + plusargs + ["+period_ns=0.909"],
                                    capture_output=True, text=True, timeout=timeout)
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


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="a changed copy of an RTL file, which stands in for the file of the same name")
    return parser.parse_args()


def main():
    options = arguments(__doc__)
    design = json.load(open("designs/fsd_engine.json"))
    files = replace_files(design["files"] + MODELS + ["tb/fsd_engine_tb.sv"], options.replace, "engine test")
    if files is None:
        return 1
    build = pathlib.Path(os.environ.get("BUILD", "build")) / "tb" / "engine"
    return run_bench("engine test", "fsd_engine_tb", files, "tb/engine_runs.txt", build, 120)


if __name__ == "__main__":
    sys.exit(main())
