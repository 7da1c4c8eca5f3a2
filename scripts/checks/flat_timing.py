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
ENDPOINTS = re.compile(r"^flat timing: (setup|hold) endpoints (\d+) timed (\d+) without a path$")
# Headings of the timer's check_setup report, each followed by its pins indented
SETUP_HEADING = re.compile(r"^Warning: There (?:is|are) (\d+) (.+)\.$")
SETUP_ITEMS = {
    "input ports? missing set_input_delay": "input ports without a delay",
    "output ports? missing set_output_delay": "output ports without a delay",
    "unclocked register/latch pins?": "unclocked register pins",
    "register/latch pins? with multiple clocks": "register pins with several clocks",
    "unconstrained endpoints?": "unconstrained endpoints",
    "combinational loops? in the design": "combinational loops",
    "generated clocks? not connected to a clock source": "generated clocks without a source",
}
# Names shown of each kind of untimed pin
SHOWN = 4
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


def report_text(path):
    """A report that the timer writes, empty when it has nothing to say."""
    if not path.is_file():
        raise CheckError(f"the timer wrote no {path}")
    return path.read_text()


def setup_report(out):
    """{kind: names} of the pins that check_setup reports, less those that the script released."""
    released = set(report_text(out.with_suffix(".released.rpt")).split())
    found = {}
    names = None
    for line in report_text(out.with_suffix(".check_setup.rpt")).splitlines():
        heading = SETUP_HEADING.match(line)
        if heading:
            kind = next((kind for pattern, kind in SETUP_ITEMS.items() if re.fullmatch(pattern, heading.group(2))), None)
            if kind is None:
                raise CheckError(f"{out}.check_setup.rpt: unknown heading '{line}'")
            names = found.setdefault(kind, [])
        elif line.startswith("  ") and names is not None:
            names.append(line.strip())
        elif line.strip():
            raise CheckError(f"{out}.check_setup.rpt: cannot read '{line}'")
    untimed = {}
    for kind, names in found.items():
        kept = [name for name in names if name not in released]
        if kept:
            untimed[kind] = kept
    return untimed


def session(arguments, mode, sdc, corner, checks):
    """Runs the timer for one mode and corner and returns what it measured, or the reason it could not."""
    netlists, spef, _ = inputs(arguments, corner)
    out = Path(arguments.out) / f"{mode}_{corner}"
    environment = dict(os.environ,
                       FLAT_OUT=str(out), FLAT_TOP=arguments.top, FLAT_SDC=sdc, FLAT_CHECKS=" ".join(checks),
                       FLAT_SCAN_ENABLE=arguments.scan_enable,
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
    endpoints = {match.group(1): (int(match.group(2)), int(match.group(3)))
                 for match in map(ENDPOINTS.match, lines) if match}
    if result.returncode or errors:
        return f"{mode} {corner}: the timer failed (exit {result.returncode}): {errors[0] if errors else log}"
    if boxes:
        return f"{mode} {corner}: {boxes[0]} has no netlist and was timed as a black box"
    if set(slacks) != set(checks) or set(endpoints) != set(checks) or len(unannotated) != 1:
        return f"{mode} {corner}: no slack, endpoint or annotation line in {log}"
    try:
        untimed = setup_report(out)
    except CheckError as error:
        return f"{mode} {corner}: {error}"
    return {"slacks": slacks, "unannotated": unannotated[0], "endpoints": endpoints, "untimed": untimed}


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
    counts = []
    worst = None
    unannotated_total = 0
    untimed_most = 0
    for (mode, _, corner, _), result in zip(jobs, results):
        unannotated_total += result["unannotated"]
        timed = {check: str(result["endpoints"][check][0]) if check in result["endpoints"] else "-"
                 for check in ("setup", "hold")}
        counts.append(f"{mode} {corner} {timed['setup']}/{timed['hold']}")
        for kind, names in result["untimed"].items():
            shown = " ".join(names[:SHOWN]) + (" ..." if len(names) > SHOWN else "")
            print(f"{NAME}: {mode} {corner}: {len(names)} {kind}: {shown}")
        untimed_most = max(untimed_most, sum(len(names) for names in result["untimed"].values()))
        for check, slack in result["slacks"].items():
            if abs(slack) >= 1e20:
                raise CheckError(f"{mode} {corner} {check}: no constrained path")
            timed, pathless = result["endpoints"][check]
            rows.append(f"{mode:6s} {corner:6s} {check:6s} {slack:8.1f} ps {timed:9d} {pathless:9d} "
                        f"{result['unannotated']:11d}")
            worst = slack if worst is None else min(worst, slack)
    summary = Path(arguments.out) / "summary.txt"
    heading = "mode   corner check  worst slack     timed   no path unannotated"
    summary.write_text(heading + "\n" + "\n".join(rows) + "\n")
    print(f"{NAME}: {heading}")
    for row in rows:
        print(f"{NAME}: {row}")
    if unannotated_total:
        print(f"{NAME}: {unannotated_total} loaded nets have no parasitics, see {arguments.out}/*.annotation.rpt")
    passed = worst >= 0 and unannotated_total == 0 and untimed_most == 0
    unit = "ps" + (f", {untimed_most} pins untimed" if untimed_most else "")
    return verdict(NAME, passed, worst, f"{unit}, timed endpoints setup/hold {' '.join(counts)}")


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
    parser.add_argument("--scan-enable", default="scan_en", help="port that the shift SDC holds at 1")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", default="build/checks/flat")
    arguments = parser.parse_args()
    NAME = arguments.name
    run(NAME, "ps", lambda: main(arguments))
