#!/usr/bin/env python3
"""A copy of the metal-only change's final DEF in which one held net's wire has moved by one
track, the fault that the held-wire comparison must find. The net is the first one after the
changed nets whose first routed segment is a plain path."""

import re
import sys

final, nets, out = sys.argv[1:4]
changed = {line.strip() for line in open(nets) if line.strip()}
lines = open(final).read().split("\n")
name = None
in_nets = False
for number, line in enumerate(lines):
    if re.match(r"^NETS \d+ ;$", line):
        in_nets = True
    elif line == "END NETS":
        break
    elif in_nets:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            name = match.group(1).replace("\\", "")
        path = re.match(r"^(\s*\+ ROUTED M\d \( )(\d+) (\d+)( \) \( )(\d+|\*) (\d+|\*)( \).*)$", line)
        if path and name not in changed:
            x = int(path.group(2))
            lines[number] = f"{path.group(1)}{x + 36} {path.group(3)}{path.group(4)}{path.group(5)} {path.group(6)}{path.group(7)}"
            print(f"move_held_wire: {name} moved 36 nm in x at line {number + 1}")
            break
else:
    sys.exit("move_held_wire: no held net with a plain path found")
open(out, "w").write("\n".join(lines))
