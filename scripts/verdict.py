#!/usr/bin/env python3
"""Print a sign-off run's verdict and failing checks; exit 0 only for SIGNOFF PASS."""
import json
import sys

failed = 0
for path in sys.argv[1:]:
    try:
        with open(path) as file:
            report = json.load(file)
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"{path}: no verdict ({error})")
        failed += 1
        continue
    print(f"{report.get('name', path)}: SIGNOFF {verdict}")
    for name, check in report.get("checks", {}).items():
        status = check.get("status", "missing")
        if status not in ("pass", "n/a"):
            print(f"  {name}: {status}")
    if verdict != "PASS":
        failed += 1
sys.exit(1 if failed else 0)
