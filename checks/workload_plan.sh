#!/bin/bash
# Workload on the specification's mix
# Usage: checks/workload_plan.sh [FIRST_SEED LAST_SEED]   (default seeds 1 to 40)
# Runs the testbench's workload on the specification's mix, one seed a run, with the queues in turn and
# with each packet sent to a queue drawn at random, and prints the lowest completion and payload figures
# of each order. Exits 1 when a seed misses line rate or a run fails otherwise.
cd "$(dirname "$0")/.."

out=${WORKLOAD_OUT:-build/workload_plan}
design=${DESIGN_JSON:-design.json}
first=${1:-1}
last=${2:-40}
period="+period_ns=0.943"
jobs=${WORKLOAD_JOBS:-4}
mkdir -p "$out/logs"
rm -f "$out"/logs/*

# Read the sources from the design description
top=$(python3 -c 'import json; print(json.load(open("'"$design"'"))["bench"]["top"])')
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["bench"]["files"]))')
cell_model="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cell_model" ]; then
  echo "workload: missing the kit's cell model $cell_model"
  exit 1
fi
sources=("${rtl[@]}" tb/macros/*.v "$cell_model" "${bench[@]}" "$(dirname "${bench[-1]}")/txg_checks.sv")

# Build the bench in Verilator
echo "workload: building $top in Verilator, log in $out/verilator_build.log"
start=$SECONDS
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module "$top" -j "$jobs" \
    -Mdir "$out/verilator" -o bench "${sources[@]}" > "$out/verilator_build.log" 2>&1; then
  grep -E '^%Error' "$out/verilator_build.log" | head -n 20
  echo "workload: Verilator build failed"
  exit 1
fi
echo "workload: built in $((SECONDS - start)) s"

# Run the seeds of both orders, a few at a time
echo "workload: seeds $first to $last in each order, $jobs at a time"
for order in turn random; do
  seq "$first" "$last" | xargs -P "$jobs" -I{} sh -c \
    "timeout 600 '$out/verilator/bench' +test=workload +mix=plan +order=$order +seed={} +seeds=1 $period > '$out/logs/$order{}.log' 2>&1; echo \$? > '$out/logs/$order{}.status'"
done

# Judge each seed: a miss of line rate, or a drain that outlasts the run's cycles after the
# measured window, is a miss; anything else that stops a seed is an error
errors=0
misses=0
for order in turn random; do
  order_misses=0
  undrained=0
  lowest_lines=""
  lowest_beats=""
  for seed in $(seq "$first" "$last"); do
    log="$out/logs/$order$seed.log"
    measure=$(grep -E "^workload mix of the specification, [0-9]+ queues (in turn|chosen at random), seed $seed: completion lines [0-9.]+%, payload beats [0-9.]+%" "$log" | head -n 1)
    lines=$(echo "$measure" | sed -n 's/.*completion lines \([0-9.]*\)%.*/\1/p')
    beats=$(echo "$measure" | sed -n 's/.*payload beats \([0-9.]*\)%.*/\1/p')
    other=$(grep 'BENCH FAIL: ' "$log" | grep -vE 'the workload moved|watchdog|BENCH FAIL: [0-9]+ errors' | head -n 1)
    if [ -z "$lines" ] || [ -z "$beats" ] || [ -n "$other" ] || grep -qE '%Error|Assertion failed' "$log" ||
        ! grep -qE '^BENCH (PASS|FAIL)' "$log"; then
      echo "workload: $order, seed $seed did not measure (exit status $(cat "$out/logs/$order$seed.status"), ${other:-see $log})"
      errors=$((errors + 1))
      continue
    fi
    note=""
    if grep -q 'BENCH FAIL: watchdog' "$log"; then
      undrained=$((undrained + 1))
      note=", not drained within the run's cycles"
    fi
    if [ "$lines" != "100.00" ] || [ "$beats" != "100.00" ] || [ -n "$note" ]; then
      order_misses=$((order_misses + 1))
      echo "workload: $order, seed $seed: completions $lines%, payload $beats%$note"
    fi
    if [ -z "$lowest_lines" ] || awk "BEGIN { exit !($lines < $lowest_lines) }"; then
      lowest_lines=$lines
      lines_seed=$seed
    fi
    if [ -z "$lowest_beats" ] || awk "BEGIN { exit !($beats < $lowest_beats) }"; then
      lowest_beats=$beats
      beats_seed=$seed
    fi
  done
  if [ -n "$lowest_lines" ]; then
    echo "workload: $order: lowest completions $lowest_lines% (seed $lines_seed), payload $lowest_beats% (seed $beats_seed);" \
      "$order_misses of $((last - first + 1)) seeds missed, $undrained of them not drained within the run's cycles"
  fi
  misses=$((misses + order_misses))
done

# Summarize
if [ $errors -ne 0 ]; then
  echo "workload: $errors seeds failed to measure"
  exit 1
fi
[ $misses -eq 0 ]
