#!/usr/bin/env bash
# Prints the verdict line of a check from its log, and passes only on PASS
set -uo pipefail

check=$1
log=$2
line=$(grep -h "^$check: \(PASS\|FAIL\)" "$log" 2>/dev/null | tail -n 1)
if [ -z "$line" ]; then
  echo "$check: FAIL no verdict in $log"
  tail -n 5 "$log" 2>/dev/null | sed 's/^/    /'
  exit 1
fi
grep -h -e "^$check: chain" -e "^$check: [^ ]* earliest " "$log" | head -n 8
echo "$line"
[[ $line == "$check: PASS"* ]]
