#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a final netlist."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_common import CheckError, need_file, run, verdict  # noqa: E402

NAME = "slvt-share"
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
# Physical cells have no function and do not count
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def flavours(netlist):
    counts = Counter()
    modules = 0
    for line in need_file(netlist).read_text().splitlines():
        if re.match(r"\s*module\s", line):
            modules += 1
            continue
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        flavour = FLAVOUR.search(match.group(1))
        if flavour and not match.group(1).startswith(PHYSICAL):
            counts[flavour.group(1)] += 1
    if modules == 0 or sum(counts.values()) == 0:
        raise CheckError(f"{netlist} holds no standard cells")
    return counts


def main(arguments):
    passed = True
    for level in arguments.level:
        name, _, netlist = level.partition("=")
        try:
            counts = flavours(netlist)
        except CheckError as error:
            print(f"{NAME}: {name}: cannot run: {error}", file=sys.stderr)
            passed &= verdict(f"{NAME}-{name}", False, "-", "%")
            continue
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total
        print(f"{NAME}: {name}: {counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT of {total} cells in {netlist}")
        passed &= verdict(f"{NAME}-{name}", share <= arguments.limit, share, "%")
    return passed


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=NETLIST")
    parser.add_argument("--limit", type=float, default=25.0, help="percent of cells")
    parser.add_argument("--name", default=NAME, help="name of the verdict lines, before the level")
    arguments = parser.parse_args()
    NAME = arguments.name
    run(NAME, "%", lambda: main(arguments))
