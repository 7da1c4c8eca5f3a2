#!/usr/bin/env python3
"""Cycles from a chunk's last gradient beat at the lanes to its threshold at every lane."""
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_common import CheckError, run, verdict  # noqa: E402
from simulation import cell_models, design_files, simulate  # noqa: E402

NAME = "histogram-loop"
WORST = re.compile(r"histogram-loop: worst (-?\d+) cycles, bound (\d+)")
LANE = re.compile(r"histogram-loop: lane (\d) last beat at cycle (-?\d+), threshold at cycle (-?\d+)")


def main(arguments):
    out_dir = Path(arguments.out)
    files = cell_models(arguments.flow_home, out_dir) + design_files(arguments.design)
    files += arguments.macro_model + [arguments.harness]
    status, lines = simulate(arguments.simulator, "histogram_loop_tb", files, out_dir,
                             plusargs=[f"+bound={arguments.bound}"], timeout=arguments.timeout)
    for line in lines:
        if line.startswith("histogram-loop:"):
            print(line)
    lanes = [LANE.search(line) for line in lines if LANE.search(line)]
    worst = [WORST.search(line) for line in lines if WORST.search(line)]
    if len(lanes) != 8 or len(worst) != 1:
        raise CheckError(f"the simulation log has {len(lanes)} lane lines and {len(worst)} summaries (exit {status})")
    if int(worst[0].group(2)) != arguments.bound:
        raise CheckError(f"the harness judged against {worst[0].group(2)} cycles, not {arguments.bound}")
    figure = int(worst[0].group(1))
    return verdict(NAME, status == 0 and 0 <= figure <= arguments.bound, figure, "cycles")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command template with {files} and {top}")
    parser.add_argument("--design", default="designs/gce_top.json")
    parser.add_argument("--harness", default="tests/harness/histogram_loop_tb.sv")
    parser.add_argument("--macro-model", action="append",
                        default=["sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv"])
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--bound", type=int, default=40, help="cycles, from the requirements' targets")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", default="build/checks/histogram_loop")
    parser.add_argument("--name", default=NAME, help="name of the verdict line")
    arguments = parser.parse_args()
    NAME = arguments.name
    run(NAME, "cycles", lambda: main(arguments))
