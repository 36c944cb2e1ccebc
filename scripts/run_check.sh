#!/bin/bash
# Run one of the project's own checks
# A miss passes only where signoff/pending lists the check's key (a key without a colon).
set -uo pipefail
key=$1
shift
echo "check $key: $*"
"$@"
status=$?
if [ $status -eq 0 ]; then
    echo "check $key: PASS"
    exit 0
fi
if grep -Eq "^${key}[[:space:]]" signoff/pending 2>/dev/null; then
    echo "check $key: MISS (exit $status), listed in signoff/pending:"
    grep -E "^${key}[[:space:]]" signoff/pending
    exit 0
fi
echo "check $key: FAIL (exit $status), not listed in signoff/pending"
exit 1
