"""The kit's wide-line spacing rules (signoff/rules/wide_spacing.drc) on a GDS, with a summary.

Run as: python3 scripts/wide_spacing.py GDS [--top hte_chip] [--report LYRDB]

The sign-off runs the same deck among its own decks. This runs it on any GDS, such as the
floorplan's power grid in CI (`make floorplan-spacing`), and prints one line for each rule in
the form
  hte_chip:drc:rule/M5.e: 727 of '...' at (x, y) in hte_chip, ... and N more
with the centre of each marker's edge pair, lowest first.

It exits 1 when a rule has a marker, and 2 when it cannot judge: KLayout or the deck stops (a
missing GDS, top cell, rule file, rule value or layer), the report is not written, a rule of
the deck has no category in it, or a marker's shape cannot be read.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ET

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "rules", "wide_spacing.drc")
RULES = ["M1.e", "M1.f", "M2.e", "M2.f", "M3.e", "M3.f", "M4.e", "M4.f", "M5.e", "M5.f", "TM2.bR"]
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


class CannotJudge(Exception):
    pass


def read_report(path):
    """Return ({rule: description}, {rule: [(x, y)]}) from the deck's report."""
    if not os.path.isfile(path):
        raise CannotJudge(f"no report at {path}")
    root = ET.parse(path).getroot()
    categories = root.find("categories")
    descriptions = {}
    for category in categories.findall("category") if categories is not None else []:
        descriptions[category.findtext("name", "").strip("'")] = category.findtext("description", "")
    missing = [rule for rule in RULES if rule not in descriptions]
    if missing:
        raise CannotJudge(f"the report has no category for {', '.join(missing)}")
    markers = {rule: [] for rule in RULES}
    items = root.find("items")
    for item in items.findall("item") if items is not None else []:
        rule = item.findtext("category", "").strip("'")
        text = item.findtext("values/value", "")
        numbers = [float(n) for n in NUMBER.findall(text.split(":", 1)[-1])]
        if rule not in markers or len(numbers) != 8:
            raise CannotJudge(f"marker of {rule!r} that cannot be read: {text!r}")
        xs, ys = numbers[0::2], numbers[1::2]
        markers[rule].append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return descriptions, markers


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("--top", default="hte_chip")
    parser.add_argument("--report", help="where the deck's report goes (default: a scratch file)")
    args = parser.parse_args(argv)

    report = args.report or os.path.join(tempfile.mkdtemp(prefix="wide_spacing."), "report.lyrdb")
    try:
        if not os.path.isfile(args.gds):
            raise CannotJudge(f"no GDS at {args.gds}")
        if os.path.exists(report):
            os.remove(report)
        run = subprocess.run(["klayout", "-b", "-r", DECK, "-rd", f"input={args.gds}",
                              "-rd", f"top_cell={args.top}", "-rd", f"report={os.path.abspath(report)}"],
                             capture_output=True, text=True)
        if run.returncode != 0:
            tail = "\n".join((run.stdout + run.stderr).strip().splitlines()[-5:])
            raise CannotJudge(f"the deck stopped (exit {run.returncode}):\n{tail}")
        descriptions, markers = read_report(report)
    except CannotJudge as error:
        print(f"wide_spacing: cannot judge: {error}", file=sys.stderr)
        return 2

    total = 0
    for rule in RULES:
        points = sorted(markers[rule], key=lambda point: (point[1], point[0]))
        total += len(points)
        line = f"{args.top}:drc:rule/{rule}: {len(points)} of '{descriptions[rule]}'"
        if points:
            line += " at " + ", ".join(f"({x:.2f}, {y:.2f}) in {args.top}" for x, y in points[:3])
            if len(points) > 3:
                line += f" and {len(points) - 3} more"
        print(line)
    print(f"wide_spacing: {'FAIL' if total else 'PASS'}: {total} markers in {args.gds} (report {report})")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
