#!/usr/bin/env python3
"""Continuous-integration steps, which must all pass."""

import os
import pathlib
import shutil
import subprocess
import sys
import threading
import time

# The flow, its early sign-off and both function sign-off runs write
# outside the checkout, because a function sign-off run copies the project
# and its build folder for its mutants, and files that change under the copy
# disturb it. The three lanes then run side by side.
FLOW = os.environ.get("CI_FLOW_BUILD", "/var/cache/pindus-fsd/ci-flow")
PLACED = f"{FLOW}/engine/detail_place/fsd_engine"

FUNCTION_ENGINE = [
    ("engine function sign-off",
     f"signoff run signoff/fsd_engine.toml --only lock,design,bench,mutants,coverage -j 8 --out {FLOW}/function/fsd_engine"),
]

FUNCTION_TOP = [
    ("top function sign-off",
     f"signoff run signoff/fsd_top.toml --only lock,design,bench,mutants,coverage -j 8 --out {FLOW}/function/fsd_top"),
]

FLOW_STEPS = [
    ("model tests", "python3 -m pytest -q tests/test_model.py"),
    ("engine unit test", f"BUILD={FLOW} python3 scripts/engine_tests.py"),
    ("surviving mutants caught by the engine unit test", f"make BUILD={FLOW} survivor-tests"),
    ("top testbench with clock-gate checks", f"BUILD={FLOW} python3 scripts/top_tests.py"),
    ("four-state reset simulation", f"make BUILD={FLOW} reset-x reset-x-test"),
    ("engine synthesis", f"make BUILD={FLOW} synth-engine"),
    ("engine flow through global placement to detailed placement",
     f"make BUILD={FLOW} engine-global_place engine-detail_place"),
    ("floorplan check fails on a turned macro", f"make BUILD={FLOW} layout-check-test"),
    ("scan shift through the placed engine's chains", f"make BUILD={FLOW} scan-engine scan-test"),
    ("SLVT share of the placed engine", f"make BUILD={FLOW} vt-share vt-share-test VT_DESIGNS={PLACED}.def"),
    ("placed engine equal to the RTL",
     f"make BUILD={FLOW} equiv-engine-layout ENGINE_LAYOUT_NETLIST={PLACED}.v"),
    ("touched-cell check fails on its cases", f"make BUILD={FLOW} eco-touched-test"),
    ("top synthesis", f"make BUILD={FLOW} synth-top"),
    ("engine early sign-off",
     f"signoff run signoff/fsd_engine.toml --early {PLACED}.def -j 4 --out {FLOW}/ci/fsd_engine.early"),
    ("top early sign-off",
     f"signoff run signoff/fsd_top.toml --early {FLOW}/top/synth/fsd_top.v -j 4 --out {FLOW}/ci/fsd_top.early"),
]

LOGS = pathlib.Path(FLOW) / "ci" / "logs"
results = []
lock = threading.Lock()


def run_lane(steps, only):
    for name, command in steps:
        if only and name not in only:
            continue
        start = time.time()
        log = LOGS / (name.replace(" ", "_").replace("'", "") + ".log")
        with open(log, "w") as output:
            result = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        with lock:
            status = "passed" if result.returncode == 0 else f"FAILED (exit {result.returncode})"
            print(f"== {name}: {command}", flush=True)
            sys.stdout.write(log.read_text()[-4000:])
            print(f"== {name}: {status} in {seconds:.0f} s", flush=True)
            results.append(result.returncode == 0)


def main():
    only = set(sys.argv[1:])
    if not only:
        shutil.rmtree(FLOW, ignore_errors=True)
    LOGS.mkdir(parents=True, exist_ok=True)
    pathlib.Path(FLOW).mkdir(parents=True, exist_ok=True)
    start = time.time()

    lanes = [threading.Thread(target=run_lane, args=(steps, only)) for steps in (FUNCTION_TOP, FUNCTION_ENGINE, FLOW_STEPS)]
    for lane in lanes:
        lane.start()
    for lane in lanes:
        lane.join()

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
