#!/usr/bin/env bash
# ----------------------------------------------------------------------
# sim_cells.sh                 Cell models of every Vt for simulation
# ----------------------------------------------------------------------
# sim_cells.sh OUT writes one file with the kit's cell models under the
# LVT, RVT and SLVT names. The kit ships RVT models only; the other Vts
# have the same functions.
set -euo pipefail
out="$1"
models="$FLOW_HOME/platforms/asap7/verilog/stdcell"

files=("$models"/asap7sc7p5t_*_RVT_TT_*.v "$models/empty.v")
for file in "${files[@]}"; do
    if [ ! -r "$file" ]; then
        echo "FAIL cell models: cannot read $file"
        exit 1
    fi
done

# Flops and latches drive their outputs 0.1 ns after the clock. With
# every gate at zero delay, a clock that passes a clock gate or a tree
# buffer would otherwise arrive after the data of its neighbour and
# shift two stages in one edge.
mkdir -p "$(dirname "$out")"
for vt in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "${files[@]}"
done | sed -E '/^module (DFF|SDF|DHL|DLL)/,/^endmodule/ s/^(\s*)buf \((QN?), /\1buf #0.1 (\2, /' > "$out.tmp"
mv "$out.tmp" "$out"
