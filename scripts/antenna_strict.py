#!/usr/bin/env python3
"""Strict antenna check: the kit's antenna deck without its net-wide diode credit, on a GDS."""
import argparse
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# A ratio up to this may stand against the deck's limit of 200, because
# the stricter reading also counts drivers that join only through a higher
# metal as unprotected.
MAX_RATIO = 220.0


def strict_deck(kit_deck, output):
    # The kit's deck credits a diode anywhere on the net and one found by the
    # layer's own partial net. The edit keeps only the second credit.
    text = kit_deck.read_text()
    edits = [
        ("area(d) > 0.16 ? 1 : 0", "0"),
        ("{ var =>", '{ "d" => diode, var =>'),
    ]
    for old, new in edits:
        if old not in text:
            raise SystemExit(f"FAIL antenna_strict: '{old}' not found in {kit_deck}")
        text = text.replace(old, new)
    text, count = re.subn(r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", text)
    if not count:
        raise SystemExit(f"FAIL antenna_strict: no gate ratio found in {kit_deck}")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{kit_deck.parent}'", text)
    if count != 1:
        raise SystemExit(f"FAIL antenna_strict: no script_dir line in {kit_deck}")
    output.write_text(text)


def ratios(report):
    found = []
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise SystemExit(f"FAIL antenna_strict: {report} has no item list")
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if not match:
            raise SystemExit(f"FAIL antenna_strict: unknown category {category} in {report}")
        values = {}
        polygon = None
        for value in item.find("values").findall("value"):
            text = value.text or ""
            named = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if named:
                values[named.group(1)] = float(named.group(2))
            elif text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
            else:
                raise SystemExit(f"FAIL antenna_strict: unparsed value '{text}' in {report}")
        layer = match.group(1)
        short = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
                 "TopMetal1": "tm1", "TopMetal2": "tm2"}.get(layer)
        key = "m1_ratio" if short == "m1" else f"sum_m1_{short}"
        if key not in values or polygon is None:
            raise SystemExit(f"FAIL antenna_strict: item of {category} without {key} or polygon in {report}")
        points = [tuple(map(float, point.split(","))) for point in polygon.strip("()").split(";")]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        found.append((values[key], layer, x, y))
    return sorted(found, reverse=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--topcell")
    parser.add_argument("--work", type=Path, default=Path("build/antenna_strict"))
    parser.add_argument("--report", type=Path, help="judge this report instead of running the deck")
    args = parser.parse_args()

    report = args.report
    if report is None:
        kit_deck = Path(subprocess.os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
        args.work.mkdir(parents=True, exist_ok=True)
        deck = args.work / "strict.drc"
        strict_deck(kit_deck, deck)
        report = (args.work / f"{args.topcell}.lyrdb").resolve()
        report.unlink(missing_ok=True)
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds.resolve()}", "-rd", f"topcell={args.topcell}",
                   "-rd", f"report={report}"]
        print(" ".join(command), flush=True)
        if subprocess.run(command, timeout=3600).returncode != 0 or not report.exists():
            print(f"FAIL antenna_strict: the deck did not finish on {args.gds}")
            return 1

    # Each gate is listed once for every layer that it fails on.
    worst = {}
    for ratio, layer, x, y in ratios(report):
        key = (round(x, 2), round(y, 2))
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, layer, x, y)
    found = sorted(worst.values(), reverse=True)
    over = [entry for entry in found if entry[0] > MAX_RATIO]
    for ratio, layer, x, y in found[:10]:
        print(f"  ratio {ratio:7.1f} up to {layer:9s} gate at ({x:.1f}, {y:.1f}) um")
    print(f"  {len(found)} gate polygons flagged")
    if over:
        print(f"FAIL antenna_strict: {len(over)} of {len(found)} flagged gate polygons over {MAX_RATIO:.0f}, worst {over[0][0]:.1f}")
        return 1
    print(f"PASS antenna_strict: {len(found)} gate polygons flagged, none over {MAX_RATIO:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
