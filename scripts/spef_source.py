#!/usr/bin/env python3
"""Source of a sign-off extraction."""
# Run from the project root: python3 scripts/spef_source.py --run vct-a0 build/vct/final/vct.def build/signoff/vct-a0/parasitics/SS.spef
# A SPEF that the sign-off wrote lies in RUN/parasitics/, and RUN/report.json names the run and the
# checksum of each file it read. The SPEF passes only where that run has the expected name, read this
# DEF as it is now, and wrote its report after the SPEF.

import argparse
import hashlib
import json
import os
import sys


def fail(text):
    sys.exit(f"spef source: FAIL  {text}")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="name of the sign-off run, such as vct-a0")
parser.add_argument("def_path")
parser.add_argument("spef_path")
arguments = parser.parse_args()

for path in (arguments.def_path, arguments.spef_path):
    if not os.path.isfile(path):
        fail(f"no file at {path}")
report_path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(arguments.spef_path))), "report.json")
if not os.path.isfile(report_path):
    fail(f"no sign-off report at {report_path}, so no finished run wrote {arguments.spef_path}")
if os.path.getmtime(arguments.spef_path) > os.path.getmtime(report_path):
    fail(f"{arguments.spef_path} is newer than {report_path}, so that run did not write it")
try:
    report = json.load(open(report_path))
    name = report["name"]
    inputs = report["inputs"]
except (ValueError, KeyError, TypeError) as error:
    fail(f"{report_path} could not be read ({error})")
if name != arguments.run:
    fail(f"{report_path} is of run {name}, not {arguments.run}")

# Find the DEF among the files that the run read
wanted = os.path.realpath(arguments.def_path)
read = [key for key in inputs if os.path.realpath(key) == wanted]
if not read:
    fail(f"run {name} did not read {arguments.def_path}")
now = checksum(arguments.def_path)
if inputs[read[0]] != now:
    fail(f"run {name} read another {arguments.def_path} (sha256 {inputs[read[0]][:12]}, now {now[:12]})")
print(f"spef source: {arguments.spef_path} is from run {name} on {arguments.def_path} as it is now (sha256 {now[:12]})")
