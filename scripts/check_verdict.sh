#!/bin/sh
# Verdict of one check from its log and its exit status
log=$1
name=$2
status=${3:-0}

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: timed out (log $log)"
  exit 1
elif [ ! -s "$log" ]; then
  echo "FAIL $name: no log at $log, exit status $status"
  exit 1
fi
grep -E "^(PASS|FAIL|NOTE) " "$log"

# A crash or a missing summary fails even when no FAIL line was printed
if grep -q "^FAIL " "$log"; then
  exit 1
elif [ "$status" -ne 0 ]; then
  echo "FAIL $name: exit status $status (log $log)"
elif ! grep -q "^PASS $name: " "$log"; then
  echo "FAIL $name: no verdict (log $log)"
else
  exit 0
fi
tail -5 "$log"
exit 1
