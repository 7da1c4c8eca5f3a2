#!/usr/bin/env python3
"""Scan shift simulation through every chain of the stitched lane and top netlists."""
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_common import CheckError, run, verdict  # noqa: E402
from scan_netlist import Level  # noqa: E402
from simulation import cell_models, simulate  # noqa: E402

NAME = "scan-shift"
STEP = re.compile(r"^scan (\d+) ([01xzXZ]+) ([01xzXZ]+)$")
# Bits compared beyond the longest chain, so that a wrong length cannot match by chance
OVERLAP = 128
# Flops kept off the chains on purpose, by instance name, with the reason. A
# listed flop must drive nothing, so a spare that a change takes into use has
# to be stitched like any other flop.
OFF_CHAIN = (
    (re.compile(r"(^|/)spare_\d+_\d+_\d+$"), "spare flops of the spare cell clusters"),
)
# Names printed of the flops on no chain
SHOWN = 8


def first_existing(paths, what):
    for path in paths:
        if Path(path).is_file():
            return path
    raise CheckError(f"no {what}: none of {' '.join(paths)}")


def measured_delay(applied, seen):
    """Smallest delay and polarity at which seen repeats applied, or None."""
    cycles = len(applied)
    flipped = applied.translate(str.maketrans("01", "10"))
    for delay in range(cycles - OVERLAP + 1):
        tail = seen[delay:]
        if tail == applied[:cycles - delay]:
            return delay, False
        if tail == flipped[:cycles - delay]:
            return delay, True
    return None


def census(level, found):
    """Prints the flops of a level and returns how many are on no chain."""
    listed = {}
    for name in set(found.flops) - found.chained:
        reason = next((reason for pattern, reason in OFF_CHAIN if pattern.search(name)), None)
        if reason and name in found.idle:
            listed.setdefault(reason, []).append(name)
    kept = {name for names in listed.values() for name in names}
    unlisted = sorted(set(found.flops) - found.chained - kept)
    print(f"{NAME}: {level}: {len(found.flops)} flops in the netlist, {len(found.chained)} on chains, "
          f"{len(kept)} off the chains by the list, "
          f"{len(unlisted)} on no chain ({found.gates} clock gates not counted)")
    for reason, names in sorted(listed.items()):
        print(f"{NAME}: {level}: off the chains by the list: {len(names)} {reason}")
    if unlisted:
        shown = " ".join(unlisted[:SHOWN]) + (" ..." if len(unlisted) > SHOWN else "")
        print(f"{NAME}: {level}: on no chain: {shown}")
    return len(unlisted)


def shift(arguments, level, top, harness, netlists, expected, out_dir):
    traced = [chain for chain in expected if not isinstance(chain, str)]
    if not traced:
        raise CheckError(f"no chain of the {level} could be traced")
    cycles = max(length for length, _ in traced) + OVERLAP
    files = cell_models(arguments.flow_home, out_dir) + arguments.macro_model + netlists + [harness]
    status, lines = simulate(arguments.simulator, top, files, out_dir, options=arguments.netlist_option,
                             plusargs=[f"+cycles={cycles}"], timeout=arguments.timeout)
    if status != 0 or "scan done" not in lines:
        raise CheckError(f"the {level} simulation did not finish (exit {status}), see {out_dir}/simulation.log")
    steps = [STEP.match(line) for line in lines if STEP.match(line)]
    messages = sum(1 for line in lines if line.startswith("ERROR:") and "sim/" in line)
    if messages:
        print(f"{NAME}: {level}: {messages} messages of the SRAM models during the shift, not judged")
    others = [line for line in lines if line.startswith(("ERROR:", "FATAL")) and "sim/" not in line]
    if others:
        raise CheckError(f"the {level} simulation reported {others[0]}")
    if len(steps) != cycles:
        raise CheckError(f"the {level} simulation gave {len(steps)} steps, not {cycles}")

    count = len(expected)
    passing = 0
    for number, chain in enumerate(expected):
        bit = count - 1 - number
        applied = "".join(step.group(2)[bit] for step in steps)
        seen = "".join(step.group(3)[bit].lower() for step in steps)
        found = measured_delay(applied, seen)
        if isinstance(chain, str):
            outcome = "the pattern never came out" if found is None else f"it came out after {found[0]} cycles"
            print(f"{NAME}: {level} chain {number}: broken in the netlist ({chain}), {outcome}")
            continue
        length, inverts = chain
        traced = f"{length} flops, {'inverting' if inverts else 'not inverting'}"
        if found is None:
            print(f"{NAME}: {level} chain {number}: {traced} in the netlist, the pattern never came out")
            continue
        delay, flipped = found
        good = (delay, flipped) == (length, inverts)
        passing += good
        print(f"{NAME}: {level} chain {number}: {traced} in the netlist, came out after {delay} cycles "
              f"{'inverted' if flipped else 'as shifted in'}{'' if good else ' (wrong)'}")
    return passing


