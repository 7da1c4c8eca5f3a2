#!/usr/bin/env python3
"""Writes LVT and SLVT cell models that stand on the kit's RVT models."""
import argparse
import re
import sys
from pathlib import Path

MODEL_FILES = ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "empty.v")

HEADER = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def kit_models(kit):
    files = [Path(kit) / name for name in MODEL_FILES]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"cell_models: missing kit models {' '.join(missing)}")
    return files


def aliases(files):
    cells = {}
    for path in files:
        text = path.read_text()
        headers = list(HEADER.finditer(text))
        for index, header in enumerate(headers):
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            body = text[header.end():text.find("endmodule", header.end(), end)]
            ports = [port.strip() for port in (header.group(2) or "").split(",") if port.strip()]
            directions = {}
            for kind, names in DIRECTION.findall(body):
                for name in names.split(","):
                    directions[name.strip()] = kind
            if set(ports) - set(directions):
                sys.exit(f"cell_models: {header.group(1)} in {path} has ports without a direction")
            cells[header.group(1)] = [(directions[port], port) for port in ports]
    if not cells:
        sys.exit("cell_models: no cell found in the kit's models")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, help="Verilog file to write")
    parser.add_argument("--file-list", help="also write the kit's files and the aliases, one a line")
    arguments = parser.parse_args()

    files = kit_models(arguments.kit)
    lines = ["`timescale 1ns/10ps"]
    for cell, ports in sorted(aliases(files).items()):
        for flavour in ("L", "SL"):
            names = ", ".join(port for _, port in ports)
            lines.append(f"module {cell}_ASAP7_75t_{flavour}" + (f" ({names});" if names else ";"))
            lines.extend(f"  {kind} {port};" for kind, port in ports)
            if ports:
                connections = ", ".join(f".{port}({port})" for _, port in ports)
                lines.append(f"  {cell}_ASAP7_75t_R base ({connections});")
            lines.append("endmodule")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    if arguments.file_list:
        Path(arguments.file_list).write_text("".join(f"{path}\n" for path in files) + f"{arguments.out}\n")


if __name__ == "__main__":
    main()
