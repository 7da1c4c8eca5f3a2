#!/usr/bin/env python3
"""Signal pins of a DEF in their order along each edge, as CSV."""
import argparse
import csv
import re
import sys

NUMBER = r"(-?\d+)"
POINT = rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)"
HEADER = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(\s+\+\s+SPECIAL)?\s+\+\s+DIRECTION\s+(INPUT|OUTPUT|INOUT|FEEDTHRU)"
                    r"\s+\+\s+USE\s+(\S+)$")
PORT = re.compile(r"\+\s+PORT$")
LAYER = re.compile(rf"\+\s+LAYER\s+(\S+)\s+{POINT}\s+{POINT}$")
PLACEMENT = re.compile(rf"\+\s+(FIXED|PLACED|COVER)\s+{POINT}\s+(N|S|E|W|FN|FS|FE|FW)\s*;$")

# Orientation as the DEF writer maps it: W is R90, FW is MYR90, FE is MXR90
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}

# Along the south and north edges from west to east, along the west and east edges from north to south
EDGE_ORDER = {"south": (0, 1), "north": (0, 1), "west": (1, -1), "east": (1, -1)}


class DefError(Exception):
    pass


def read_pins(path):
    """Returns the database units, the die box and every pin of the PINS section."""
    units = die = None
    declared = None
    pins = []
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            text = line.strip()
            if declared is None:
                if match := re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;$", text):
                    units = int(match.group(1))
                elif match := re.match(rf"DIEAREA\s+{POINT}\s+{POINT}\s*;$", text):
                    die = tuple(int(value) for value in match.groups())
                elif match := re.match(r"PINS\s+(\d+)\s*;$", text):
                    declared = int(match.group(1))
                continue
            if text == "END PINS":
                break
            if match := HEADER.match(text):
                name, net, special, direction, use = match.groups()
                pins.append({"name": name, "net": net, "special": bool(special), "direction": direction,
                             "use": use, "ports": 0, "shapes": [], "placement": None, "line": number})
            elif not pins:
                raise DefError(f"{path}:{number}: not a pin header: {text}")
            elif PORT.match(text):
                pins[-1]["ports"] += 1
            elif match := LAYER.match(text):
                layer, *box = match.groups()
                pins[-1]["shapes"].append((layer, *(int(value) for value in box)))
            elif match := PLACEMENT.match(text):
                _, x, y, orient = match.groups()
                if pins[-1]["placement"]:
                    raise DefError(f"{path}:{number}: {pins[-1]['name']} is placed twice")
                pins[-1]["placement"] = (int(x), int(y), orient)
            else:
                raise DefError(f"{path}:{number}: line not understood: {text}")
        else:
            raise DefError(f"{path}: {'no PINS section' if declared is None else 'no END PINS'}")
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA before the PINS section")
    if len(pins) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins and {len(pins)} were read")
    return units, die, pins


def signal_rows(path):
    units, die, pins = read_pins(path)
    rows = []
    for pin in pins:
        if pin["special"]:
            if not pin["shapes"]:
                raise DefError(f"{path}:{pin['line']}: supply pin {pin['name']} has no shape")
            continue
        if pin["ports"] != 1 or len(pin["shapes"]) != 1 or not pin["placement"]:
            raise DefError(f"{path}:{pin['line']}: {pin['name']} needs exactly one port, one shape and a placement")
        layer, *box = pin["shapes"][0]
        x, y, orient = pin["placement"]
        corners = [ORIENT[orient](box[0], box[1]), ORIENT[orient](box[2], box[3])]
        left, right = sorted(x + corner[0] for corner in corners)
        bottom, top = sorted(y + corner[1] for corner in corners)
        edges = [edge for edge, touches in (("west", left <= die[0]), ("south", bottom <= die[1]),
                                            ("east", right >= die[2]), ("north", top >= die[3])) if touches]
        if len(edges) != 1:
            raise DefError(f"{path}:{pin['line']}: {pin['name']} touches {len(edges)} die edges")
        rows.append({"edge": edges[0], "pin": pin["name"], "direction": pin["direction"].lower(), "layer": layer,
                     "x": (left + right) / 2 / units, "y": (bottom + top) / 2 / units,
                     "width": (right - left) / units, "height": (top - bottom) / units})
    if not rows:
        raise DefError(f"{path}: no signal pins")
    return units, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    try:
        units, rows = signal_rows(arguments.def_file)
    except (DefError, OSError) as error:
        sys.exit(f"pin_order: {error}")

    # Half a database unit is the finest centre, so one more digit than the units need
    digits = len(str(units))
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["edge", "order", "pin", "direction", "layer", "x_um", "y_um", "width_um", "height_um"])
    for edge in ("south", "west", "north", "east"):
        axis, sense = EDGE_ORDER[edge]
        on_edge = sorted((row for row in rows if row["edge"] == edge),
                         key=lambda row: sense * (row["x"], row["y"])[axis])
        for order, row in enumerate(on_edge, 1):
            writer.writerow([edge, order, row["pin"], row["direction"], row["layer"],
                             *(f"{row[key]:.{digits}f}" for key in ("x", "y", "width", "height"))])


if __name__ == "__main__":
    main()
