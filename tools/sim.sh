#!/usr/bin/env bash
# ----------------------------------------------------------------------
# sim.sh                       Four-state simulation of a file list
# ----------------------------------------------------------------------
# sim.sh TOP FILELIST [PLUSARG...]. Path delays and timing checks are
# off, so a netlist runs on the cells' functions alone.
set -euo pipefail
top="$1"
files="$2"
shift 2
exec poppy sim -f "$files" --top "$top" -nospecify --threads "${SIM_THREADS:-1}" "$@"
