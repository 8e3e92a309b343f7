#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
rtl=${RTL_DIR:-rtl}
tb=${TB_DIR:-tb}
period_ns=${PERIOD_NS:-0.941}
runs=(
  "+test=workload"
  "+test=hazards"
  "+test=flux_edges"
  "+test=enables"
  "+test=core_reset"
  "+test=event_reset"
  "+test=cfg_out_reset"
  "+test=reset_min"
  "+test=reset_sweep"
  "+test=reset_start +seed=14 +verilator+rand+reset+2 +verilator+seed+14"
  "+test=overrun"
  "+test=strobes"
  "+test=axil"
  "+test=random +seed=7"
)

mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module flx_tb -Mdir "$build/obj" -o flx_tb \
  "$rtl/flx_pkg.sv" $(ls "$rtl"/*.sv | grep -v flx_pkg.sv) "$tb"/models/*.sv "$tb/flx_stream_checker.sv" "$tb/flx_axil_checker.sv" "$tb/flx_tb.sv" \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 40 "$build/build.log"
  echo "bench build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
start=$(date +%s%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/$name.log"
  # shellcheck disable=SC2086
  "$build/obj/flx_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  # verilator closes every run with its own report lines, which start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log" || echo "$last")"
    failed=$((failed + 1))
  fi
done
end=$(date +%s%N)
elapsed=$(( (end - start) / 1000000 ))
printf "run time %d.%03d s\n" $((elapsed / 1000)) $((elapsed % 1000))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
