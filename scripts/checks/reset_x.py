#!/usr/bin/env python3
"""Four-state run of gce_top from power-up: no unknown control output after the resets."""
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_common import CheckError, run, verdict  # noqa: E402
from simulation import cell_models, design_files, simulate  # noqa: E402

NAME = "reset-x"
SUMMARY = re.compile(r"reset-x: (\d+) unknown samples in (\d+) cycles")


def main(arguments):
    out_dir = Path(arguments.out)
    files = design_files(arguments.design, arguments.replace)
    files = cell_models(arguments.flow_home, out_dir) + files + arguments.macro_model
    files.append(arguments.harness)
    status, lines = simulate(arguments.simulator, "reset_x_tb", files, out_dir, timeout=arguments.timeout)
    for line in lines:
        if line.startswith("reset-x:"):
            print(line)
    summaries = [SUMMARY.search(line) for line in lines if SUMMARY.search(line)]
    if len(summaries) != 1:
        raise CheckError(f"no summary line in the simulation log (exit {status})")
    unknown = int(summaries[0].group(1))
    if int(summaries[0].group(2)) != arguments.cycles:
        raise CheckError(f"the harness watched {summaries[0].group(2)} cycles, not {arguments.cycles}")
    return verdict(NAME, unknown == 0 and status == 0, unknown, "samples")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command template with {files} and {top}")
    parser.add_argument("--design", default="designs/gce_top.json")
    parser.add_argument("--harness", default="tests/harness/reset_x_tb.sv")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of one of the design's files")
    parser.add_argument("--macro-model", action="append",
                        default=["sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv"])
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--cycles", type=int, default=200)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", default="build/checks/reset_x")
    parser.add_argument("--name", default=NAME, help="name of the verdict line")
    arguments = parser.parse_args()
    NAME = arguments.name
    run(NAME, "samples", lambda: main(arguments))
