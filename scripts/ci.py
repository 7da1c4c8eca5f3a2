#!/usr/bin/env python3
"""Runs the landing checks, some side by side, and ends with one 'N passed, N failed' line."""
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Each phase runs its branches side by side, and each branch runs its steps in order. The
# function runs of the three designs take most of the time, so they are spread over the phases.
PHASES = [
    [
        [
            ("model tests", "python3 -m pytest -q model"),
            ("case files rebuild", "python3 model/gen_cases.py --check"),
            ("top function", "signoff run signoff/gce_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top_function"),
        ],
        [
            ("lane function", "signoff run signoff/gce_lane.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_lane_function"),
            ("sources after the late change", "make eco-src"),
            ("lane function after the late change", "signoff run signoff/gce_lane_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_lane_eco_function"),
        ],
    ],
    [
        [
            ("top function after the late change", "signoff run signoff/gce_top_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top_eco_function"),
        ],
        [
            ("sources after the metal-only change", "make metal-src"),
            ("lane function after the metal-only change", "signoff run signoff/gce_lane_metal.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_lane_metal_function"),
            ("lane flow to placement and equivalence", "make ci-lane"),
            ("lane floorplan check fails on a bad input", "make check-floorplan-bad"),
            ("lane stage checks fail on bad inputs", "make check-stage-bad"),
        ],
    ],
    [
        [
            ("top function after the metal-only change", "signoff run signoff/gce_top_metal.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top_metal_function"),
        ],
        [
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
            ("configurations after the metal-only change at 1.25 GHz: lock and design", "signoff run signoff/gce_lane_fast_metal.toml --only lock,design -j 8 --out build/signoff/ci_lane_fast_metal_lock && signoff run signoff/gce_top_fast_metal.toml --only lock,design -j 8 --out build/signoff/ci_top_fast_metal_lock"),
        ],
    ],
]

def run_branch(steps, only, log):
    """Runs one branch's steps in order, with their output in the branch's log."""
    results = []
    for name, command in steps:
        if only and not any(word in name for word in only):
            continue
        start = time.time()
        log.write(f"== {name}: {command}\n")
        log.flush()
        status = subprocess.call(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
        verdict = "pass" if status == 0 else f"FAIL (exit {status})"
        log.write(f"== {name}: {verdict} in {time.time() - start:.0f} s\n")
        log.flush()
        results.append(status == 0)
    return results


def main():
    only = sys.argv[1:]
    passed = failed = 0
    logs = Path("build/ci")
    logs.mkdir(parents=True, exist_ok=True)
    for phase_number, phase in enumerate(PHASES, 1):
        paths = [logs / f"phase{phase_number}_branch{branch}.log" for branch in range(1, len(phase) + 1)]
        handles = [path.open("w") for path in paths]
        with ThreadPoolExecutor(len(phase)) as pool:
            results = list(pool.map(lambda pair: run_branch(pair[0], only, pair[1]), zip(phase, handles)))
        for handle, path, branch in zip(handles, paths, results):
            handle.close()
            print(path.read_text(), end="", flush=True)
            passed += sum(branch)
            failed += len(branch) - sum(branch)
    print(f"ci: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0

if __name__ == "__main__":
    sys.exit(main())
