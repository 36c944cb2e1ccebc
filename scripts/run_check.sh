#!/bin/bash
# Run one of the project's own checks
# A miss passes only where signoff/pending lists the check's key (a key without a colon) with a bound,
# written as {figure <= N, figure = N, ...} at the start of the reason, and the check printed each of
# those figures as a line 'figure NAME VALUE' within it. A row without a bound, a bound figure that the
# check did not print, and a figure over its bound all fail.
set -uo pipefail
key=$1
shift
pending=${PENDING_FILE:-signoff/pending}
log=$(mktemp)
trap 'rm -f "$log"' EXIT

echo "check $key: $*"
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
if [ $status -eq 0 ]; then
    echo "check $key: PASS"
    exit 0
fi

row=$(grep -E "^${key}[[:space:]]" "$pending" 2>/dev/null)
if [ -z "$row" ]; then
    echo "check $key: FAIL (exit $status), not listed in $pending"
    exit 1
fi

# Compare the printed figures with the row's bound
python3 - "$key" "$status" "$log" "$row" <<'PYTHON'
import re, sys
key, status, log, row = sys.argv[1:]
bound = re.match(r"^\S+\s+\{([^}]*)\}", row)
if not bound:
    sys.exit(f"check {key}: FAIL (exit {status}), its row in the pending list gives no bound")
figures = {}
for line in open(log, errors="replace"):
    found = re.match(r"^figure (\S+) (\S+)\s*$", line)
    if found:
        figures[found.group(1)] = found.group(2)
failed = []
for term in bound.group(1).split(","):
    term = term.strip()
    parsed = re.fullmatch(r"(\S+)\s*(<=|=)\s*(\S+)", term)
    if not parsed:
        sys.exit(f"check {key}: FAIL, bound term '{term}' not understood")
    name, relation, limit = parsed.groups()
    if name not in figures:
        failed.append(f"{name} not printed by the check")
        continue
    value = figures[name]
    if relation == "=":
        held = value == limit
    else:
        try:
            held = float(value) <= float(limit)
        except ValueError:
            sys.exit(f"check {key}: FAIL, figure {name} = {value} is not a number")
    print(f"check {key}: {name} {value}, bound {relation} {limit}: {'within' if held else 'OVER'}")
    if not held:
        failed.append(f"{name} {value} against {relation} {limit}")
if failed:
    print(f"check {key}: FAIL (exit {status}), listed in the pending list but outside its bound: " + "; ".join(failed))
    sys.exit(1)
print(f"check {key}: MISS (exit {status}), listed in the pending list and within its bound:")
print(row)
PYTHON
