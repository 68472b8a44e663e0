#!/bin/bash
# TOOLS AND MACHINE
# The versions of the tools that build and check the layout, a digest of the
# place-and-route binary (whose version names only the quarter), the CPU
# model, the cores and the thread count of the run, one "name<TAB>value" a
# line. A tool that does not answer is an error.
#   scripts/tool_versions.sh THREADS
set -euo pipefail
threads=${1:?give the thread count of the run}
python=${PYTHON_EXE:-python3}
line() { printf '%s\t%s\n' "$1" "$2"; }
first() { "$@" 2>&1 | head -n 1; }
line yosys "$(first yosys -V)"
line openroad "$(first openroad -version)"
line openroad_sha256 "$(sha256sum "$(command -v openroad)" | cut -c1-16)"
line opensta "$(first sta -version)"
line klayout "$(first klayout -v)"
kpy=$($python -c "import klayout; print(klayout.__version__)")
line klayout_python "$kpy"
line verilator "$(first verilator --version)"
line icarus_verilog "$(first iverilog -V)"
line signoff "$(first signoff --version)"
cpu=$(grep -m1 "model name" /proc/cpuinfo | cut -d: -f2 | sed "s/^ *//")
line cpu "$cpu"
line cores "$(nproc)"
line threads "$threads"
