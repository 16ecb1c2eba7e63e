"""Markers of the kit's antenna deck, read against a routed hte_chip database.

Run as: openroad -python -no_splash -exit scripts/antenna_deck.py LYRDB ODB [--add-pad-marker]

The sign-off's antenna check does not judge the inputs of the I/O cells, whose LEF has no gate
area (it says so in a note): the nets from the core into the output pads' c2p pins are left out.
`make antenna-deck` runs the kit's KLayout antenna deck on the sealed GDS, in the stricter form
that the sign-off's own notes give (a diode counts only on the layers that join it below the
metal being judged), and this script places each marker in the cell under it. It fails when a
marker lies in an I/O cell, when the report holds no antenna category (the deck did not run to
its end) or when a marker's shape cannot be read. Markers in core cells and in the SRAM macros
are listed and not judged here: the sign-off's antenna check judges those nets.
--add-pad-marker first adds a marker at the centre of one output pad, to show that the check
fails.
"""
import re
import sys
import xml.etree.ElementTree as ET

POINT = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")


def parse_lyrdb(path):
    """Return (categories, markers); each marker is (category, x_um, y_um)."""
    root = ET.parse(path).getroot()
    categories = [c.findtext("name", "").strip("'") for c in root.iter("category")]
    markers = []
    items = root.find("items")
    for item in items.findall("item") if items is not None else []:
        category = item.findtext("category", "").strip("'")
        values = item.find("values")
        text = values.findall("value")[0].text if values is not None and values.findall("value") else ""
        points = POINT.findall(text or "")
        if not points:
            raise ValueError(f"marker of {category} without a readable shape: {text!r}")
        xs = [float(x) for x, _ in points]
        ys = [float(y) for _, y in points]
        markers.append((category, sum(xs) / len(xs), sum(ys) / len(ys)))
    return categories, markers


def classify(markers, cells):
    """cells: (name, master, kind, (x0, y0, x1, y1)) in um, kind one of pad, macro, core.
    Return a list of (category, x, y, name, master, kind), kind 'none' where no cell lies."""
    placed = []
    for category, x, y in markers:
        hit = ("-", "-", "none")
        for name, master, kind, (x0, y0, x1, y1) in cells:
            if x0 <= x <= x1 and y0 <= y <= y1:
                hit = (name, master, kind)
                if kind != "core":
                    break
        placed.append((category, x, y) + hit)
    return placed


def judge(categories, placed):
    """Return the list of failures."""
    failures = []
    if not any(c.startswith("Ant.") for c in categories):
        failures.append("the report holds no antenna category: the deck did not run to its end")
    for category, x, y, name, master, kind in placed:
        if kind == "pad":
            failures.append(f"{category} at {x:.2f} {y:.2f} um in I/O cell {name} ({master})")
    return failures


def cells_of(odb_path):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None:
        raise OSError(f"cannot read {odb_path}")
    block = db.getChip().getBlock()
    unit = block.getDefUnits()
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = "pad" if master.isPad() else "macro" if master.isBlock() else "core"
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("sg13g2_fill"):
            continue
        box = inst.getBBox()
        cells.append((inst.getName(), master.getName(), kind,
                      (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit)))
    return cells


def main(argv):
    args = [a for a in argv if not a.startswith("--")]
    if len(args) != 2:
        print("usage: antenna_deck.py LYRDB ODB [--add-pad-marker]", file=sys.stderr)
        return 2
    try:
        categories, markers = parse_lyrdb(args[0])
        cells = cells_of(args[1])
    except (OSError, ET.ParseError, ValueError) as error:
        print(f"antenna_deck: FAIL: {error}")
        return 1
    if "--add-pad-marker" in argv:
        pad = next(c for c in cells if c[2] == "pad" and "Out" in c[1])
        x0, y0, x1, y1 = pad[3]
        markers.append(("Ant.b_Metal2", (x0 + x1) / 2, (y0 + y1) / 2))
    placed = classify(markers, cells)
    counts = {}
    for category, x, y, name, master, kind in placed:
        counts[(category, kind)] = counts.get((category, kind), 0) + 1
        print(f"{category:18s} {x:9.2f} {y:9.2f}  {kind:5s}  {name} ({master})")
    for (category, kind), count in sorted(counts.items()):
        print(f"summary: {category} {kind} {count}")
    print(f"summary: {len(placed)} markers; {sum(1 for p in placed if p[5] == 'pad')} in I/O cells")
    failures = judge(categories, placed)
    for failure in failures:
        print(f"antenna_deck: FAIL: {failure}")
    if not failures:
        print("antenna_deck: PASS: no marker in an I/O cell")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
