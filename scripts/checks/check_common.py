"""Verdict line, figures file and failure handling shared by the checks."""
import os
import sys
import traceback
from pathlib import Path

FIGURES = Path(os.environ.get("CHECK_FIGURES", "build/checks/figures.txt"))


class CheckError(Exception):
    """The check cannot reach a verdict: a missing input, an unparsed line, a crash."""


def verdict(name, passed, figure, unit):
    """Prints the verdict line and records it in the figures file."""
    if isinstance(figure, float):
        figure = f"{figure:.2f}"
    line = f"{name} {'PASS' if passed else 'FAIL'} {figure} {unit}"
    print(f"CHECK {line}", flush=True)
    # A new verdict replaces the check's earlier line, so the file keeps one line a check
    FIGURES.parent.mkdir(parents=True, exist_ok=True)
    kept = []
    if FIGURES.is_file():
        kept = [old for old in FIGURES.read_text().splitlines() if old.split()[:1] != [name]]
    FIGURES.write_text("".join(f"{old}\n" for old in kept) + line + "\n")
    return passed


def run(name, unit, body):
    """Runs body(), which returns True when every verdict it gave passed.

    Any exception is a failure with no figure, because a check that cannot run
    never passes.
    """
    try:
        passed = body()
    except CheckError as error:
        print(f"{name}: cannot run: {error}", file=sys.stderr)
        passed = verdict(name, False, "-", unit)
    except Exception:
        traceback.print_exc()
        print(f"{name}: crashed", file=sys.stderr)
        passed = verdict(name, False, "-", unit)
    sys.exit(0 if passed else 1)


def need_file(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"missing input {path}")
    return path
