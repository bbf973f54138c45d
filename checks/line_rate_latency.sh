#!/bin/bash
# Longest host latency at line rate
# Usage: checks/line_rate_latency.sh [GROUP:QUEUES ...]   (for example 0:1 3:16); with no argument, every
# case of the short run on 1, 4 and 16 queues.
cd "$(dirname "$0")/.."

out=${LATENCY_OUT:-build/latency}
design=${DESIGN_JSON:-design.json}
ats_latency=48
period="+period_ns=0.943"
seeds=4
step=4
mkdir -p "$out/logs" "$out/results"
rm -f "$out"/results/*

if [ $# -gt 0 ]; then
  searches=("$@")
else
  searches=(0:1 0:4 0:16 1:16 2:1 2:4 2:16 3:1 3:16)
fi
for item in "${searches[@]}"; do
  if ! [[ $item =~ ^[0-9]+:[0-9]+$ ]]; then
    echo "latency: $item is not GROUP:QUEUES"
    exit 1
  fi
done

# Read the sources from the design description
top=$(python3 -c 'import json; print(json.load(open("'"$design"'"))["bench"]["top"])')
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["bench"]["files"]))')
cell_model="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cell_model" ]; then
  echo "latency: missing the kit's cell model $cell_model"
  exit 1
fi
sources=("${rtl[@]}" tb/macros/*.v "$cell_model" "${bench[@]}" "$(dirname "${bench[-1]}")/txg_checks.sv")

# Build the bench in Verilator
# LATENCY_BUILD_JOBS sets the build's thread count and LATENCY_BINARY takes a bench already built instead.
binary=${LATENCY_BINARY:-$out/verilator/bench}
if [ -z "$LATENCY_BINARY" ]; then
  echo "latency: building $top in Verilator, log in $out/verilator_build.log"
  start=$SECONDS
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module "$top" -j "${LATENCY_BUILD_JOBS:-8}" \
      -Mdir "$out/verilator" -o bench "${sources[@]}" > "$out/verilator_build.log" 2>&1; then
    grep -E '^%Error' "$out/verilator_build.log" | head -n 20
    echo "latency: Verilator build failed"
    exit 1
  fi
  echo "latency: built in $((SECONDS - start)) s"
fi

# Limit the simulations at once and the time of each
jobs=${LATENCY_JOBS:-8}
run_seconds=${LATENCY_TIMEOUT:-600}

# Run one case at one host latency and print hold, miss or error with the lowest figures
# Group 1 measures one case a run, so its seeds are separate runs.
probe() {
  local group=$1
  local queues=$2
  local host=$3
  local runs=("+seeds=$seeds")
  local names=("group${group}_q${queues}_host${host}")
  local expected=$seeds
  local lines=""
  local i log status found last
  if [ "$group" = 1 ]; then
    runs=()
    names=()
    for seed in $(seq 1 "$seeds"); do
      runs+=("+seed=$seed +seeds=1")
      names+=("group${group}_q${queues}_host${host}_seed$seed")
    done
    expected=1
  fi
  for i in "${!runs[@]}"; do
    log="$out/logs/${names[$i]}.log"
    # shellcheck disable=SC2086
    timeout "$run_seconds" "$binary" +test=short +short_case="$group" +short_queues="$queues" \
      +ats_latency=$ats_latency +host_latency="$host" ${runs[$i]} "$period" > "$log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
      echo "error timed out after $run_seconds s, $log"
      return
    fi

    # Judge as the bench does: the last line is BENCH PASS, with no failure before it
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|ProcAssertFail|Assertion failed|%Error' "$log"; then
      echo "error exit status $status without BENCH PASS, $log"
      return
    fi
    found=$(grep -E 'seed [0-9]+: completion lines [0-9.]+%, payload beats [0-9.]+% of the 4096-cycle window' "$log")
    if [ "$(echo -n "$found" | grep -c '^')" -ne "$expected" ]; then
      echo "error $(echo -n "$found" | grep -c '^') case figures instead of $expected, $log"
      return
    fi
    lines+="$found"$'\n'
  done

  # Take the lowest of each figure over the seeds
  echo -n "$lines" | sed -E 's/.*completion lines ([0-9.]+)%, payload beats ([0-9.]+)%.*/\1 \2/' | awk '
    NR == 1 || $1 < lines { lines = $1 }
    NR == 1 || $2 < beats { beats = $2 }
    END { printf "%s %.2f %.2f\n", (lines == 100 && beats == 100) ? "hold" : "miss", lines, beats }'
}

