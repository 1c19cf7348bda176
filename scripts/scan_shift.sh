#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift.sh                Shift every chain of a stitched netlist
# ----------------------------------------------------------------------
# scan_shift.sh LEVEL NETLIST RECORD [PORT_NETLIST PORT_RECORD]
# At the top the partition netlist and record are given too, and the
# partition chains are shifted through the top's scan ports.
set -uo pipefail

level="${1:-}"
netlist="${2:-}"
record="${3:-}"
port_netlist="${4:-}"
port_record="${5:-}"
work="${SCAN_WORK:-build/own/scan_shift/$level}"
limit="${SCAN_TIME_LIMIT:-300}"

fail() {
    echo "FAIL scan shift $level: $*"
    exit 1
}

case "$level" in
    oduxc_port) bench=scan_shift_port_tb ;;
    oduxc)      bench=scan_shift_top_tb ;;
    *)          fail "unknown level '$level'" ;;
esac
inputs=("$netlist" "$record")
if [ "$level" = oduxc ]; then
    inputs+=("$port_netlist" "$port_record")
fi
for file in "${inputs[@]}"; do
    [ -n "$file" ] && [ -r "$file" ] || fail "cannot read '$file'"
done
[ -n "${SIM:-}" ] || fail "SIM names no simulator"

mkdir -p "$work"
scripts/sim_cells.sh "$work/cells.v" || fail "no cell models"

# Chain record; partition chain k of port p is top chain 3 + 11p + k
if [ "$level" = oduxc ]; then
    {
        grep -v '^chain' "$record"
        for port in 0 1 2 3 4 5; do
            awk -v port="$port" '!/^chain/ && NF { printf "%-6d %-10s %7d %11d\n", 3 + 11 * port + $1, $2, $3, $4 }' "$port_record"
        done
    } > "$work/chains.txt"
else
    cp "$record" "$work/chains.txt"
fi

# File list
{
    echo "$work/cells.v"
    echo rtl/fakeregfile_128x64.sv
    [ "$level" = oduxc ] && echo "$port_netlist"
    echo "$netlist"
    echo scripts/scan_shift_tb.sv
} > "$work/files.f"

timeout "$limit" "$SIM" "$bench" "$work/files.f" "+chains=$work/chains.txt" > "$work/sim.log" 2>&1
status=$?
grep -E '^(chain|PASS|FAIL|ERROR)' "$work/sim.log" | grep -v ' pass$'
[ "$status" -ne 124 ] || fail "no verdict within $limit s (log $work/sim.log)"
summary=$(grep -m1 '^PASS scan shift:' "$work/sim.log")
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
    fail "simulator exit $status, see $work/sim.log"
fi
echo "PASS scan shift $level: ${summary#PASS scan shift: } ($netlist)"