def main(arguments):
    passed = True
    lane_netlist = None
    lane = None
    try:
        lane_netlist = first_existing(arguments.lane_netlist, "lane netlist")
        lane = Level(lane_netlist, "gce_lane", arguments.lane_chains)
    except CheckError as error:
        print(f"{NAME}: lane: cannot run: {error}", file=sys.stderr)

    for level in arguments.level:
        try:
            if lane is None:
                raise CheckError("the lane's chains could not be traced")
            if level == "lane":
                print(f"{NAME}: lane netlist {lane_netlist}")
                unchained = census("lane", lane)
                passing = shift(arguments, "lane", "scan_shift_lane_tb", arguments.lane_harness,
                                [lane_netlist], lane.chains, Path(arguments.out) / "lane")
                total = len(lane.chains)
            else:
                top_netlist = first_existing(arguments.top_netlist, "top netlist")
                top = Level(top_netlist, "gce_top", arguments.top_chains, {"gce_lane": lane})
                print(f"{NAME}: top netlist {top_netlist} with lanes from {lane_netlist}")
                unchained = census("top", top)
                passing = shift(arguments, "top", "scan_shift_top_tb", arguments.top_harness,
                                [lane_netlist, top_netlist], top.chains, Path(arguments.out) / "top")
                total = len(top.chains)
        except CheckError as error:
            print(f"{NAME}: {level}: cannot run: {error}", file=sys.stderr)
            passed &= verdict(f"{NAME}-{level}", False, "-", "chains")
            continue
        print(f"{NAME}: {level}: {passing} of {total} chains shift as traced")
        passed &= verdict(f"{NAME}-{level}", passing == total and unchained == 0, passing,
                          f"chains, {unchained} {'flop' if unchained == 1 else 'flops'} on no chain")
    return passed


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command template with {files} and {top}")
    parser.add_argument("--netlist-option", action="append", default=[], help="simulator option for netlists")
    parser.add_argument("--level", action="append", choices=("lane", "top"), required=True)
    parser.add_argument("--lane-netlist", action="append", required=True,
                        help="stitched or final lane netlist; the first that exists is read")
    parser.add_argument("--top-netlist", action="append", default=[],
                        help="stitched or final top netlist; the first that exists is read")
    parser.add_argument("--lane-chains", type=int, default=4)
    parser.add_argument("--top-chains", type=int, default=8)
    parser.add_argument("--lane-harness", default="tests/harness/scan_shift_lane_tb.sv")
    parser.add_argument("--top-harness", default="tests/harness/scan_shift_top_tb.sv")
    parser.add_argument("--macro-model", action="append",
                        default=["sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv"])
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--name", default=NAME, help="name of the verdict line")
    arguments = parser.parse_args()
    NAME = arguments.name
    run(NAME, "chains", lambda: main(arguments))
