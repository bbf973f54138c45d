#!/bin/bash
# Layout check run and verdict
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
echo "$name: $*, log in $log"
"$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|MISS) |^[a-z_ ]+: ' "$log"

# Judge the log
# A check passes only when it printed its items and its closing count, with no FAIL line,
# because the router's shell exits 0 after a script error.
grep -E '^(Error|ERROR|\[ERROR)' "$log" | head -n 5
if ! grep -qE '^[a-z_ ]+: [0-9]+ failed$' "$log"; then
  echo "FAIL $name ended before its verdict (status $status), see $log"
  exit 1
fi
if grep -q '^FAIL ' "$log" || [ "$status" -ne 0 ]; then
  exit 1
fi
if ! grep -q '^PASS ' "$log"; then
  echo "FAIL $name printed no item"
  exit 1
fi
