#!/usr/bin/env python3
"""Writes a copy of a lane netlist with one plain flop on no chain, for the scan-shift check to fail on."""
import argparse
import re
import sys
from pathlib import Path

FLOP = "DFFHQNx1_ASAP7_75t_L"
NAME = "unchained_flop"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="gce_lane")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    module = re.search(r"^module\s+" + re.escape(arguments.top) + r"\b.*?^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"scan_shift_unchained: no module {arguments.top} in {arguments.netlist}")

    # Clock and data of the new flop come from the first scan flop, so it sits on the lane's own tree
    scan_flop = re.search(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", module.group(0), re.S | re.M)
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", scan_flop.group(2))) if scan_flop else {}
    if "CLK" not in pins or "D" not in pins:
        sys.exit(f"scan_shift_unchained: no scan flop with CLK and D in {arguments.top}")

    added = (f" wire {NAME}_low;\n"
             f" {FLOP} {NAME} (.CLK({pins['CLK'].strip()}),\n"
             f"    .D({pins['D'].strip()}),\n"
             f"    .QN({NAME}_low));\n")
    end = module.end() - len("endmodule")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text[:end] + added + text[end:])
    print(f"scan_shift_unchained: {NAME} ({FLOP}) added beside {scan_flop.group(1)}, on no chain")


if __name__ == "__main__":
    main()
