#!/usr/bin/env bash
# Fails a layout stage whose log shows a constraint that matched nothing or an
# error that the run survived
set -uo pipefail

log=$1
status=0
if grep -E '\[WARNING STA-[0-9]+\].* not found' "$log"; then
  echo "layout: FAIL $log: a constraint matches nothing"
  status=1
fi
if grep -E '^\[ERROR ' "$log"; then
  echo "layout: FAIL $log: errors in the run"
  status=1
fi
exit $status
