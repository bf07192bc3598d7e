#!/usr/bin/env python3
"""Static drop of the tile and the top added, against the 3% budget of the whole macro."""
import argparse
import json
import math
import os
import sys

BUDGET_PCT = 3.0


def fail(reason):
    print(f"FAIL drop: {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--tile", default=os.environ.get("TILE_SIGNOFF", "build/signoff_tile_full"),
                    help="sign-off run folder of clutter_tile")
parser.add_argument("--top", default=os.environ.get("TOP_SIGNOFF", "build/signoff_top_full"),
                    help="sign-off run folder of clutter_gen")
args = parser.parse_args()

drops = {}
for level, folder, design in (("tile", args.tile, "clutter_tile"), ("top", args.top, "clutter_gen")):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except FileNotFoundError:
        fail(f"no {level} sign-off report at {path}")
    except (OSError, ValueError) as error:
        fail(f"{path} unreadable: {error}")
    if report.get("name") != design:
        fail(f"{path} is the report of {report.get('name')!r}, not {design}")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value) or value < 0:
        fail(f"{path} has no usable ir_drop_pct (found {value!r})")
    status = report.get("checks", {}).get("ir", {}).get("status", "missing")
    print(f"drop: {level} {value:.3f}% ({path}, ir check {status})")
    drops[level] = value

total = drops["tile"] + drops["top"]
summary = f"tile {drops['tile']:.3f}% + top {drops['top']:.3f}% = {total:.3f}%, budget {BUDGET_PCT:.1f}%"
if total > BUDGET_PCT:
    fail(summary)
print(f"PASS drop: {summary}")
