#!/bin/bash
# Testbench runs in both simulators
# Usage: checks/sim_bench.sh [PLUSARGS ...]   (each argument one run, for example "+test=faults");
# with no argument, every run that the design description (DESIGN_JSON, default design.json) lists and
# the directed runs below.
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
design=${DESIGN_JSON:-design.json}
period="+period_ns=0.943"
random_start_runs=("+test=resets" "+test=cdc_resets")
# Directed cases outside sign-off's bench, whose mutant check needs every one of its runs to pass
directed_runs=("+test=review12" "+test=review13")
mkdir -p "$out/logs"

# Read the sources and runs from the design description
top=$(python3 -c 'import json; print(json.load(open("'"$design"'"))["bench"]["top"])')
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["bench"]["files"]))')
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["bench"]["plusargs"]))')
  runs+=("${directed_runs[@]}")
fi

# The clock gate wrapper instantiates a kit cell, whose model comes from the installed platform
cell_models=("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
if [ ! -f "${cell_models[0]}" ]; then
  echo "bench: missing the kit's cell models ${cell_models[0]}"
  exit 1
fi
# Add the internal checks, which bind into the RTL's splitter, stitcher and payload buffer
# Sign-off's bench may not reach inside the design, so the design description leaves this file out.
internal_checks=("$(dirname "${bench[-1]}")/txg_checks.sv")
sources=("${rtl[@]}" tb/macros/*.v "${cell_models[@]}" "${bench[@]}" "${internal_checks[@]}")
printf '%s\n' "${sources[@]}" > "$out/sources.f"

# Build the bench in Verilator
# BENCH_JOBS sets the build's thread count
echo "bench: building $top in Verilator, log in $out/verilator_build.log"
start=$SECONDS
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module "$top" -j "${BENCH_JOBS:-8}" \
    -Mdir "$out/verilator" -o bench "${sources[@]}" > "$out/verilator_build.log" 2>&1; then
  grep -E '^%Error' "$out/verilator_build.log" | head -n 20
  echo "bench: Verilator build failed"
  exit 1
fi
echo "bench: built in $((SECONDS - start)) s"

# Judge a log: the last line of the bench is BENCH PASS, with no failure, missed case or assertion before it
judge() {
  local log=$1
  local status=$2
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|BENCH MISS|ProcAssertFail|Assertion failed|%Error|\$error' "$log"; then
    echo fail
  else
    echo pass
  fi
}

# Print the directed_bench row of signoff/pending when it names the run
directed_row() {
  local name=$1
  [ -f signoff/pending ] || return 1
  grep '^directed_bench ' signoff/pending | grep -E "(^| )$name[ ,:]"
}

# Tell whether a directed run failed with exactly the missed cases that the directed_bench row names
# The run must reach its end with a BENCH MISSED line of case keys and no other failure. The row's case
# keys are its words with an underscore, so a case that starts to pass must be taken out of the row.
directed_missed() {
  local name=$1
  local log=$2
  local status=$3
  local row last missed printed listed
  row=$(directed_row "$name") || return 1
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ "$status" -ne 0 ] || [[ "$last" != "BENCH MISSED: "* ]] ||
      grep -qE 'BENCH FAIL|ProcAssertFail|Assertion failed|%Error|\$error' "$log"; then
    echo "bench: $name did not end with missed cases alone (exit status $status, last line: $last)"
    return 1
  fi
  missed=$(echo "${last#BENCH MISSED: }" | tr ' ' '\n' | sort -u | xargs)
  printed=$(sed -n 's/^BENCH MISS \([a-z0-9_]*\): .*/\1/p' "$log" | sort -u | xargs)
  listed=$(echo "${row#directed_bench }" | grep -oE '\b[a-z0-9]+(_[a-z0-9]+)+\b' | sort -u | xargs)
  echo "bench: $name missed cases: $missed; directed_bench lists: $listed"
  [ "$missed" = "$printed" ] && [ "$missed" = "$listed" ]
}

# Tell whether a failing run is listed in signoff/pending
# A run that fails sign-off's bench check fails in both simulators; four-state failures have their own row.
pending() {
  local simulator=$1
  local name=$2
  local log=$3
  local status=$4
  [ -f signoff/pending ] || return 1
  grep -qF "txg:bench:run/$name " signoff/pending && return 0
  if directed_row "$name" > /dev/null; then
    directed_missed "$name" "$log" "$status"
    return
  fi
  [ "$simulator" != verilator ] && grep '^four_state_bench ' signoff/pending | grep -qE "(^| )$name[ ,:]"
}

failures=0
total_time=0
results=()

# Run one bench run and record its verdict
record() {
  local simulator=$1
  local name=$2
  local verdict=$3
  local seconds=$4
  local log=$5
  local status=$6
  local note=""
  if [ "$verdict" = fail ]; then
    if pending "$simulator" "$name" "$log" "$status"; then
      note=" (pending)"
    else
      failures=$((failures + 1))
    fi
  elif directed_row "$name" > /dev/null; then
    note=" (passes, but directed_bench still lists it)"
    failures=$((failures + 1))
  fi
  results+=("$(printf '%-12s %-28s %-5s %6s s%s' "$simulator" "$name" "$verdict" "$seconds" "$note")")
  echo "bench: $simulator $name: $verdict$note in $seconds s"
}

for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/verilator_${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/verilator/bench" $run "$period" > "$log" 2>&1
  status=$?
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
  total_time=$(echo "$total_time + $seconds" | bc)
  record verilator "$name" "$(judge "$log" $status)" "$seconds" "$log" $status
  grep '^FIGURE' "$log"
done
echo "bench: Verilator runs took $total_time s together"

# Run one bench run in the simulator, from a random start of the design when a seed is given
simulate() {
  local run=$1
  local seed=$2
  local label=$3
  local name log start status seconds
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/${label}_${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  bash tools/sim_run.sh "$top" txg "$out/sources.f" "$log" "$seed" $run "$period"
  status=$?
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
  record "$label" "$name" "$(judge "$log" $status)" "$seconds" "$log" $status
}

for run in "${runs[@]}"; do
  simulate "$run" 0 simulator
done
if [ "${BENCH_RANDOM_START:-1}" = 1 ]; then
  for run in "${random_start_runs[@]}"; do
    simulate "$run" 7 random-start
  done
fi

# Summarize
echo "bench: results (logs in $out/logs)"
printf '  %s\n' "${results[@]}"
if [ $failures -ne 0 ]; then
  echo "bench: $failures runs failed that signoff/pending does not list"
  exit 1
fi
echo "bench: every run passed or is pending"
