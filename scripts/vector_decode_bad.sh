#!/bin/bash
# Bad input of the valid-vector decode check
# Run from the project root: scripts/vector_decode_bad.sh NETLIST DIR
# NETLIST is A0's synthesis netlist, whose one column decode feeds all 18 valid vectors as release 1.3's
# C0 did. The check must fail on it with shared nets counted, not for a missing or unread netlist.
set -uo pipefail
netlist=$1
work=$2
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"
log=$work/vector_decode_bad.log

echo "vector decode bad input: one shared column decode in $netlist, the check must fail"
if [ ! -f "$netlist" ]; then
    echo "vector decode bad input: FAIL  no netlist at $netlist"
    exit 1
fi
DECODE_NETLIST=$netlist openroad -exit -no_splash scripts/vector_decode.tcl > "$log" 2>&1
status=$?
grep -E '^(figure|vector decode: (FAIL|PASS))' "$log" | sed 's/^/    /'
shared=$(sed -n 's/^figure shared_nets \([0-9]*\)$/\1/p' "$log")
if [ $status -ne 0 ] && [ -n "$shared" ] && [ "$shared" -gt 0 ] && grep -q '^vector decode: FAIL  [0-9]* nets' "$log"; then
    echo "vector decode bad input: PASS, the check failed with $shared shared nets"
    exit 0
fi
echo "vector decode bad input: FAIL, the check did not fail on the shared decode (exit $status, log $log)"
exit 1
