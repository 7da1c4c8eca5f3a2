"""Cell count and area of a synthesis folder, without the macros, for the build report."""
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
results = dict(line.split(None, 1) for line in (folder / "synth_results.txt").read_text().splitlines()
               if line and not line.startswith("#") and len(line.split(None, 1)) == 2)
macros = 0
macro_area = 0.0
for line in (folder / "synth_cells.txt").read_text().splitlines():
    match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(fakeram\S*|fakeregfile\S*)\s*$", line)
    if match:
        macros += int(match.group(1))
        macro_area += float(match.group(2))
try:
    cells = int(results["cells"]) - macros
    area = float(results["area"]) - macro_area
    registers = int(results["registers"])
except (KeyError, ValueError) as error:
    sys.exit(f"synth_summary: unreadable report in {folder}: {error}")
print(f"synthesis: {cells} standard cells, {registers} registers, {area:.1f} um2 of cells, "
      f"{macros} macros of {macro_area:.1f} um2")
