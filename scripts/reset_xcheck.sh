#!/usr/bin/env bash
# ----------------------------------------------------------------------
# reset_xcheck.sh              Four-state reset run of the top or a partition
# ----------------------------------------------------------------------
# reset_xcheck.sh LEVEL FILE... runs the top oduxc or the partition
# oduxc_port from the given sources, the RTL with its package first or
# a netlist, with the kit's cell models.
set -uo pipefail

level="${1:-}"
shift
work="${RESET_WORK:-build/own/reset_xcheck/$level}"
limit="${RESET_TIME_LIMIT:-300}"

fail() {
    echo "FAIL reset X check $level: $*"
    exit 1
}

case "$level" in
    oduxc)      bench=reset_xcheck_tb ;;
    oduxc_port) bench=reset_xcheck_port_tb ;;
    *)          fail "unknown level '$level'" ;;
esac
[ "$#" -gt 0 ] || fail "no source files given"
for file in "$@"; do
    [ -r "$file" ] || fail "cannot read '$file'"
done
[ -n "${SIM:-}" ] || fail "SIM names no simulator"

mkdir -p "$work"
scripts/sim_cells.sh "$work/cells.v" || fail "no cell models"
printf '%s\n' "$work/cells.v" "$@" "scripts/$bench.sv" > "$work/files.f"

timeout "$limit" "$SIM" "$bench" "$work/files.f" > "$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|ERROR)| is [xz01]+ at ' "$work/sim.log"
[ "$status" -ne 124 ] || fail "no verdict within $limit s (log $work/sim.log)"
summary=$(grep -m1 '^PASS reset X check:' "$work/sim.log")
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
    fail "simulator exit $status, see $work/sim.log"
fi
echo "PASS reset X check $level: ${summary#PASS reset X check: } (${RESET_LABEL:-$# source files})"
