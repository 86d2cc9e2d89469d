#!/usr/bin/env python3
"""Build the top-level testbench in Verilator with its clock-gate checks and run every line of tb/top_runs.txt."""

import json
import os
import pathlib
import sys

from engine_tests import MODELS, arguments, replace_files, run_bench


def main():
    options = arguments(__doc__)
    design = json.load(open("designs/fsd_top.json"))
    bench = design["bench"]
    files = replace_files(MODELS + design["files"] + bench["files"], options.replace, "top test")
    if files is None:
        return 1
    build = pathlib.Path(os.environ.get("BUILD", "build")) / "tb" / "top"
    return run_bench("top test", bench["top"], files, "tb/top_runs.txt", build, 600, ["GATE_CHECKS"])


if __name__ == "__main__":
    sys.exit(main())
