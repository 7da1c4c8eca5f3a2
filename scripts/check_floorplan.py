#!/usr/bin/env python3
"""Holds the lane's floorplan and placed DEF to the floorplan and scan targets."""
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

LAYER_LIMIT = 6


def tcl_settings(settings):
    """Runs the flow's settings in tclsh and returns their variables."""
    script = (
        "source {%s}\n"
        "source flow/common/platform.tcl\n"
        "foreach name [info globals] {\n"
        "    if {![array exists ::$name] && $name ni {env argv argv0 argc tcl_interactive auto_path}} {\n"
        "        puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "    }\n"
        "}\n" % settings)
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if result.returncode:
        raise SystemExit(f"check_floorplan: the settings do not run: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def lane_port_order(interface):
    """Port names of the lane port table in doc/interface.rst, in order."""
    text = open(interface).read()
    section = re.search(r"\nLane ports\n=+\n(.*?)\n[A-Z][^\n]*\n[-=]+\n", text, re.S)
    if not section:
        raise SystemExit("check_floorplan: no lane port table in the interface document")
    names = []
    for row in re.findall(r"^   \* - (.+)$", section.group(1), re.M):
        names.extend(re.findall(r"``(\w+)``", row))
    return [name for name in names if name != "port"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.rows = []
        self.special_layers = set()
        self.route_layers = set()
        self.die = None
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, count * step / self.dbu))
        for statement in section(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
            else:
                match = re.match(r"- (\S+) (\S+)", statement)
                self.components[match.group(1)] = (match.group(2), None, None, None)
        for statement in section(text, "PINS"):
            name = re.match(r"- (\S+)", statement).group(1)
            if re.search(r"\+ USE (POWER|GROUND)", statement):
                continue
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if layer and place:
                x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
                px, py = (int(value) for value in place.groups()[:2])
                self.pins[name] = (layer.group(1), (px + x0) / self.dbu, (py + y0) / self.dbu,
                                   (px + x1) / self.dbu, (py + y1) / self.dbu)
            else:
                self.pins[name] = (None, None, None, None, None)
        for statement in section(text, "BLOCKAGES"):
            match = re.search(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                self.blockages.append(tuple(int(value) / self.dbu for value in match.groups()))
        for statement in section(text, "NETS"):
            name = re.match(r"- (\S+)", statement).group(1)
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
            self.route_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        for statement in section(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in re.split(r"\n\s*(?=- )", match.group(1)) if statement.strip()]


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else 99


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_utilization(floorplan, sizes, settings, faults):
    row_height = float(settings["row_height"])
    core_area = sum(width * row_height for _, _, width in floorplan.rows)
    used = 0.0
    for component in floorplan.components.values():
        if component[0] not in sizes:
            faults.append(f"utilization: no LEF size for {component[0]}")
            return
        width, height = sizes[component[0]]
        used += width * height
    target = float(settings["utilization"])
    utilization = used / core_area if core_area else 0.0
    print(f"utilization at the floorplan: {utilization:.4f} (target {target})")
    if not target - 0.01 <= utilization <= target:
        faults.append(f"utilization: {utilization:.4f} at the floorplan, target {target}")


def check_macros(placed, sizes, settings, faults):
    macros = sorted((component[1], name, component) for name, component in placed.components.items()
                    if component[0].startswith(("fakeram", "fakeregfile")))
    expected = [("fakeram_256x64", "FN"), ("fakeram_256x64", "N"), ("fakeregfile_128x64", "FN"),
                ("fakeram_256x64", "FN"), ("fakeram_256x64", "N")]
    found = [(component[0], component[3]) for _, _, component in macros]
    boxes = [box(component, sizes) for _, _, component in macros]
    if found != expected:
        faults.append(f"macros: west to east {found}, expected {expected}")
    die_top = placed.die[3]
    for (_, name, _), edges in zip(macros, boxes):
        if die_top - edges[3] > 0.048:
            faults.append(f"macros: {name} is not flush with the north edge")
    # Pins are on the west edge in N and the east edge in FN; each pair must face across its channel
    for west, east in ((0, 1), (3, 4)):
        if found != expected:
            break
        if not boxes[west][2] < boxes[east][0]:
            faults.append(f"macros: pair {macros[west][1]} and {macros[east][1]} do not face each other")
    halo = float(settings["macro_halo"])
    for (_, name, _), edges in zip(macros, boxes):
        keep_out = (max(edges[0] - halo, placed.die[0]), edges[1] - halo,
                    min(edges[2] + halo, placed.die[2]), min(edges[3] + halo, die_top))
        covered = any(blockage[0] <= keep_out[0] + 1e-6 and blockage[1] <= keep_out[1] + 1e-6
                      and blockage[2] >= keep_out[2] - 1e-6 and blockage[3] >= keep_out[3] - 1e-6
                      for blockage in placed.blockages)
        if not covered:
            faults.append(f"keep-out: no placement blockage of {halo} um around {name}")
        for other, component in placed.components.items():
            if component[0].startswith(("fakeram", "fakeregfile")) or component[1] is None:
                continue
            if component[0] in sizes and overlaps(box(component, sizes), keep_out):
                faults.append(f"keep-out: {other} lies in the halo of {name}")


def check_pins(placed, settings, interface, faults):
    order = lane_port_order(interface)
    if order != settings["port_order"].split():
        faults.append("pins: the flow's port order differs from the interface document")

    def bit_key(name):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
        return (order.index(base) if base in order else len(order), bit)

    names = list(placed.pins)
    unknown = [name for name in names if bit_key(name)[0] == len(order)]
    if unknown:
        faults.append(f"pins: not in the interface document: {unknown[:5]}")
    layer_limit = settings["pin_layer"]
    for name, (layer, x0, y0, x1, y1) in placed.pins.items():
        if layer is None:
            faults.append(f"pins: {name} is not placed")
        elif abs(y0 - placed.die[1]) > 1e-6 or y1 > placed.die[1] + 1.0:
            faults.append(f"pins: {name} is not on the south edge")
        elif layer != layer_limit:
            faults.append(f"pins: {name} is on {layer}, not {layer_limit}")
    placed_names = [name for name in names if placed.pins[name][0] is not None]
    west_to_east = sorted(placed_names, key=lambda name: placed.pins[name][1])
    if west_to_east != sorted(placed_names, key=bit_key):
        faults.append("pins: the south edge does not follow the interface order, bus bits ascending west to east")


def check_scan(placed, settings, faults):
    loads = defaultdict(list)
    outputs = {}
    for net, terms in placed.nets.items():
        for instance, pin in terms:
            if instance == "PIN":
                continue
            loads[net].append((instance, pin))
            outputs.setdefault((instance, pin), net)
    scan_flops = {name for name, component in placed.components.items() if component[0].startswith("SDF")}
    seen = set()
    chains = int(settings["scan_chains"])
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        length = 0
        while True:
            # Repair may have put buffers or inverters between a flop and the next scan input
            reached, following, ends = [net], [], False
            for current in reached:
                if ("PIN", end) in placed.nets.get(current, []):
                    ends = True
                for instance, pin in loads.get(current, []):
                    master = placed.components[instance][0]
                    if pin == "SI" and instance in scan_flops:
                        following.append(instance)
                    elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                        output = outputs.get((instance, "Y"))
                        if output and output not in reached:
                            reached.append(output)
            if len(following) > 1:
                faults.append(f"scan: chain {chain} forks after net {net}")
                break
            if not following:
                if not ends:
                    faults.append(f"scan: chain {chain} stops at net {net} after {length} flops")
                break
            flop = following[0]
            if flop in seen:
                faults.append(f"scan: {flop} appears twice")
                break
            seen.add(flop)
            length += 1
            net = outputs.get((flop, "QN"))
        print(f"scan chain {chain}: {length} flops")
    missing = scan_flops - seen
    if missing:
        faults.append(f"scan: {len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    # The enable reaches every scan flop through a buffer tree
    tree, largest = ["scan_en"], 0
    for net in tree:
        terms = loads.get(net, [])
        largest = max(largest, sum(1 for instance, pin in terms if outputs.get((instance, pin)) == net
                                   and pin not in ("Y", "QN")))
        for instance, pin in terms:
            if re.match(r"(BUF|INV|HB)", placed.components[instance][0]) and pin == "A":
                output = outputs.get((instance, "Y"))
                if output and output not in tree:
                    tree.append(output)
    limit = int(settings["scan_enable_fanout"])
    print(f"scan_en tree: {len(tree)} nets, at most {largest} loads on one")
    if largest > limit:
        faults.append(f"scan: a net of the scan_en tree has {largest} loads, over {limit}")

    extra = [name for name in placed.pins if re.fullmatch(r"scan_in\[(\d+)\]", name)
             and int(re.fullmatch(r"scan_in\[(\d+)\]", name).group(1)) >= chains]
    if extra:
        faults.append(f"scan: {len(extra)} scan inputs beyond the {chains} chains")


def check_layers(placed, settings, faults):
    upper = settings["signal_layers"].split("-")[-1]
    if layer_number(upper) > LAYER_LIMIT:
        faults.append(f"layers: signals may use {upper}, above M{LAYER_LIMIT}")
    for layer in placed.route_layers | placed.special_layers:
        if layer_number(layer) > LAYER_LIMIT:
            faults.append(f"layers: wires on {layer}, above M{LAYER_LIMIT}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    arguments = parser.parse_args()

    settings = tcl_settings(arguments.settings)
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    sizes = lef_sizes(lefs)
    floorplan = Def(arguments.floorplan)
    placed = Def(arguments.placed)

    faults = []
    check_utilization(floorplan, sizes, settings, faults)
    check_macros(placed, sizes, settings, faults)
    check_pins(placed, settings, arguments.interface, faults)
    check_scan(placed, settings, faults)
    check_layers(placed, settings, faults)

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
