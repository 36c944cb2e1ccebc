#!/usr/bin/env python3
"""Result of one goal in a sign-off report."""
# Run from the project root: python3 scripts/goal_result.py build/signoff/RUN/report.json FIGURE pass|fail
# Exits 0 only where the run judged the goal on FIGURE and gave it the expected status.

import json
import sys

report_path, figure, expected = sys.argv[1:]
try:
    report = json.load(open(report_path))
    items = report["checks"]["goals"]["items"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"goal {figure}: FAIL  no goals in {report_path} ({error})")
found = [item for item in items if item.get("name") == figure]
if not found:
    sys.exit(f"goal {figure}: FAIL  {report_path} judges no goal on {figure}")
status = found[0].get("status")
print(f"goal {figure}: {status}, {found[0].get('text')} (verdict {report.get('verdict')})")
if status != expected:
    sys.exit(f"goal {figure}: FAIL  the goal ended {status}, where it must {expected}")
print(f"goal {figure}: ended {expected} as it must")
