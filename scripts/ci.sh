#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh                        Checks run on every landing
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
threads="${CI_THREADS:-8}"
passed=0
failed=0
failures=()

# step NAME COMMAND...: runs one check, logs it and counts the outcome
step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/      /'
    fi
}

# sign-off verdict: PASS, OPEN and PARTIAL exit 0, FAIL and ERROR do not
signoff_step() {
    local name="$1"
    shift
    step "$name" signoff run "$@" -j "$threads" --out "build/ci/$name"
}

# ======================================================================
# Layout at full size, both levels, through routing
# ======================================================================
# The route targets fail on an unconstrained endpoint, an unmatched
# constraint, an illegal macro, an unconnected supply, an unrouted net,
# a router violation or negative slack that signoff/pending does not list.
step flow_route make place route gds NUM_CORES="$threads"
step flow_route_reduced make place route gds REVISION=reduced NUM_CORES="$threads"
step flow_check_case make check-flow-case
step equivalence make equiv NUM_CORES="$threads"
step equivalence_reduced make equiv REVISION=reduced NUM_CORES="$threads"
signoff_step port_early signoff/oduxc_port.toml --early build/oduxc_port/place/oduxc_port.def
signoff_step top_early signoff/oduxc.toml --early build/oduxc/place/oduxc.def
signoff_step top_reduced_early signoff/oduxc_reduced.toml --early build/oduxc_reduced/place/oduxc.def
step floorplan_check make check-port check-top check-floorplan-case
step floorplan_check_reduced make check-top REVISION=reduced
step own_checks make own-checks own-check-cases
step pin_comparison make check-pins
step chain_order make check-chain-order check-chain-order-case

# ======================================================================
# Function
# ======================================================================
signoff_step top_function signoff/oduxc.toml --only lock,design,bench,coverage,mutants
signoff_step port_function signoff/oduxc_port.toml --only lock,design,bench,coverage

# ======================================================================
# Summary
# ======================================================================
echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
