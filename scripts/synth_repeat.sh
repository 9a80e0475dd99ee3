#!/usr/bin/env bash
# Synthesis repeat check
set -uo pipefail

script=$1
folder=$2
liberty=$3
timeout_seconds=${SYNTH_REPEAT_TIMEOUT:-900}

fail() {
  echo "synth-repeat: FAIL, $1"
  exit 1
}

for file in "$script" "$liberty"; do
  [ -s "$file" ] || fail "$file is missing"
done

# Synthesize twice, each run in an empty folder with only the SRAM Liberty
declare -a sums cells
for run in 1 2; do
  build=$folder/run$run
  rm -rf "$build"
  mkdir -p "$build/logs" "$build/sram"
  cp "$liberty" "$build/sram/"
  echo "synth-repeat: run $run of $script in $build"
  start=$(date +%s)
  FLOW_BUILD=$build timeout "$timeout_seconds" \
    yosys -q -l "$build/logs/synth.yosys.log" -c "$script" > "$build/logs/synth.log" 2>&1
  status=$?
  echo "synth-repeat: run $run took $(( $(date +%s) - start )) s, exit $status"
  if [ $status -ne 0 ]; then
    tail -5 "$build/logs/synth.log"
    fail "synthesis run $run ended with exit $status"
  fi

  # Read the checksum and the cell count
  [ -s "$build/synth.v" ] || fail "run $run wrote no netlist"
  [ -s "$build/synth_stat.txt" ] || fail "run $run wrote no statistics"
  total=$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$' "$build/synth_stat.txt" | tail -1 | awk '{ print $1 }')
  macros=$(awk '$NF ~ /^sky130_sram_/ { count += $1 } END { print count + 0 }' "$build/synth_stat.txt")
  [ -n "$total" ] || fail "run $run has no cell count in $build/synth_stat.txt"
  sums[$run]=$(sha256sum < "$build/synth.v" | cut -d ' ' -f 1)
  cells[$run]=$(( total - macros ))
  echo "synth-repeat: run $run netlist sha256 ${sums[$run]}, ${cells[$run]} cells and $macros SRAMs"
done

# Compare the netlists
if [ "${sums[1]}" != "${sums[2]}" ]; then
  changed=$(diff "$folder/run1/synth.v" "$folder/run2/synth.v" | grep -c '^[<>]')
  fail "the netlists differ (${cells[1]} and ${cells[2]} cells, $changed lines changed)"
fi
echo "synth-repeat: PASS, both runs gave netlist sha256 ${sums[1]} with ${cells[1]} cells"
