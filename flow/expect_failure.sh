#!/bin/sh
# Usage: expect_failure.sh EXPECTED COMMAND...
# Passes only when COMMAND reports misses (exit 1) and prints every line of EXPECTED.
expected=$1
shift
log=$(mktemp)
"$@" > "$log" 2>&1
status=$?
result=0
if [ "$status" -ne 1 ]; then
  echo "expect_failure: exit status $status, wanted 1 (misses found)"
  result=1
fi
while IFS= read -r line; do
  if ! grep -qF -- "$line" "$log"; then
    echo "expect_failure: not reported: $line"
    result=1
  fi
done < "$expected"
if [ "$result" -ne 0 ]; then
  tail -n 40 "$log"
else
  misses=$(grep -c '^MISS' "$log")
  if [ "$misses" -gt 0 ]; then
    echo "expect_failure: $misses misses reported as expected ($expected)"
  else
    echo "expect_failure: failed as expected ($expected)"
  fi
fi
rm -f "$log"
exit $result
