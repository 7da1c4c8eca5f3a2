#!/usr/bin/env python3
"""Lane utilization at the floorplan, and the die's aspect ratio."""
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_common import CheckError, need_file, run, verdict  # noqa: E402

NAME = "lane-utilization"
STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def lef_sizes(lef_dir):
    """Sizes of the sites and macros in the kit's LEF files, in um."""
    sites = {}
    macros = {}
    for path in sorted(Path(lef_dir).glob("*.lef")):
        kind = name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("SITE", "MACRO"):
                kind, name = words[0], words[1]
            elif kind and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
                (sites if kind == "SITE" else macros).setdefault(name, size)
                kind = None
    if not sites or not macros:
        raise CheckError(f"no sites or macros in the LEF files of {lef_dir}")
    return sites, macros


def floorplan(def_file, sites, macros):
    """Die box, core area and macro area of a DEF, in um and um2."""
    units = die = None
    core_area = macro_area = 0.0
    macro_count = 0
    in_components = False
    for line in need_file(def_file).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
            if len(numbers) != 4:
                raise CheckError(f"cannot read the die of {def_file}: {line.strip()}")
            die = numbers
        elif words[0] == "ROW":
            match = re.match(r"ROW\s+\S+\s+(\S+)\s+\S+\s+\S+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", line.strip())
            if not match or match.group(1) not in sites:
                raise CheckError(f"cannot read the row of {def_file}: {line.strip()}")
            width, height = sites[match.group(1)]
            core_area += int(match.group(2)) * int(match.group(3)) * width * height
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components and words[0] == "-":
            master = words[2]
            if STANDARD_CELL.search(master):
                continue
            if master not in macros:
                raise CheckError(f"{master} in {def_file} is neither a standard cell nor a known macro")
            width, height = macros[master]
            macro_area += width * height
            macro_count += 1
    if units is None or die is None or core_area == 0.0:
        raise CheckError(f"{def_file} lacks its units, die or rows")
    die = [value / units for value in die]
    return die, core_area, macro_area, macro_count


def cell_area(summary):
    match = re.search(r"([\d.]+) um2 of cells", need_file(summary).read_text())
    if not match:
        raise CheckError(f"no cell area in {summary}")
    return float(match.group(1))


def main(arguments):
    sites, macros = lef_sizes(arguments.lef_dir)
    die, core_area, macro_area, macro_count = floorplan(arguments.floorplan, sites, macros)
    cells = cell_area(arguments.summary)
    if macro_count != arguments.macros:
        raise CheckError(f"{arguments.floorplan} holds {macro_count} macros, the lane has {arguments.macros}")

    utilization = 100.0 * (cells + macro_area) / core_area
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    aspect_error = 100.0 * abs(aspect / arguments.aspect - 1.0)
    print(f"{NAME}: cells {cells:.1f} um2, {macro_count} macros {macro_area:.1f} um2, core {core_area:.1f} um2")
    print(f"{NAME}: die {width:.3f} x {height:.3f} um, aspect {aspect:.4f} ({aspect_error:.2f}% from {arguments.aspect:g}:1)")
    utilization_ok = abs(utilization - arguments.target) <= arguments.tolerance
    aspect_ok = aspect_error <= arguments.aspect_tolerance
    if not aspect_ok:
        print(f"{NAME}: the die is not {arguments.aspect:g}:1 within {arguments.aspect_tolerance:g}%")
    return verdict(NAME, utilization_ok and aspect_ok, utilization, "%")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", default="build/lane/1_floorplan.def")
    parser.add_argument("--summary", default="build/lane/synth/summary.txt")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--macros", type=int, default=5)
    parser.add_argument("--target", type=float, default=53.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="points")
    parser.add_argument("--aspect", type=float, default=2.0, help="width over height")
    parser.add_argument("--aspect-tolerance", type=float, default=1.0, help="percent")
    arguments = parser.parse_args()
    run(NAME, "%", lambda: main(arguments))
