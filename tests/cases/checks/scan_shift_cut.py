#!/usr/bin/env python3
"""Writes a copy of a lane netlist with one scan link cut, for the scan-shift check to fail on."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts" / "checks"))
from scan_netlist import chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="gce_lane")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    traced = chains(arguments.netlist, arguments.top, arguments.chains, flops=True)[arguments.chain]
    if isinstance(traced, str):
        sys.exit(f"scan_shift_cut: {traced}")
    # Netlists stay out of the repository, so the cut is made in a copy of the built one
    flop = traced[2][len(traced[2]) // 2]

    text = Path(arguments.netlist).read_text()
    name = re.escape(flop) + (r"\s" if flop.startswith("\\") else r"\b")
    statement = re.compile(r"(\s" + name + r"\s*\((?:[^;])*?\.SI\()([^)]*)\)", re.S)
    cut, count = statement.subn(r"\g<1>1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"scan_shift_cut: no SI pin of {flop} in {arguments.netlist}")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(cut)
    print(f"scan_shift_cut: chain {arguments.chain} cut at {flop}, flop {len(traced[2]) // 2} of {traced[0]}")


if __name__ == "__main__":
    main()
