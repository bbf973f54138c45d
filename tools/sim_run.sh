#!/bin/bash
# Simulator run of the testbench
# Usage: tools/sim_run.sh TOP DUT_MODULE FILE_LIST LOG RANDOM_START_SEED PLUSARGS...
# RANDOM_START_SEED 0 starts from the four-state X of the sources; any other value starts the
# design under test from a two-state random state drawn from that seed.

top=$1
dut_module=$2
file_list=$3
log=$4
random_start=$5
shift 5

# Start the design under test from a random two-state state when asked
# The design's own assertions are dropped there, because they judge the random state at the
# first edge, before the reset has acted. The bench's checks all wait for the reset.
start_options=()
if [ "$random_start" != "0" ]; then
  start_options=(--two-state="random:$random_start" --two-state-module "$dut_module" --two-state-no-assert)
fi

echo "simulator: poppy sim --top $top ${start_options[*]} $*" > "$log"
poppy sim -f "$file_list" --top "$top" --timescale 1ns/1ps --seed 1 --threads 4 "${start_options[@]}" "$@" >> "$log" 2>&1
