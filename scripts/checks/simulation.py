"""File lists and simulator runs for the checks that simulate."""
import json
import shlex
import subprocess
import time
from pathlib import Path

from check_common import CheckError, need_file

KIT_MODELS = "platforms/asap7/verilog/stdcell"


def design_files(design_json, replacements=()):
    """RTL files of a design description, with some swapped for others."""
    design = json.loads(need_file(design_json).read_text())
    files = list(design["files"])
    for replacement in replacements:
        original, _, substitute = replacement.partition("=")
        if original not in files:
            raise CheckError(f"{original} is not among the design's files")
        files[files.index(original)] = substitute
    for path in files:
        need_file(path)
    return files


def cell_models(flow_home, out_dir):
    """The kit's RVT models in place, and LVT and SLVT aliases written beside the run."""
    aliases = Path(out_dir) / "cell_aliases.v"
    listing = Path(out_dir) / "cell_models.f"
    command = ["python3", str(Path(__file__).with_name("cell_models.py")),
               "--kit", str(Path(flow_home) / KIT_MODELS), "--out", str(aliases), "--file-list", str(listing)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        raise CheckError(f"cell models: {result.stderr.strip()}")
    return listing.read_text().split()


def simulate(simulator, top, files, out_dir, options=(), plusargs=(), timeout=900):
    """Runs one simulation and returns its exit status and printed lines."""
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    listing = out_dir / "files.f"
    listing.write_text("".join(f"{option}\n" for option in options) + "".join(f"{path}\n" for path in files))
    command = shlex.split(simulator.format(files=listing, top=top)) + list(plusargs)
    log = out_dir / "simulation.log"
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation of {top} ran past {timeout} s")
    except FileNotFoundError as error:
        raise CheckError(f"simulator not found: {error}")
    log.write_text(f"# {shlex.join(command)}\n{result.stdout}{result.stderr}")
    print(f"{top}: simulated in {time.time() - start:.0f} s, log {log}", flush=True)
    return result.returncode, (result.stdout + result.stderr).splitlines()
