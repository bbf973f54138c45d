#!/bin/bash
# Continuous integration steps
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: step $name FAILED in $((SECONDS - start)) s"
  fi
}

# Build the M7 platform, which every later step reads
step platform make platform

# Check the function before any layout work
step function make function
step directed make bench-directed

# Hold the specification's workload mix to line rate in both queue orders
step workload-plan make workload-plan

# Build the layout through placement
step synthesis make synth
step layout make layout

# Prove the placed netlist equal to the RTL
step equivalence make equiv-placed

# Hold the placed design to the floorplan and scan targets
step floorplan make layout-check
step floorplan-bad-input make layout-check-fails

# Judge the placed design's constraints and taps
step early make early

echo "ci:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
