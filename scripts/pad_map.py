#!/usr/bin/env python3
"""Pad map of a hte_chip database, held to the pinout that the documents give."""

import argparse
import csv
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
EDGES = ["west", "south", "east", "north"]
PADS_PER_EDGE = 21
SUPPLY_CELLS = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss",
                "sg13g2_IOPadIOVdd": "iovdd", "sg13g2_IOPadIOVss": "iovss"}


def read_dump(lines):
    die, ports, cells = None, {}, {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "die":
            die = [float(w) for w in words[1:5]]
        elif words[0] == "port":
            ports[words[1]] = (words[2], words[3])
        elif words[0] == "cell":
            nets = dict(word.split("=", 1) for word in words[7:])
            cells[words[1]] = {"master": words[2], "box": [float(w) for w in words[3:7]], "nets": nets}
    if die is None or "end" not in [line.strip() for line in lines]:
        raise ValueError("the database dump is incomplete")
    return die, ports, cells


def pad_map(die, ports, cells):
    """One row per pad cell, numbered counter-clockwise from the north-west corner."""
    pads = []
    for name, cell in cells.items():
        if not cell["master"].startswith("sg13g2_IOPad"):
            continue
        bond = cells.get(f"IO_BOND_{name}")
        if bond is None:
            raise ValueError(f"pad {name} has no bond pad")
        x0, y0, x1, y1 = cell["box"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        gaps = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
        edge = min(gaps, key=gaps.get)
        bx0, by0, bx1, by1 = bond["box"]
        signal = bond["nets"].get("pad")
        if signal is None:
            raise ValueError(f"bond pad of {name} is not connected")
        master = cell["master"]
        if master in SUPPLY_CELLS:
            direction = ports.get(signal, ("", "SUPPLY"))[1].lower()
            kind = SUPPLY_CELLS[master]
            core = kind in ("vdd", "vss")
            domain = f"{cell['nets'].get('vdd' if core else 'iovdd')}/{cell['nets'].get('vss' if core else 'iovss')}"
            drive = ""
        else:
            direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(ports.get(signal, ("",))[0], "none")
            domain = f"{cell['nets'].get('iovdd')}/{cell['nets'].get('iovss')}"
            current = re.search(r"Out(\d+)mA", master)
            drive = f"{current.group(1)} mA" if current else ""
        short = re.sub(r"^.*?(u_pad_[^./]+).*$", r"\1", name)
        pads.append({"edge": edge, "x": (bx0 + bx1) / 2, "y": (by0 + by1) / 2, "pad_name": short,
                     "cell": master, "drive": drive, "signal": signal, "direction": direction,
                     "domain": domain})

    order = {"west": lambda p: -p["y"], "south": lambda p: p["x"],
             "east": lambda p: p["y"], "north": lambda p: -p["x"]}
    rows = []
    for edge in EDGES:
        for position, pad in enumerate(sorted((p for p in pads if p["edge"] == edge), key=order[edge]), 1):
            rows.append(dict(pad, position=position))
    for number, row in enumerate(rows, 1):
        row["pad"] = number
    return rows


# the documents

def list_tables(text, section):
    """Rows of the list-tables in one section of a reStructuredText file."""
    lines = text.splitlines()
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == section and re.fullmatch(r"[-=~^]{3,}", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise ValueError(f"no section {section!r}")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        if lines[index].strip() and re.fullmatch(r"[-=~^]{3,}", lines[index + 1].strip()):
            end = index
            break
    rows = []
    for line in lines[start:end]:
        item = re.match(r"\s*(\* )?- (.*)$", line)
        if not item:
            continue
        if item.group(1):
            rows.append([])
        if rows:
            rows[-1].append(item.group(2).strip().strip("`"))
    if not rows:
        raise ValueError(f"section {section!r} holds no list-table")
    return rows


def expand(name):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not bus:
        return [name]
    high, low = int(bus.group(2)), int(bus.group(3))
    return [f"{bus.group(1)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def check(rows, ports, pins, pinout):
    misses = []
    if len(rows) != PADS_PER_EDGE * len(EDGES):
        misses.append(f"{len(rows)} pads, expected {PADS_PER_EDGE * len(EDGES)}")
    for edge in EDGES:
        count = sum(1 for row in rows if row["edge"] == edge)
        if count != PADS_PER_EDGE:
            misses.append(f"{edge} edge holds {count} pads, expected {PADS_PER_EDGE}")

    signals = [row["signal"] for row in rows if row["direction"] in ("in", "out", "inout", "none")]
    for port, (_, kind) in ports.items():
        if kind == "SIGNAL" and signals.count(port) != 1:
            misses.append(f"port {port} is on {signals.count(port)} pads")
    for row in rows:
        supply = SUPPLY_CELLS.get(row["cell"])
        if supply and row["signal"].lower() != supply:
            misses.append(f"pad {row['pad']} ({row['cell']}) carries {row['signal']}")
        if not supply and row["direction"] == "in" and row["cell"] != "sg13g2_IOPadIn":
            misses.append(f"pad {row['pad']}: input {row['signal']} on {row['cell']}")
        if not supply and row["direction"] == "out" and not row["cell"].startswith("sg13g2_IOPadOut"):
            misses.append(f"pad {row['pad']}: output {row['signal']} on {row['cell']}")

    # port, direction and edge from the interface reference
    header = [cell.lower() for cell in pins[0]]
    listed = {}
    for entry in pins[1:]:
        fields = dict(zip(header, entry))
        edges = {edge.strip() for edge in fields["edge"].split(",")}
        for port in expand(fields["port"]):
            listed[port] = (fields["dir"], edges)
    placed = {row["signal"]: row for row in rows if not SUPPLY_CELLS.get(row["cell"])}
    for port, (direction, edges) in listed.items():
        row = placed.get(port)
        if row is None:
            misses.append(f"{port} of the interface reference has no pad")
            continue
        if row["direction"] != direction:
            misses.append(f"{port} is {row['direction']} on pad {row['pad']}, {direction} in the interface reference")
        if row["edge"] not in edges:
            misses.append(f"{port} is on the {row['edge']} edge (pad {row['pad']}), {', '.join(sorted(edges))} in the interface reference")
    for port in placed:
        if port not in listed:
            misses.append(f"pad signal {port} is not in the interface reference")

    # position on each edge from the pinout of the part that hte_chip replaces
    columns = [cell.split()[0].lower() for cell in pinout[0]]
    for entry in pinout[1:]:
        position = int(entry[0])
        for edge, name in zip(columns[1:], entry[1:]):
            row = next((r for r in rows if r["edge"] == edge and r["position"] == position), None)
            found = row["signal"] if row else "no pad"
            if found != name:
                misses.append(f"{edge} edge position {position}: {found}, pinout {name}")
    return misses


# output

COLUMNS = [("pad", "Pad"), ("edge", "Edge"), ("position", "Pos"), ("x", "X (um)"), ("y", "Y (um)"),
           ("pad_name", "Pad name"), ("cell", "Cell"), ("drive", "Drive"), ("signal", "Signal"),
           ("direction", "Dir"), ("domain", "Supply")]


def text(row, key):
    value = row[key]
    return f"{value:.1f}" if key in ("x", "y") else str(value)


def write_rst(rows, path, source):
    cells = [[title for _, title in COLUMNS]] + [[text(row, key) for key, _ in COLUMNS] for row in rows]
    widths = [max(len(cell[i]) for cell in cells) for i in range(len(COLUMNS))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by scripts/pad_map.py from {source}; edit the generator, not this file.", "",
             rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(cell_row, widths)).rstrip() for cell_row in cells[1:]]
    lines.append(rule)
    path.write_text("\n".join(lines) + "\n")


def write_csv(rows, path):
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow([key for key, _ in COLUMNS])
        for row in rows:
            writer.writerow([text(row, key) for key, _ in COLUMNS])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", type=pathlib.Path, help="final database (6_final.odb)")
    source.add_argument("--dump", type=pathlib.Path, help="a saved dump of scripts/pad_map.tcl")
    parser.add_argument("--interface", type=pathlib.Path, default=ROOT / "doc" / "interface.rst")
    parser.add_argument("--pinout", type=pathlib.Path, default=ROOT / "doc" / "integration.rst")
    parser.add_argument("--run", default="the final database", help="the run named in the generated table")
    parser.add_argument("--rst", type=pathlib.Path)
    parser.add_argument("--csv", type=pathlib.Path)
    args = parser.parse_args()

    try:
        if args.db:
            if not args.db.is_file():
                raise ValueError(f"no database {args.db}")
            result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1",
                                     str(ROOT / "scripts" / "pad_map.tcl")],
                                    env=dict(os.environ, PAD_MAP_DB=str(args.db)),
                                    capture_output=True, text=True, timeout=1800)
            if result.returncode != 0:
                raise ValueError(f"openroad failed: {result.stderr[-1000:]}")
            lines = result.stdout.splitlines()
        else:
            lines = args.dump.read_text().splitlines()
        die, ports, cells = read_dump(lines)
        rows = pad_map(die, ports, cells)
        pins = list_tables(args.interface.read_text(), "Pins")
        pinout = list_tables(args.pinout.read_text(), "Pinout")
        misses = check(rows, ports, pins, pinout)
    except (ValueError, OSError, subprocess.TimeoutExpired, KeyError, IndexError) as error:
        print(f"MISS pad map could not be made: {error}")
        print("PAD MAP FAIL")
        return 1

    if args.rst:
        write_rst(rows, args.rst, args.run)
    if args.csv:
        write_csv(rows, args.csv)
    for edge in EDGES:
        print(f"{edge}: " + " ".join(row["signal"] for row in rows if row["edge"] == edge))
    for miss in misses:
        print(f"MISS {miss}")
    print("PAD MAP FAIL" if misses else "PAD MAP PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
