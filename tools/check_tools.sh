#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_tools.sh                The installed programs that the build uses
# ----------------------------------------------------------------------
# Fails at once, naming the first program that is not on PATH: the
# sign-off command, synthesis, layout, simulation and equivalence
# programs, and the open tools that the flow and the checks call.
set -euo pipefail
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout yosys tclsh; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
echo "tools: all found"
