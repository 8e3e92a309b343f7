#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/xcheck}
mkdir -p "$build"

iverilog -g2012 -o "$build/xcheck.vvp" -s flx_xcheck_tb \
  "$rtl/flx_pkg.sv" $(ls "$rtl"/*.sv | grep -v flx_pkg.sv) tb/models/*.sv tb/flx_xcheck_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "sorry: constant selects" "$build/build.log" | head -n 20
  echo "XCHECK FAIL: Icarus could not build the design"
  exit 1
fi

vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1
status=$?
grep "XCHECK" "$build/xcheck.log"
if [ $status -ne 0 ] || [ "$(grep XCHECK "$build/xcheck.log" | tail -n 1)" != "XCHECK PASS" ]; then
  exit 1
fi
