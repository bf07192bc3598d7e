#!/usr/bin/env python3
"""Check that the hand-off's sources are the ones sign-off judged, and write its manifest."""
import argparse
import datetime
import hashlib
import json
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check(report_path, files):
    """Each FILE, or REPORTED=USED, must be an input of the report with the same sha256."""
    if not Path(report_path).is_file():
        print(f"{report_path}: no sign-off report, so nothing to hand off")
        return 1
    inputs = json.loads(Path(report_path).read_text()).get("inputs", {})
    stale = []
    for entry in files:
        reported, _, used = entry.partition("=")
        used = used or reported
        if reported not in inputs:
            stale.append(f"{reported} (not an input of this run)")
        elif not Path(used).is_file():
            stale.append(f"{used} (missing)")
        elif sha256(used) != inputs[reported]:
            stale.append(used if used == reported else f"{used} (for {reported})")
    if stale:
        print(f"{report_path}: {len(stale)} files differ from this sign-off run: {', '.join(stale)}")
        return 1
    print(f"{report_path}: {', '.join(files)} match this sign-off run")
    return 0


def run_line(path):
    report = json.loads(Path(path).read_text())
    written = datetime.datetime.fromtimestamp(Path(path).stat().st_mtime, datetime.timezone.utc)
    line = (f"{report.get('name', '?')}: {path}, signoff {report.get('version', '?')}, "
            f"SIGNOFF {report.get('verdict', '?')}, report written {written:%Y-%m-%d %H:%M} UTC")
    for name, digest in report.get("inputs", {}).items():
        if name.endswith(".sdc"):
            line += f"\n    read {name}, sha256 {digest}"
    return line


NOTES = """\
Corners
  slow  slow_1p08V_125C  kit cell and SRAM Liberty slow_1p08V_125C
  typ   typ_1p20V_25C    kit cell and SRAM Liberty typ_1p20V_25C
  fast  fast_1p32V_m40C  kit cell Liberty fast_1p32V_m40C, SRAM Liberty fast_1p32V_m55C (the kit has no other)

Parasitics
  Every SPEF is sign-off's own extraction of the level (OpenRCX with the kit's
  IHP_rcx_patterns.rules on the sign-off layout, one pass). Sign-off writes the
  three corners from that pass with the capacitance scaled by *C_UNIT: 1.12 at
  slow, 1.0 at typ and 0.88 at fast; resistance is the same at every corner.
  The typ files are therefore the nominal extraction, and they are the ones that
  sign-off's own typ timing read.

Constraints
  <level>_<mode>_<corner>.sdc is the level's SDC as sign-off read it for that
  mode (SIGNOFF_MODE=func or shift) and corner, resolved by write_sdc on the
  sign-off layout: the port budgets refer to the clock pin of the register
  nearest the mean clock arrival, which differs by corner. Load it after the
  netlist and the SPEF of the same corner, with the kit's Liberty read first
  (units ns and pF).

Timing views
  <level>_<corner>.lib is written by write_timing_model in a session with that
  corner alone, from the func constraints without set_driving_cell and with
  zero source latency; the clock tree is inside the arcs. VDD and VSS appear as
  plain input pins. The tile's views are the ones that the top's sign-off read.
"""


def write(folder, sources, reports):
    folder = Path(folder)
    origin = {}
    for line in Path(sources).read_text().splitlines():
        name, _, source = line.partition(" ")
        origin[name] = source
    missing = [name for name in origin if not (folder / name).is_file()]
    unlisted = sorted(path.name for path in folder.iterdir() if path.is_file() and path.name not in origin
                      and path.name != "MANIFEST.txt")
    if missing or unlisted:
        print(f"{folder}: missing {missing}, not listed {unlisted}")
        return 1

    now = datetime.datetime.now(datetime.timezone.utc)
    lines = [f"clutter_gen hand-off, written by 'make handoff' on {now:%Y-%m-%d %H:%M} UTC", ""]
    lines += ["Sign-off runs (the reports carry no run id; the date is the report file's)"]
    lines += [f"  {run_line(path)}" for path in reports]
    lines += ["  The databases, views and constraint files that the hand-off reads matched", "  these runs' inputs (sha256) when it was written.", ""]
    lines += NOTES.splitlines() + [""]
    width = max(len(name) for name in origin)
    lines.append(f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  source")
    for name in sorted(origin):
        path = folder / name
        lines.append(f"{name:<{width}}  {path.stat().st_size:>10}  {sha256(path)}  {origin[name]}")
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"{folder / 'MANIFEST.txt'}: {len(origin)} files")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", nargs="+", metavar=("REPORT", "FILE"),
                        help="a sign-off report, then the files (or REPORTED=USED) that must match its inputs")
    parser.add_argument("--write", metavar="FOLDER", help="hand-off folder to list")
    parser.add_argument("--sources", help="lines of 'file source'")
    parser.add_argument("--reports", nargs="+", default=[], help="sign-off reports to name")
    arguments = parser.parse_args()
    if arguments.check:
        return check(arguments.check[0], arguments.check[1:])
    if arguments.write and arguments.sources:
        return write(arguments.write, arguments.sources, arguments.reports)
    parser.error("give --check, or --write with --sources")


if __name__ == "__main__":
    sys.exit(main())
