#!/usr/bin/env bash
set -u
top=$1
partition=$2
scratch=$3
here=$(dirname "$0")
status=0
# the links below have other folder names, so each run names the levels' configurations
configs="--top-config signoff/$(basename "$top").toml --partition-config signoff/$(basename "$partition").toml"

# a case passes only when the check fails with the given reason, since a check that fails on
# every input would pass them all otherwise

# an input folder of links, so that single files can be replaced
link_copy() {
  mkdir -p "$2/layout" "$2/parasitics"
  for file in "$1"/layout/final.v "$1"/parasitics/*.spef; do
    ln -sf "$(realpath "$file")" "$2/${file#"$1"/}"
  done
}

expect_fail() {
  local name=$1 reason=$2
  shift 2
  python3 "$here/run_flat.py" --out "$scratch/$name/reports" $configs "$@" > "$scratch/$name/summary.txt" 2>&1
  local code=$?
  if [ $code -eq 1 ] && grep -q "^FLAT TIMING FAIL" "$scratch/$name/summary.txt" &&
     grep -q "$reason" "$scratch/$name/summary.txt"; then
    echo "$name: fails as expected ($reason)"
  else
    echo "$name: exit $code, expected a failure for '$reason'"
    cat "$scratch/$name/summary.txt"
    status=1
  fi
}

rm -rf "$scratch"
mkdir -p "$scratch"

# the top's parasitics without their first 50 nets
mkdir -p "$scratch/dropped_nets"
link_copy "$top" "$scratch/dropped_nets/top"
for corner in SS FF; do
  target=$scratch/dropped_nets/top/parasitics/$corner.spef
  rm "$target"
  awk '/^\*D_NET/ { nets++ } nets < 1 || nets > 50' "$top/parasitics/$corner.spef" > "$target"
done
expect_fail dropped_nets "nets without parasitics" --top "$scratch/dropped_nets/top" \
  --partition "$partition" --clocks "${FLAT_CLOCKS:-propagated}"

# the partition's fast-corner parasitics left out
mkdir -p "$scratch/missing_spef"
link_copy "$partition" "$scratch/missing_spef/partition"
rm "$scratch/missing_spef/partition/parasitics/FF.spef"
expect_fail missing_spef "missing .*FF.spef" --top "$top" \
  --partition "$scratch/missing_spef/partition" --clocks "${FLAT_CLOCKS:-propagated}"

# the partition's parasitics given for the top
mkdir -p "$scratch/swapped_spef"
link_copy "$top" "$scratch/swapped_spef/top"
for corner in SS FF; do
  ln -sf "$(realpath "$partition/parasitics/$corner.spef")" "$scratch/swapped_spef/top/parasitics/$corner.spef"
done
expect_fail swapped_spef "do not match the netlist" --top "$scratch/swapped_spef/top" \
  --partition "$partition" --clocks "${FLAT_CLOCKS:-propagated}"

# a partition netlist that is not the partition
mkdir -p "$scratch/wrong_netlist"
link_copy "$partition" "$scratch/wrong_netlist/partition"
printf 'module flx_quadrant();\nendmodule\n' > "$scratch/wrong_netlist/partition/layout/final.v.new"
mv "$scratch/wrong_netlist/partition/layout/final.v.new" "$scratch/wrong_netlist/partition/layout/final.v"
expect_fail wrong_netlist "no result" --top "$top" \
  --partition "$scratch/wrong_netlist/partition" --clocks "${FLAT_CLOCKS:-propagated}"

# the partition's constraints of another clock period than the top's
mkdir -p "$scratch/other_period"
other=signoff/flx_quadrant_1200.toml
[ "$(basename "$partition")" = flx_quadrant_1200 ] && other=signoff/flx_quadrant.toml
expect_fail other_period "clock periods differ" --top "$top" --partition "$partition" \
  --partition-config "$other" --clocks "${FLAT_CLOCKS:-propagated}"

# a top folder whose name has no sign-off configuration, and none given: no constraints are guessed
mkdir -p "$scratch/no_config"
link_copy "$top" "$scratch/no_config/top"
saved=$configs
configs=""
expect_fail no_config "no sign-off configuration signoff/top.toml" --top "$scratch/no_config/top" \
  --partition "$partition" --clocks "${FLAT_CLOCKS:-propagated}"
configs=$saved

exit $status
