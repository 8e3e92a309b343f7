#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

rtl=${RTL_DIR:-build/flx_top_eco1/src/rtl}
build=${BUILD_DIR:-build/eco1_counter}

if [ ! -d "$rtl" ]; then
  echo "no RTL folder at $rtl"
  echo "COUNTER FAIL"
  exit 1
fi

mkdir -p "$build"
rm -f "$build/obj/counter_tb" "$build/run.log"
verilator --binary --timing -j 2 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module counter_tb -Mdir "$build/obj" -o counter_tb \
  "$rtl/flx_pkg.sv" "$rtl/flx_sequencer.sv" "$rtl/flx_frame_reader.sv" "$rtl/flx_clock_gate.sv" "$rtl/flx_axil_regs.sv" \
  tb/models/ICGx2_ASAP7_75t_R.sv tests/eco1/counter_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/counter_tb" ]; then
  grep -m 10 "%Error" "$build/build.log" || tail -n 20 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "COUNTER FAIL"
  exit 1
fi

timeout 120 "$build/obj/counter_tb" > "$build/run.log" 2>&1
status=$?
grep -e "^PASS " -e "^FAIL " -e "^  " "$build/run.log"

# verilator closes every run with its own report lines, which start with "- "
last=$(grep -v "^- " "$build/run.log" | tail -n 1)
if [ $status -eq 0 ] && [ "$last" = "COUNTER PASS" ] && ! grep -q -e "^FAIL " -e "%Error" "$build/run.log"; then
  echo "COUNTER PASS"
  exit 0
fi
if [ $status -ne 0 ]; then
  echo "simulation exit status $status"
fi
if [ "$last" != "COUNTER PASS" ] && [ "${last#COUNTER FAIL}" = "$last" ]; then
  echo "no final line, last line: $last"
fi
echo "COUNTER FAIL, see $build/run.log"
exit 1
