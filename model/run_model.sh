#!/bin/sh
# Model check run
# usage: run_model.sh MODEL NAME DEADLOCK_MODE [SED_EXPRESSION_OR_FILE] [fail]
set -e
model=$1
name=$2
deadlock=$3
edit=${4:-}
expect=${5:-pass}
out=${MODEL_DIR:-build/model}
threads=${MODEL_THREADS:-8}
mkdir -p "$out"

# Apply the size or rule change
if [ -z "$edit" ]; then
  cp "model/$model.m" "$out/$name.m"
elif [ -f "$edit" ]; then
  sed -f "$edit" "model/$model.m" > "$out/$name.m"
else
  sed -e "$edit" "model/$model.m" > "$out/$name.m"
fi
if [ -n "$edit" ] && cmp -s "model/$model.m" "$out/$name.m"; then
  echo "$name: the change matched nothing in model/$model.m"
  exit 1
fi

# Generate and compile the verifier
echo "$name: generating the verifier"
${RUMUR:-rumur} --quiet --deadlock-detection "$deadlock" --threads "$threads" \
  --output "$out/$name.c" "$out/$name.m"
echo "$name: compiling"
${MODEL_CC:-cc} -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# Run it
echo "$name: checking"
start=$(date +%s)
status=0
"$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)
finding=$(grep -A2 'error trace for the error' "$out/$name.log" | sed -n '3p' | sed 's/^[[:space:]]*//')

# Judge the result
if [ "$expect" = fail ]; then
  if [ $status -ne 0 ] && [ -n "$finding" ]; then
    echo "$name: failed as expected after $states states in ${seconds} s: $finding"
    exit 0
  fi
  echo "$name: no error found on a bad input (log in $out/$name.log)"
  exit 1
fi
if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
  echo "$name: no error in $states states, ${seconds} s"
  exit 0
fi
echo "$name: FAILED after ${seconds} s: ${finding:-see $out/$name.log}"
exit 1
