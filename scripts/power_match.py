#!/usr/bin/env python3
# Power of revision B against revision A

import argparse
import json
import sys
from pathlib import Path


def power(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        sys.exit(f"power_match: FAIL, no {report}")
    try:
        figures = json.loads(report.read_text())["figures"]
        return float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        sys.exit(f"power_match: FAIL, no power_mw in {report} ({error})")


parser = argparse.ArgumentParser()
parser.add_argument("revision_a", help="sign-off folder of revision A's top")
parser.add_argument("revision_b", help="sign-off folder of revision B's top")
parser.add_argument("--within", type=float, default=0.5, help="largest difference, mW")
args = parser.parse_args()

print(f"power_match: reading {args.revision_a} and {args.revision_b}", file=sys.stderr)
first = power(args.revision_a)
second = power(args.revision_b)
difference = second - first
line = f"revision A {first:.2f} mW, revision B {second:.2f} mW, difference {difference:+.2f} mW (within {args.within})"
if abs(difference) > args.within:
    sys.exit(f"power_match: FAIL, {line}")
print(f"power_match: PASS, {line}")
