#!/bin/bash
# Unknown control outputs after reset
cd "$(dirname "$0")/.."

out=build/checks/xcheck
simulate=${XCHECK_SIMULATE:-tools/sim_xcheck.sh}
clock_gate_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

# Stop with one failing line
fail() {
  echo "FAIL xcheck $*"
  exit 1
}

# Take the design files given, else the RTL of the design description
if [ $# -gt 0 ]; then
  design=("$@")
else
  mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}")
fi
[ "${#design[@]}" -gt 0 ] || fail "no design files"

# Add the macro models, the kit's clock gate model and the testbench
[ -f "$clock_gate_model" ] || fail "the kit's clock gate model $clock_gate_model is missing"
[ -x "$simulate" ] || fail "$simulate is missing"
printf '%s\n' "${design[@]}" tb/macros/*.v "$clock_gate_model" checks/xcheck_tb.sv > "$out/sources.f"
while read -r file; do
  [ -f "$file" ] || fail "$file is missing"
done < "$out/sources.f"
echo "xcheck: $(wc -l < "$out/sources.f") files in $out/sources.f"

# Simulate in four states
echo "xcheck: simulating, log in $out/run.log"
start=$SECONDS
"$simulate" "$out/sources.f" xcheck_tb "$out/run.log"
status=$?
echo "xcheck: simulated in $((SECONDS - start)) s"

# Judge the log
grep -E '^xcheck:' "$out/run.log"
grep -E '^(PASS|FAIL) ' "$out/run.log"
passed=$(grep -c '^PASS xcheck_' "$out/run.log")
failed=$(grep -c '^FAIL ' "$out/run.log")
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"
[ "$passed" -eq 10 ] && [ "$failed" -eq 0 ] || fail "$passed of 10 control outputs known"
echo "xcheck: every control output known after reset"
