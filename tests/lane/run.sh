#!/usr/bin/env bash
# usage: tests/lane/run.sh [lane source] [testbench plusargs]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
lane=$root/rtl/flx_divider_lane.sv
if [[ $# -gt 0 && $1 != +* ]]; then
  lane=$(realpath "$1")
  shift
fi
build=${LANE_BUILD:-$root/build/lane/obj}
mkdir -p "$(dirname "$build")"

verilator --cc --exe --build -j 4 -O2 \
  --top-module flx_divider_lane \
  -Mdir "$build" -o lane_tb \
  -CFLAGS "-O2 -std=c++17" \
  "$root/rtl/flx_pkg.sv" \
  "$root/rtl/flx_carry_save.sv" \
  "$root/rtl/flx_reciprocal_table.sv" \
  "$lane" \
  "$root/tests/lane/lane_tb.cpp" > "$build.log" 2>&1 || { tail -30 "$build.log"; exit 1; }

"$build/lane_tb" "$@"
