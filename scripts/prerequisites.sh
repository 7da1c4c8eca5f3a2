#!/bin/bash
# Programs and Python modules that make signoff, make handoff and make check-all need
set -uo pipefail

if [ $# -eq 0 ]; then
    echo "prerequisites: give the tool commands, as make prerequisites does" >&2
    exit 2
fi

missing=()
checked=0

need_program() {
    checked=$((checked + 1))
    command -v "$1" > /dev/null || missing+=("$1: not found ($2)")
}

need_module() {
    checked=$((checked + 1))
    python3 -c "import $1" > /dev/null 2>&1 || missing+=("Python module $1: not found ($2)")
}

# Debian packages
need_program make "apt-get install make"
need_program git "apt-get install git"
need_program patch "apt-get install patch"
need_program tclsh "apt-get install tcl"
need_program python3 "apt-get install python3"
need_program magick "apt-get install imagemagick"
need_program klayout "apt-get install klayout"

# OpenROAD, its ASAP7 platform and the sign-off command, which no registry serves
need_program openroad "install OpenROAD, which also gives sta"
need_program sta "install OpenROAD, which also gives sta"
need_program signoff "install the sign-off command"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
checked=$((checked + 1))
[ -d "$platform" ] || missing+=("ASAP7 platform $platform: not found (install OpenROAD-flow-scripts and set FLOW_HOME)")

# Synthesis, layout, simulation and equivalence
for command in "$@"; do
    need_program "$command" "install the tool that tools/README.rst names for it"
done

# Python modules
# The late change's flow runs the patched model's tests, which use NumPy.
if command -v python3 > /dev/null; then
    need_module pytest "python3 -m pip install pytest"
    need_module numpy "python3 -m pip install numpy"
fi

if [ ${#missing[@]} -gt 0 ]; then
    printf '%s\n' "${missing[@]}"
    exit 1
fi
echo "prerequisites: all $checked found"
