#!/usr/bin/env bash
# ----------------------------------------------------------------------
# reset_xcheck.sh              Four-state reset run of the top
# ----------------------------------------------------------------------
# reset_xcheck.sh FILE... runs the top oduxc from the given sources,
# package first, with the kit's cell models for the clock gates.
set -uo pipefail

work="${RESET_WORK:-build/own/reset_xcheck}"
limit="${RESET_TIME_LIMIT:-300}"

fail() {
    echo "FAIL reset X check: $*"
    exit 1
}

[ "$#" -gt 0 ] || fail "no source files given"
for file in "$@"; do
    [ -r "$file" ] || fail "cannot read '$file'"
done
[ -n "${SIM:-}" ] || fail "SIM names no simulator"

mkdir -p "$work"
scripts/sim_cells.sh "$work/cells.v" || fail "no cell models"
printf '%s\n' "$work/cells.v" "$@" scripts/reset_xcheck_tb.sv > "$work/files.f"

timeout "$limit" "$SIM" reset_xcheck_tb "$work/files.f" > "$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|ERROR)| is [xz01]+ at ' "$work/sim.log"
[ "$status" -ne 124 ] || fail "no verdict within $limit s (log $work/sim.log)"
summary=$(grep -m1 '^PASS reset X check:' "$work/sim.log")
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
    fail "simulator exit $status, see $work/sim.log"
fi
