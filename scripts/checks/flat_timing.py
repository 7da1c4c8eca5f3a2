#!/usr/bin/env python3
"""Flat static timing of the top with its eight lanes as real netlists and parasitics."""
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_common import CheckError, run, verdict  # noqa: E402

NAME = "flat-timing"
CORNERS = {"ss": "SS", "ff": "FF"}
# Setup at the slow corner, hold at both
SESSIONS = [("ss", ("setup", "hold")), ("ff", ("hold",))]
FAMILIES = (("SEQ", "220123", ".lib"), ("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"),
            ("OA", "211120", ".lib.gz"), ("SIMPLE", "211120", ".lib.gz"))
SRAM_LIBERTY = ("fakeram_256x64.lib", "fakeregfile_128x64.lib")
SLACK = re.compile(r"^flat timing: (setup|hold) worst slack (\S+) ps$")
UNANNOTATED = re.compile(r"^flat timing: (\d+) loaded nets without parasitics$")
BLACK_BOX = re.compile(r"module (\S+) not found\. Creating black box")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def liberty(flow_home, corner):
    folder = Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = [folder / f"asap7sc7p5t_{family}_{vt}_{CORNERS[corner]}_nldm_{date}{suffix}"
             for vt in ("LVT", "RVT", "SLVT") for family, date, suffix in FAMILIES]
    # The SRAM models have one Liberty for every corner
    files += [folder / name for name in SRAM_LIBERTY]
    return [str(path) for path in files]


def inputs(arguments, corner):
    """Netlists and (instance, SPEF) pairs of one corner, in read order."""
    missing = []
    lane_netlist = next((path for path in arguments.lane_netlist if Path(path).is_file()), None)
    if lane_netlist is None:
        missing.append(" or ".join(arguments.lane_netlist))
    lane_spef = arguments.lane_spef.format(corner=corner)
    if not Path(lane_spef).is_file():
        missing.append(lane_spef)
    if arguments.top_netlist:
        top_spef = arguments.top_spef.format(corner=corner)
        missing += [path for path in (arguments.top_netlist, top_spef) if not Path(path).is_file()]
        netlists = [lane_netlist, arguments.top_netlist]
        spef = [(".", top_spef)] + [(instance, lane_spef) for instance in arguments.lanes]
    else:
        netlists = [lane_netlist]
        spef = [(".", lane_spef)]
    missing += [path for path in liberty(arguments.flow_home, corner) if not Path(path).is_file()]
    return netlists, spef, missing


def session(arguments, mode, sdc, corner, checks):
    """Runs the timer for one mode and corner and returns {check: slack} and the unannotated count."""
    netlists, spef, _ = inputs(arguments, corner)
    out = Path(arguments.out) / f"{mode}_{corner}"
    environment = dict(os.environ,
                       FLAT_OUT=str(out), FLAT_TOP=arguments.top, FLAT_SDC=sdc, FLAT_CHECKS=" ".join(checks),
                       FLAT_LIBERTY=" ".join(liberty(arguments.flow_home, corner)),
                       FLAT_NETLISTS=" ".join(netlists),
                       FLAT_SPEF=" ".join(f"{instance} {path}" for instance, path in spef))
    command = shlex.split(arguments.timer) + [str(Path(__file__).with_name("flat_timing.tcl"))]
    log = out.with_suffix(".log")
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return f"{mode} {corner}: the timer ran past {arguments.timeout} s"
    log.write_text(f"# {shlex.join(command)}\n{result.stdout}{result.stderr}")
    lines = (result.stdout + result.stderr).splitlines()

    errors = [line for line in lines if line.startswith("Error")]
    boxes = [match.group(1) for match in map(BLACK_BOX.search, lines)
             if match and not match.group(1).startswith(PHYSICAL)]
    slacks = {match.group(1): float(match.group(2)) for match in map(SLACK.match, lines) if match}
    unannotated = [int(match.group(1)) for match in map(UNANNOTATED.match, lines) if match]
    if result.returncode or errors:
        return f"{mode} {corner}: the timer failed (exit {result.returncode}): {errors[0] if errors else log}"
    if boxes:
        return f"{mode} {corner}: {boxes[0]} has no netlist and was timed as a black box"
    if set(slacks) != set(checks) or len(unannotated) != 1:
        return f"{mode} {corner}: no slack or annotation line in {log}"
    return slacks, unannotated[0]


def main(arguments):
    modes = [mode.partition("=")[::2] for mode in arguments.mode]
    missing = sorted({path for corner, _ in SESSIONS for path in inputs(arguments, corner)[2]}
                     | {sdc for _, sdc in modes if not Path(sdc).is_file()})
    if missing:
        raise CheckError("missing inputs: " + " ".join(missing))

    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    jobs = [(mode, sdc, corner, checks) for mode, sdc in modes for corner, checks in SESSIONS]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: session(arguments, *job), jobs))

    failures = [result for result in results if isinstance(result, str)]
    for failure in failures:
        print(f"{NAME}: {failure}", file=sys.stderr)
    if failures:
        raise CheckError(failures[0])

    rows = []
    worst = None
    unannotated_total = 0
    for (mode, _, corner, _), (slacks, unannotated) in zip(jobs, results):
        unannotated_total += unannotated
        for check, slack in slacks.items():
            if abs(slack) >= 1e20:
                raise CheckError(f"{mode} {corner} {check}: no constrained path")
            rows.append(f"{mode:6s} {corner:3s} {check:6s} {slack:9.1f} ps  {unannotated} unannotated")
            worst = slack if worst is None else min(worst, slack)
    summary = Path(arguments.out) / "summary.txt"
    summary.write_text("mode   corner check  worst slack\n" + "\n".join(rows) + "\n")
    for row in rows:
        print(f"{NAME}: {row}")
    if unannotated_total:
        print(f"{NAME}: {unannotated_total} loaded nets have no parasitics, see {arguments.out}/*.annotation.rpt")
    return verdict(arguments.name, worst >= 0 and unannotated_total == 0, worst, "ps")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", default=NAME, help="name of the verdict line")
    parser.add_argument("--timer", required=True, help="static timer command that runs a Tcl file and exits")
    parser.add_argument("--top", default="gce_top")
    parser.add_argument("--top-netlist", help="final top netlist; without it the lane is timed alone")
    parser.add_argument("--top-spef", default="build/top/views/gce_top_{corner}.spef")
    parser.add_argument("--lane-netlist", action="append", required=True,
                        help="final lane netlist; the first that exists is read")
    parser.add_argument("--lane-spef", default="build/lane/views/gce_lane_{corner}.spef")
    parser.add_argument("--lanes", nargs="*", default=[f"u_lane{index}" for index in range(8)])
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", default="build/checks/flat")
    arguments = parser.parse_args()
    run(arguments.name, "ps", lambda: main(arguments))
