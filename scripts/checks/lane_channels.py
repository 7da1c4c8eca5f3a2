#!/usr/bin/env python3
"""Widest plain channel between neighbouring lanes in each row of the top."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_common import CheckError, need_file, run, verdict  # noqa: E402

NAME = "lane-channels"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def lane_size(lef, master):
    inside = False
    for line in need_file(lef).read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", master]:
            inside = True
        elif inside and len(words) >= 4 and words[0] == "SIZE":
            return float(words[1]), float(words[3])
    raise CheckError(f"no size of {master} in {lef}")


def lanes(def_file, master):
    units = None
    found = []
    for line in need_file(def_file).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = COMPONENT.match(line)
        if match and match.group(2) == master:
            found.append((match.group(1), int(match.group(3)), int(match.group(4)), match.group(5)))
    if units is None:
        raise CheckError(f"no units in {def_file}")
    return [(name, x / units, y / units, orientation) for name, x, y, orientation in found]


def main(arguments):
    candidates = [Path(path) for path in arguments.layout]
    existing = [path for path in candidates if path.is_file()]
    if not existing:
        raise CheckError(f"no placed top: none of {' '.join(map(str, candidates))}")
    def_file = existing[0]
    print(f"{NAME}: reading {def_file}")
    width, height = lane_size(arguments.lef, arguments.master)
    placed = lanes(def_file, arguments.master)
    if len(placed) != arguments.lanes:
        raise CheckError(f"{def_file} places {len(placed)} lanes, not {arguments.lanes}")

    # Rows by the lower edge of each lane
    rows = defaultdict(list)
    for name, x, y, orientation in placed:
        along = height if orientation in ("E", "W", "FE", "FW") else width
        rows[round(y, 3)].append((x, x + along, name))
    if len(rows) != arguments.rows:
        raise CheckError(f"the lanes in {def_file} stand in {len(rows)} rows, not {arguments.rows}")

    widest = None
    for y, row in sorted(rows.items()):
        row.sort()
        for (_, left_end, left), (right_start, _, right) in zip(row, row[1:]):
            channel = right_start - left_end
            print(f"{NAME}: {left} to {right} at y {y:.3f} um: {channel:.3f} um")
            widest = channel if widest is None else max(widest, channel)
    if widest is None:
        raise CheckError("no two lanes share a row")
    return verdict(NAME, widest <= arguments.limit, widest, "um")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", action="append", required=True,
                        help="placed DEF of the top; the first that exists is read")
    parser.add_argument("--lef", default="build/lane/views/gce_lane.lef")
    parser.add_argument("--master", default="gce_lane")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--rows", type=int, default=2)
    parser.add_argument("--limit", type=float, default=12.0, help="um")
    arguments = parser.parse_args()
    run(NAME, "um", lambda: main(arguments))
