#!/usr/bin/env python3
"""Runs the landing checks in order and ends with one 'N passed, N failed' line."""
import subprocess
import sys
import time

STEPS = [
    ("model tests", "python3 -m pytest -q model"),
    ("case files rebuild", "python3 model/gen_cases.py --check"),
    ("lane function", "signoff run signoff/gce_lane.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_lane_function"),
    ("top function", "signoff run signoff/gce_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top_function"),
    ("sources after the late change", "make eco-src"),
    ("lane function after the late change", "signoff run signoff/gce_lane_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_lane_eco_function"),
    ("top function after the late change", "signoff run signoff/gce_top_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top_eco_function"),
    ("lane flow to placement and equivalence", "make ci-lane"),
    ("lane floorplan check fails on a bad input", "make check-floorplan-bad"),
    ("lane stage checks fail on bad inputs", "make check-stage-bad"),
    ("hand-off pin list fails on a bad input", "make handoff-bad"),
    ("prerequisites check fails on a bad input", "make prerequisites-bad"),
    ("every configuration reads", "for config in signoff/gce_*.toml; do signoff validate $config || exit 1; done"),
    ("lane early sign-off", "signoff run signoff/gce_lane.toml --early build/lane/5_global_place.def -j 8 --out build/signoff/ci_lane_early"),
    ("lane early sign-off at 1.25 GHz", "signoff run signoff/gce_lane_fast.toml --early build/lane/5_global_place.def -j 8 --out build/signoff/ci_lane_fast_early"),
    ("lane views and top synthesis", "make lane-views top-synth"),
    ("top early sign-off", "signoff run signoff/gce_top.toml --early build/top/synth.v -j 8 --out build/signoff/ci_top_early"),
    ("top early sign-off at 1.25 GHz", "signoff run signoff/gce_top_fast.toml --early build/top/synth.v -j 8 --out build/signoff/ci_top_fast_early"),
    # The lock check compares only where the locked copies lie beside the checkout; in a fresh clone it
    # is not applicable, so the design check gives each run something to judge.
    ("configurations after the late change at 1.25 GHz: lock and design", "signoff run signoff/gce_lane_fast_eco.toml --only lock,design -j 8 --out build/signoff/ci_lane_fast_eco_lock && signoff run signoff/gce_top_fast_eco.toml --only lock,design -j 8 --out build/signoff/ci_top_fast_eco_lock"),
]


def main():
    only = sys.argv[1:]
    passed = failed = 0
    for name, command in STEPS:
        if only and not any(word in name for word in only):
            continue
        start = time.time()
        print(f"== {name}: {command}", flush=True)
        status = subprocess.call(command, shell=True)
        verdict = "pass" if status == 0 else f"FAIL (exit {status})"
        print(f"== {name}: {verdict} in {time.time() - start:.0f} s", flush=True)
        if status == 0:
            passed += 1
        else:
            failed += 1
    print(f"ci: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