# Bisect one case between a latency that holds and one that misses
# Each end is checked first and moved outward until it holds or misses.
search() {
  local group=$1
  local queues=$2
  local result="$out/results/${group}_${queues}"
  local low=380
  local high=476
  local widen=96
  local middle verdict lines beats start
  local -A verdicts figures

  check() {
    local host=$1
    [ -n "${verdicts[$host]}" ] && return
    start=$SECONDS
    read -r verdict lines beats <<< "$(probe "$group" "$queues" "$host")"
    if [ "$verdict" = error ]; then
      echo "latency: group $group, queues $queues, host $host: error $lines $beats"
      echo "error: host $host, $lines $beats" > "$result"
      return 1
    fi
    verdicts[$host]=$verdict
    figures[$host]="$lines / $beats"
    echo "latency: group $group, queues $queues, host $host: $verdict, lowest $lines / $beats ($((SECONDS - start)) s)"
  }

  check $low || return
  while [ "${verdicts[$low]}" = miss ]; do
    high=$low
    if [ $low -eq 0 ]; then
      echo "open: misses at host 0 (${figures[0]})" > "$result"
      return
    fi
    low=$((low > widen ? low - widen : 0))
    widen=$((widen * 2))
    check $low || return
  done
  check $high || return
  while [ "${verdicts[$high]}" = hold ]; do
    low=$high
    if [ $high -ge 4096 ]; then
      echo "open: holds up to host $high" > "$result"
      return
    fi
    high=$((high + widen))
    widen=$((widen * 2))
    check $high || return
  done

  while [ $((high - low)) -gt $step ]; do
    middle=$(((low + high) / 2 / step * step))
    check $middle || return
    if [ "${verdicts[$middle]}" = hold ]; then
      low=$middle
    else
      high=$middle
    fi
  done
  echo "ended $low $high ${figures[$high]}" > "$result"
}

# Run the searches side by side
echo "latency: ${#searches[@]} searches, ATS latency $ats_latency, $seeds seeds, $jobs simulations at once"
start=$SECONDS
for item in "${searches[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  search "${item%%:*}" "${item##*:}" &
done
wait
wall=$((SECONDS - start))

# Write the table
names=("256-byte packets" "256-byte packets, own page" "512-byte entries at 0x100" "256-byte packets, host interleaving")
table="$out/table.txt"
failures=0
{
  printf '%-5s %-36s %6s %18s %18s %20s\n' Group Case Queues "Holds (ATS+host)" "Misses (ATS+host)" "Lowest (cpl / pay)"
  for item in "${searches[@]}"; do
    group=${item%%:*}
    queues=${item##*:}
    name=${names[$group]:-group $group}
    read -r state low high figure < "$out/results/${group}_${queues}" 2> /dev/null || state=missing
    case $state in
      ended)
        printf '%-5s %-36s %6s %18s %18s %20s\n' "$group" "$name" "$queues" "$ats_latency + $low = $((ats_latency + low))" \
          "$ats_latency + $high = $((ats_latency + high))" "$figure"
        ;;
      *)
        failures=$((failures + 1))
        printf '%-5s %-36s %6s %s\n' "$group" "$name" "$queues" "search did not end, $(cat "$out/results/${group}_${queues}" 2> /dev/null || echo "no result")"
        ;;
    esac
  done
} > "$table"
echo "latency: searches took $wall s, table in $table"
cat "$table"
if [ $failures -ne 0 ]; then
  echo "latency: $failures of ${#searches[@]} searches did not end"
  exit 1
fi
echo "latency: every search ended"
