#!/usr/bin/env python3
"""Nets of the metal-only change in DEF.

splice: the patched DEF with the changed nets' entries taken from the scratch route.
compare: the final DEF against the start, which must be equal in everything but the
changed nets' entries and the net count, so that no held wire has moved.
picture: a copy in which only the changed nets keep their wiring.
"""

import argparse
import pathlib
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Lines before the NETS section, the net entries by name in order, and the lines after."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;$", line))
        end = next(i for i, line in enumerate(lines) if line == "END NETS")
    except StopIteration:
        sys.exit(f"{path}: no NETS section")
    entries = {}
    name = None
    for number, line in enumerate(lines[start + 1:end], start + 2):
        match = ENTRY.match(line)
        if name is None:
            if not match:
                sys.exit(f"{path}:{number}: unparsed line in NETS: {line[:60]}")
            name = unescape(match.group(1))
            if name in entries:
                sys.exit(f"{path}:{number}: net {name} twice")
            entries[name] = []
        elif match:
            sys.exit(f"{path}:{number}: net {name} has no end")
        entries[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    if name is not None:
        sys.exit(f"{path}: net {name} has no end")
    count = int(lines[start].split()[1])
    if count != len(entries):
        sys.exit(f"{path}: NETS {count} given, {len(entries)} found")
    return lines[:start], entries, lines[end:]


def def_section(lines, name):
    """The lines of one section of a DEF's head, from its keyword to its END line."""
    try:
        start = next(i for i, line in enumerate(lines) if line.split()[:1] == [name])
        end = next(i for i, line in enumerate(lines) if line == f"END {name}")
    except StopIteration:
        sys.exit(f"no {name} section")
    return lines[start:end + 1]


def read_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        sys.exit(f"{path}: no changed nets")
    return set(names)


def splice(arguments):
    changed = read_names(arguments.nets)
    head, entries, tail = read_def(arguments.patched)
    scratch_head, routed, _ = read_def(arguments.scratch)

    # The spliced wiring may only name vias and rules that the patched DEF defines
    for section in ("VIAS", "NONDEFAULTRULES"):
        if def_section(head, section) != def_section(scratch_head, section):
            sys.exit(f"splice: the scratch route's {section} differ from the patched DEF's")

    # The scratch holds every other net as special wiring, so only the changed nets have routes in its NETS
    missing = sorted(changed - set(routed))
    if missing:
        sys.exit(f"splice: changed nets missing from the scratch route: {missing[:5]}")
    routed_held = sorted(name for name, lines in routed.items()
                         if name not in changed and any("ROUTED" in line for line in lines))
    if routed_held:
        sys.exit(f"splice: {len(routed_held)} held nets have regular wiring in the scratch route: {routed_held[:5]}")
    for name in changed:
        if name not in entries:
            sys.exit(f"splice: changed net {name} is not in {arguments.patched}")
        entries[name] = routed[name]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(head + [f"NETS {len(entries)} ;"]) + "\n")
        for lines in entries.values():
            handle.write("\n".join(lines) + "\n")
        handle.write("\n".join(tail))
    print(f"splice: {len(changed)} nets spliced into {arguments.out}")


def compare(arguments):
    changed = read_names(arguments.nets)
    start_head, start_nets, start_tail = read_def(arguments.start)
    final_head, final_nets, final_tail = read_def(arguments.final)

    faults = []
    if start_head != final_head:
        faults.append("lines before NETS differ")
    if start_tail != final_tail:
        faults.append("lines after NETS differ")
    for name in sorted(set(start_nets) - set(final_nets)):
        faults.append(f"net {name} is gone")
    for name in sorted(set(final_nets) - set(start_nets) - changed):
        faults.append(f"net {name} is new but not in the changed list")
    held = 0
    for name, lines in start_nets.items():
        if name in changed or name not in final_nets:
            continue
        held += 1
        if lines != final_nets[name]:
            faults.append(f"net {name} differs")
    rerouted = len(changed & set(final_nets))
    for fault in faults[:20]:
        print(f"held wires: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"held wires {verdict}: {held} held nets compared with the start, {rerouted} changed nets routed again, "
          f"{len(faults)} faults")
    if arguments.expect_rerouted is not None and rerouted != arguments.expect_rerouted:
        faults.append(f"{rerouted} changed nets, sign-off counts {arguments.expect_rerouted} rerouted")
        print(f"held wires FAIL: {faults[-1]}")
    if arguments.name:
        sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts" / "checks"))
        from check_common import verdict
        verdict(arguments.name, not faults, len(faults), "faults")
    return 1 if faults else 0


def picture(arguments):
    """A copy of the DEF in which only the changed nets keep their wiring, for the picture."""
    changed = read_names(arguments.nets)
    head, entries, tail = read_def(arguments.final)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(head + [f"NETS {len(entries)} ;"]) + "\n")
        for name, lines in entries.items():
            if name not in changed:
                kept = [line for line in lines if not re.match(r"^\s*(\+ ROUTED|NEW) ", line)]
                if not kept[-1].rstrip().endswith(";"):
                    kept[-1] = kept[-1].rstrip() + " ;"
                lines = kept
            handle.write("\n".join(lines) + "\n")
        handle.write("\n".join(tail))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--patched", required=True)
    command.add_argument("--scratch", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--start", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--expect-rerouted", type=int, help="sign-off's count of rerouted nets")
    command.add_argument("--name", help="name of the verdict line, as the project's checks give it")
    command = commands.add_parser("picture")
    command.add_argument("--final", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "picture":
        picture(arguments)
        return 0
    if arguments.command == "splice":
        splice(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
