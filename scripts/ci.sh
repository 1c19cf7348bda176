#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh                        Checks run on every landing
# ----------------------------------------------------------------------
# Three lanes side by side, each at a pinned thread count, so that the
# machine's 15 cores stay busy without running over:
#   function  8 threads  the sign-off's function checks of both levels,
#                        which read the RTL and the bench alone
#   base      7 threads  the base revision through routing, then its
#                        equivalence, early sign-off and own checks
#                        (3 threads once the reduced lane starts)
#   reduced   4 threads  the reduced revision, once the base revision's
#                        scan-inserted netlists exist, with its checks,
#                        then the counter ECO on its routed databases
#                        and the ECO netlists' equivalence
# The pin and chain order comparisons, and the comparison of all four
# layouts with the signed-off ones, run once both revisions are routed. Every step runs whatever another step's outcome, and each
# writes its verdict and time under build/ci; the run fails unless every
# step passes.
set -uo pipefail
cd "$(dirname "$0")/.."

CI=build/ci
mkdir -p "$CI"
rm -f "$CI"/*.result
start_all=$SECONDS

# step NAME COMMAND...: runs one check, logs it and writes its outcome
step() {
    local name="$1"
    shift
    local log="$CI/$name.log"
    local start=$SECONDS
    local verdict=FAIL
    if "$@" > "$log" 2>&1; then
        verdict=PASS
    fi
    local took=$((SECONDS - start))
    echo "$verdict $name $took $((start - start_all))" > "$CI/$name.result"
    echo "$verdict  $name  ($took s, from $((start - start_all)) s)"
    if [ "$verdict" = FAIL ]; then
        tail -n 15 "$log" | sed 's/^/      /'
    fi
}

# signoff_step NAME THREADS ARGS...: one sign-off run in a folder of its
# own; PASS, OPEN and PARTIAL exit 0, FAIL and ERROR do not
signoff_step() {
    local name="$1" threads="$2"
    shift 2
    step "$name" signoff run "$@" -j "$threads" --out "$CI/$name"
}

# ======================================================================
# Function: the RTL and the bench alone
# ======================================================================
function_lane() {
    signoff_step top_function 8 signoff/oduxc.toml --only lock,design,bench,coverage,mutants
    signoff_step port_function 8 signoff/oduxc_port.toml --only lock,design,bench,coverage
}

# ======================================================================
# Layout at full size, both revisions, through routing
# ======================================================================
# The route targets fail on an unconstrained endpoint, an unmatched
# constraint, an illegal macro, an unconnected supply, an unrouted net,
# a router violation or negative slack that signoff/pending does not list.
reduced_lane() {
    step flow_route_reduced make place route gds REVISION=reduced NUM_CORES=4
    step equivalence_reduced make equiv REVISION=reduced NUM_CORES=4
    step eco_route make eco NUM_CORES=4
    step equivalence_eco make equiv-eco NUM_CORES=4
    signoff_step top_reduced_early 4 signoff/oduxc_reduced.toml --early build/oduxc_reduced/place/oduxc.def
    step floorplan_check_reduced make check-top REVISION=reduced
}

base_checks() {
    step equivalence make equiv NUM_CORES=3
    signoff_step port_early 3 signoff/oduxc_port.toml --early build/oduxc_port/place/oduxc_port.def
    signoff_step top_early 3 signoff/oduxc.toml --early build/oduxc/place/oduxc.def
    step flow_check_case make check-flow-case
    step floorplan_check make check-port check-top check-floorplan-case
    step own_checks make own-checks own-check-cases OWN_THREADS=3
}

layout_lanes() {
    step flow_route make place route gds NUM_CORES=7
    reduced_lane &
    local reduced=$!
    base_checks
    wait "$reduced"
    step pin_comparison make check-pins
    step chain_order make check-chain-order check-chain-order-case
    step rebuilt make check-rebuilt check-rebuilt-case
}

function_lane &
function_pid=$!
layout_lanes
wait "$function_pid"

# ======================================================================
# Summary
# ======================================================================
echo
passed=0
failed=0
failures=()
for result in "$CI"/*.result; do
    read -r verdict name took from < "$result"
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
expected=18
if [ $((passed + failed)) -ne "$expected" ]; then
    echo "only $((passed + failed)) of $expected steps left a verdict"
    failed=$((failed + expected - passed - failed))
fi
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed, $((SECONDS - start_all)) s in all"
[ "$failed" -eq 0 ]
