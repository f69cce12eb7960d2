#!/usr/bin/env python3
"""A hand-off input must be a file that its level's whole sign-off run read, and that run ended SIGNOFF PASS."""

import argparse
import hashlib
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="build/signoff/LEVEL/report.json")
# The flag is kept, and required, because a call written for the old mode
# expected a pass without a report. Such a call now stops here instead.
parser.add_argument("--require", action="store_true", required=True)
parser.add_argument("files", nargs="+")
args = parser.parse_args()


def fail(message):
    print(f"signoff_input: FAIL, {message}")
    sys.exit(1)


def field(report, key, kind):
    if key not in report:
        fail(f"{args.report} has no '{key}'")
    if not isinstance(report[key], kind):
        fail(f"{args.report}: '{key}' is a {type(report[key]).__name__}, not a {kind.__name__}")
    return report[key]


# Report
if not os.path.isfile(args.report):
    fail(f"no sign-off report {args.report}")
try:
    with open(args.report) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    fail(f"{args.report} can't be read: {error}")
if not isinstance(report, dict):
    fail(f"{args.report} is not a JSON object")

level = os.path.basename(os.path.dirname(os.path.abspath(args.report)))
name = field(report, "name", str)
verdict = field(report, "verdict", str)
not_run = field(report, "not_run", list)
checks = field(report, "checks", dict)
inputs = field(report, "inputs", dict)

# Whole run of this level
if name != level:
    fail(f"{args.report} is a run of {name}, not of {level}")
if "early" in report and report["early"] is not False:
    fail(f"{args.report} is an --early run ('early': {json.dumps(report['early'])}), verdict {verdict}")
if not_run:
    shown = ", ".join(str(check) for check in not_run[:6])
    more = f" and {len(not_run) - 6} more" if len(not_run) > 6 else ""
    fail(f"{args.report} is a partial run, verdict {verdict}: {len(not_run)} checks not run ({shown}{more})")

# Verdict
statuses = {}
for check, result in checks.items():
    if not isinstance(result, dict) or not isinstance(result.get("status"), str):
        fail(f"{args.report}: check '{check}' has no status")
    statuses[check] = result["status"]
if not statuses:
    fail(f"{args.report} lists no checks")
if verdict != "PASS":
    failed = [check for check, status in statuses.items() if status not in ("pass", "n/a")]
    fail(f"{args.report} ended SIGNOFF {verdict}, checks not passed: {', '.join(failed) or 'none listed'}")
unexpected = [f"{check} {status}" for check, status in statuses.items() if status not in ("pass", "n/a")]
if unexpected:
    fail(f"{args.report} ended SIGNOFF PASS with checks {', '.join(unexpected)}")
for key, digest in inputs.items():
    if not isinstance(digest, str) or not re.fullmatch(r"[0-9a-f]{64}", digest):
        fail(f"{args.report}: input {key} has no SHA-256 checksum")

# Inputs
# Keys are paths from the project's root, as make runs from it.
failed = False
for path in args.files:
    key = os.path.relpath(os.path.abspath(path))
    if key not in inputs:
        print(f"signoff_input: FAIL, {key} is not an input of {args.report}")
        failed = True
        continue
    if not os.path.isfile(path):
        print(f"signoff_input: FAIL, no file {key}")
        failed = True
        continue
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != inputs[key]:
        print(f"signoff_input: FAIL, {key} changed since the sign-off run {args.report} read it")
        failed = True
    else:
        print(f"signoff_input: {key} is the file that {args.report} read (SIGNOFF PASS)")
sys.exit(1 if failed else 0)
