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

# Stop both runs when the check is interrupted
# Background jobs of a script ignore the interrupt key, so each time-out
# process is sent a termination, which it passes on to its Yosys.
declare -A runs starts
stop_runs() {
  [ ${#runs[@]} -eq 0 ] || kill "${!runs[@]}" 2>/dev/null
  echo "synth-repeat: FAIL, interrupted in $folder"
  exit 1
}
trap stop_runs INT TERM

# Start both runs side by side, each in an empty folder with only the SRAM Liberty
for run in 1 2; do
  build=$folder/run$run
  rm -rf "$build"
  mkdir -p "$build/logs" "$build/sram"
  cp "$liberty" "$build/sram/"
  starts[$run]=$(date +%s)
  FLOW_BUILD=$build timeout "$timeout_seconds" \
    yosys -q -l "$build/logs/synth.yosys.log" -c "$script" > "$build/logs/synth.log" 2>&1 &
  runs[$!]=$run
  echo "synth-repeat: run $run of $script started in $build"
done

# Wait for both runs in the order they end
failed=""
while [ ${#runs[@]} -gt 0 ]; do
  pid=""
  wait -n -p pid "${!runs[@]}"
  status=$?
  [ -n "$pid" ] || fail "lost track of the runs in $folder (wait gave exit $status)"
  run=${runs[$pid]}
  unset "runs[$pid]"
  build=$folder/run$run
  echo "synth-repeat: run $run in $build took $(( $(date +%s) - starts[$run] )) s, exit $status"
  if [ $status -eq 124 ]; then
    failed="$failed run $run timed out after $timeout_seconds s;"
  elif [ $status -ne 0 ]; then
    tail -5 "$build/logs/synth.log"
    failed="$failed run $run ended with exit $status;"
  fi
done
[ -z "$failed" ] || fail "synthesis in $folder:${failed%;}"

# Read the checksums and the cell counts
declare -a sums cells
for run in 1 2; do
  build=$folder/run$run
  [ -s "$build/synth.v" ] || fail "run $run wrote no netlist in $build"
  [ -s "$build/synth_stat.txt" ] || fail "run $run wrote no statistics in $build"
  total=$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$' "$build/synth_stat.txt" | tail -1 | awk '{ print $1 }')
  macros=$(awk '$NF ~ /^sky130_sram_/ { count += $1 } END { print count + 0 }' "$build/synth_stat.txt")
  [ -n "$total" ] || fail "run $run has no cell count in $build/synth_stat.txt"
  sums[$run]=$(sha256sum < "$build/synth.v" | cut -d ' ' -f 1)
  cells[$run]=$(( total - macros ))
  echo "synth-repeat: run $run in $build netlist sha256 ${sums[$run]}, ${cells[$run]} cells and $macros SRAMs"
done

# Compare the netlists
if [ "${sums[1]}" != "${sums[2]}" ]; then
  changed=$(diff "$folder/run1/synth.v" "$folder/run2/synth.v" | grep -c '^[<>]')
  fail "the netlists differ (${cells[1]} and ${cells[2]} cells, $changed lines changed in $folder)"
fi
echo "synth-repeat: PASS, both runs in $folder gave netlist sha256 ${sums[1]} with ${cells[1]} cells"
