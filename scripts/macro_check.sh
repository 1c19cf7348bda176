#!/usr/bin/env bash
# ----------------------------------------------------------------------
# macro_check.sh               Bench runs with the buffer macro checker
# ----------------------------------------------------------------------
# macro_check.sh RUN... runs the slice bench with tb/oduxc_macro_check.sv
# bound to every buffer macro. MACRO_RTL lists files that replace the RTL
# files of their names.
set -uo pipefail

work="${MACRO_WORK:-build/own/macro_check}"
limit="${MACRO_TIME_LIMIT:-300}"
macros=48

fail() {
    echo "FAIL macro check: $*"
    exit 1
}

[ "$#" -gt 0 ] || fail "no run named"
[ -n "${SIM:-}" ] || fail "SIM names no simulator"

# RTL with its package first, then the bench
rtl=()
for file in rtl/oduxc_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/oduxc_pkg.sv$'); do
    for bad in ${MACRO_RTL:-}; do
        [ -r "$bad" ] || fail "cannot read '$bad'"
        [ "$(basename "$bad")" = "$(basename "$file")" ] && file="$bad"
    done
    rtl+=("$file")
done
mkdir -p "$work"
scripts/sim_cells.sh "$work/cells.v" || fail "no cell models"
printf '%s\n' "$work/cells.v" "${rtl[@]}" model/oduxc_model_pkg.sv tb/oduxc_tb_pkg.sv \
    tb/oduxc_tb_if.sv tb/oduxc_line_source.sv tb/oduxc_line_sink.sv tb/oduxc_tests.sv \
    tb/oduxc_tb.sv tb/oduxc_macro_check.sv > "$work/files.f"

status=0
for run in "$@"; do
    log="$work/$run.log"
    timeout "$limit" "$SIM" oduxc_tb "$work/files.f" "+test=$run" +period_ns=0.714 > "$log" 2>&1
    code=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
    summary=$(grep -m1 'macros bound,' "$log")
    bound=$(echo "$summary" | sed -nE 's/^\[[0-9]+\] ([0-9]+) macros bound.*/\1/p')
    if [ "$code" -eq 124 ]; then
        echo "FAIL macro check $run: no verdict within $limit s (log $log)"
        status=1
    elif [ "$code" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q ' ERROR ' "$log"; then
        echo "FAIL macro check $run: $(grep -m1 ' ERROR ' "$log" || echo "exit $code, $verdict") (log $log)"
        status=1
    elif [ "$bound" != "$macros" ]; then
        echo "FAIL macro check $run: ${bound:-no} macros bound, $macros expected (log $log)"
        status=1
    else
        echo "PASS macro check $run: ${summary#*] }"
    fi
done
exit $status
