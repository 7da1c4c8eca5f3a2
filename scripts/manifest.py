#!/usr/bin/env python3
"""Writes a manifest of files (path, size in bytes, SHA-256), paths relative to the manifest's folder."""
import argparse
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("manifest")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(arguments.manifest))
    rows = []
    for path in arguments.files:
        relative = os.path.relpath(os.path.abspath(path), folder)
        if relative.startswith(os.pardir):
            sys.exit(f"manifest: {path} is outside {folder}")
        if not os.path.isfile(path):
            sys.exit(f"manifest: {path} is missing")
        rows.append((relative, os.path.getsize(path), digest(path)))

    with open(arguments.manifest, "w") as out:
        out.write("file size sha256\n")
        for relative, size, sha256 in sorted(set(rows)):
            out.write(f"{relative} {size} {sha256}\n")


if __name__ == "__main__":
    main()
