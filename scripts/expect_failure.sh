#!/bin/bash
# Run one of the project's own checks on a bad input, which it must fail
# The run passes only where the check exits non-zero and prints a FAIL line.
set -uo pipefail
key=$1
shift
log=$(mktemp)
trap 'rm -f "$log"' EXIT

echo "bad input $key: $*"
"$@" > "$log" 2>&1
status=$?
grep -E 'FAIL' "$log" | head -4 | sed 's/^/    /'
if [ $status -ne 0 ] && grep -q FAIL "$log"; then
    echo "bad input $key: the check failed as it must (exit $status)"
    exit 0
fi
echo "bad input $key: FAIL, the check passed a bad input (exit $status)"
tail -20 "$log"
exit 1
