#!/bin/bash
# Four-state simulator run of the unknown-output check
# Usage: tools/sim_xcheck.sh FILE_LIST TOP LOG

file_list=$1
top=$2
log=$3

echo "simulator: poppy sim -f $file_list --top $top" > "$log"
poppy sim -f "$file_list" --top "$top" --timescale 1ns/1ps --seed 1 --threads 4 >> "$log" 2>&1
