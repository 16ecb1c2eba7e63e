#!/usr/bin/env python3
"""Hand-off views read by the tools that consume them, and held to each other."""

import argparse
import csv
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
MODES = ["func", "shift", "capture", "mbist"]


def corner_libs(stdcell, io, sram):
    return [KIT / f"sg13g2_stdcell/lib/sg13g2_stdcell_{stdcell}.lib",
            KIT / f"sg13g2_io/lib/sg13g2_io_{io}.lib",
            *[KIT / f"sg13g2_sram/lib/{macro}_{sram}.lib" for macro in MACROS]]


# The kit's SRAM fast view is characterised at -55 C and stands in for -40 C.
CORNERS = {
    "slow_1p08V_125C": corner_libs("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ_1p20V_25C": corner_libs("typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast_1p32V_m40C": corner_libs("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}

# Both sides come from the same timer on the same parasitics, so they differ only by the
# model's five printed decimals and by its load table, which is linear between the kit's
# own load points.
TOLERANCE_NS = 0.001


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|[(){}:;,]', text)


def liberty_group(tokens, position):
    """Statements from position up to the closing brace, as (name, args, body) or (name, value)."""
    statements = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            # a value ends at its semicolon, or where the next statement starts if the
            # writer left the semicolon out (OpenSTA's area line)
            value = []
            position += 1
            while tokens[position] not in (";", "}"):
                if value and tokens[position + 1] in (":", "("):
                    break
                value.append(tokens[position].strip('"'))
                position += 1
            if tokens[position] == ";":
                position += 1
            statements.append((name, "".join(value)))
            continue
        if tokens[position] != "(":
            raise ValueError(f"Liberty: unexpected {tokens[position]!r} after {name}")
        args = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            body, position = liberty_group(tokens, position + 1)
            position += 1
            statements.append((name, args, body))
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            statements.append((name, args, None))
    return statements, position


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


def read_model(path, top):
    """Pins, their directions and timing arcs of the model cell."""
    statements, _ = liberty_group(liberty_tokens(pathlib.Path(path).read_text()), 0)
    library = next(s for s in statements if s[0] == "library")
    cells = [s for s in library[2] if s[0] == "cell" and s[1] == [top]]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named {top}")
    pins = {}

    def take_pin(pin):
        name = pin[1][0]
        entry = {"direction": None, "arcs": []}
        for item in pin[2]:
            if item[0] == "direction":
                entry["direction"] = item[1]
            if item[0] == "timing":
                arc = {"tables": {}}
                for field in item[2]:
                    if len(field) == 2:
                        arc[field[0]] = field[1]
                    elif field[2] is not None:
                        values = [f for f in field[2] if f[0] == "values"]
                        index = [f for f in field[2] if f[0] == "index_1"]
                        arc["tables"][field[0]] = (numbers(index[0][1]) if index else None,
                                                   numbers(values[0][1]))
                entry["arcs"].append(arc)
        pins[name] = entry

    for item in cells[0][2]:
        if item[0] == "pin":
            take_pin(item)
        if item[0] == "bus":
            for member in item[2]:
                if member[0] == "pin":
                    take_pin(member)
    return pins


def table_at(table, load):
    index, values = table
    if index is None:
        return values[0]
    for low in range(len(index) - 1):
        if index[low] <= load <= index[low + 1]:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    raise ValueError(f"load {load} pF is outside the model's table")


CHECK_TYPES = {"setup_rising": ("setup", "^"), "setup_falling": ("setup", "v"),
               "hold_rising": ("hold", "^"), "hold_falling": ("hold", "v")}
EDGE_TYPES = {"rising_edge": "^", "falling_edge": "v"}


def model_figures(pins, loads):
    """(port, clock pin, kind, clock edge, transition) -> ns, as the model gives them."""
    figures = {}
    for port, pin in pins.items():
        for arc in pin["arcs"]:
            kind = arc.get("timing_type")
            related = arc.get("related_pin")
            if kind in CHECK_TYPES:
                role, edge = CHECK_TYPES[kind]
                for table, rf in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table in arc["tables"]:
                        figures[(port, related, role, edge, rf)] = arc["tables"][table][1][0]
            if kind in EDGE_TYPES:
                for table, rf in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table in arc["tables"]:
                        figures[(port, related, "clock_to_output", EDGE_TYPES[kind], rf)] = \
                            table_at(arc["tables"][table], loads.get(port, 0.0))
    return figures


# constraints

def model_sdc(text):
    """The func SDC as the model was written from it (flow/scripts/views.tcl, model step)."""
    kept = []
    for line in text.replace("\\\n", " ").splitlines():
        if re.search(r"^set_driving_cell|-name out_clk |get_clocks \{out_clk\}"
                     r"|^set_clock_uncertainty .* out_clk$|^set_(input|output)_delay", line):
            continue
        kept.append(line)
    return "\n".join(kept) + "\n"


def sdc_loads(text):
    loads = {}
    for match in re.finditer(r"^set_load (?:-pin_load )?([\d.]+) \[get_ports \{(.+?)\}\]", text, re.M):
        for port in match.group(2).split():
            loads[port] = float(match.group(1))
    return loads


# netlist

def netlist_ports(path, top):
    text = pathlib.Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


# tools

def run_sta(step, libs, netlist, top, **extra):
    env = dict(os.environ, CHECK_STEP=step, CHECK_LIBS=" ".join(str(lib) for lib in libs),
               CHECK_NETLIST=str(netlist), CHECK_TOP=top,
               **{f"CHECK_{key.upper()}": str(value) for key, value in extra.items()})
    result = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "check_views.tcl")],
                            env=env, capture_output=True, text=True, timeout=3600)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "end" not in lines:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        raise RuntimeError(f"OpenSTA {step} step failed (exit {result.returncode}):\n{tail}")
    return lines


def timing_figures(lines):
    ports, clocks, figures, minimum = {}, {}, {}, {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "port":
            ports[words[1]] = words[2]
        elif words[0] == "clock":
            wave = [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", " ".join(words[3:]))]
            clocks[words[1]] = {"pin": words[2], "rise": wave[0], "fall": wave[1]}
        elif words[0] == "arrival":
            _, port, clock, edge, rmin, rmax, fmin, fmax = words
            start = clocks[clock]["rise" if edge == "^" else "fall"]
            for rf, low, high in (("rise", rmin, rmax), ("fall", fmin, fmax)):
                if high != "---":
                    key = (port, clocks[clock]["pin"], "clock_to_output", edge, rf)
                    figures[key] = float(high) - start
                    minimum[key] = float(low) - start
        elif words[0] == "check":
            _, port, rf, clock, edge, role, value = words
            key = (port, clocks[clock]["pin"], role, edge, rf)
            figures[key] = max(figures.get(key, float("-inf")), float(value))
    return ports, figures, minimum


def layout_figures(gds, lef, top):
    script = pathlib.Path(__file__).resolve()
    python = os.environ.get("PYTHON_EXE", "python3")
    result = subprocess.run([python, str(script), "--layout", str(gds), str(lef), top],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0:
        raise RuntimeError(f"KLayout step failed (exit {result.returncode}):\n{result.stderr[-2000:]}")
    return json.loads(result.stdout)


def read_layout(gds, lef, top):
    """Runs under the KLayout Python: top cells, boxes, pins and labels of the GDS and the LEF."""
    import klayout.db as db

    figures = {}
    for kind, path in (("gds", gds), ("lef", lef)):
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        entry = {"tops": [cell.name for cell in tops]}
        cell = layout.cell(top) if layout.has_cell(top) else None
        if cell is not None:
            box = cell.dbbox()
            entry["box"] = [box.left, box.bottom, box.right, box.top]
            labels, pins = [], []
            for index in layout.layer_indexes():
                name = layout.get_info(index).name or ""
                for shape in cell.shapes(index).each():
                    if shape.is_text():
                        point = shape.dtext.position()
                        labels.append([shape.text_string, point.x, point.y])
                    elif kind == "lef" and name.endswith(".PIN"):
                        pin_box = shape.dbbox()
                        pins.append([pin_box.left, pin_box.bottom, pin_box.right, pin_box.top])
            entry["labels"] = labels
            entry["pins"] = pins
        figures[kind] = entry
    return figures


# checks

def compare_timing(corner, figures, model, tolerance, misses, rows):
    for key in sorted(set(figures) | set(model)):
        port, clock, kind, edge, rf = key
        timer = figures.get(key)
        liberty = model.get(key)
        if timer is None:
            misses.append(f"{corner}: the model has {kind} of {port} ({rf}) against {edge}{clock}, the netlist has no such path")
            continue
        if liberty is None:
            misses.append(f"{corner}: the model lacks {kind} of {port} ({rf}) against {edge}{clock}, {timer:.3f} ns in the netlist")
            continue
        rows.append([corner, port, clock, edge, kind, rf, f"{timer:.4f}", f"{liberty:.4f}"])
        if abs(timer - liberty) > tolerance:
            misses.append(f"{corner}: {kind} of {port} ({rf}) against {edge}{clock}: "
                          f"netlist {timer:.4f} ns, model {liberty:.4f} ns")


def check_layout(layout, pins, top, misses):
    gds, lef = layout["gds"], layout["lef"]
    for kind, entry in (("GDS", gds), ("LEF", lef)):
        if entry["tops"] != [top]:
            misses.append(f"{kind}: top cells {entry['tops']}, expected [{top}]")
    if "box" not in gds or "box" not in lef:
        return
    if any(abs(a - b) > 0.001 for a, b in zip(gds["box"], lef["box"])):
        misses.append(f"die box: GDS {gds['box']}, LEF {lef['box']}")
    names = sorted({label[0] for label in lef["labels"]})
    if names != sorted(pins):
        missing = sorted(set(pins) - set(names))
        extra = sorted(set(names) - set(pins))
        misses.append(f"LEF pins differ from the netlist's ports: missing {missing}, extra {extra}")
    for box in lef["pins"]:
        inside = [l[0] for l in lef["labels"] if box[0] <= l[1] <= box[2] and box[1] <= l[2] <= box[3]]
        drawn = [l[0] for l in gds["labels"] if box[0] <= l[1] <= box[2] and box[1] <= l[2] <= box[3]]
        if len(set(inside)) != 1 or inside[0] not in drawn:
            misses.append(f"LEF pin {inside} at {box} has no GDS label of its name ({sorted(set(drawn))})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", type=pathlib.Path, nargs="?")
    parser.add_argument("--top", default="hte_chip")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--libs", nargs="+", type=pathlib.Path,
                        help="kit Liberty for every corner instead of the kit's own (small test cases)")
    parser.add_argument("--table", type=pathlib.Path, help="CSV of every compared figure")
    parser.add_argument("--layout", nargs=3, help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.layout:
        print(json.dumps(read_layout(*args.layout)))
        return 0

    views, top = args.views, args.top
    netlist, power_netlist = views / f"{top}.v", views / f"{top}_pg.v"
    files = [netlist, power_netlist, views / f"{top}.gds", views / f"{top}.lef",
             *[views / f"{top}_{mode}.sdc" for mode in args.modes],
             *[views / f"{top}_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]]
    misses = [f"missing view {path}" for path in files if not path.is_file()]
    if misses:
        print("\n".join(misses))
        print("VIEWS CHECK FAIL")
        return 1

    first = args.libs or CORNERS[args.corners[0]]
    rows = []
    try:
        # netlists and the constraints of every mode
        plain = netlist_ports(netlist, top)
        powered = netlist_ports(power_netlist, top)
        counts = {}
        for path in (netlist, power_netlist):
            lines = run_sta("netlist", first, path, top)
            counts[path.name] = next(int(l.split()[1]) for l in lines if l.startswith("instances "))
        print(f"netlists: {counts[netlist.name]} instances, {len(plain)} ports; "
              f"with supply pins {counts[power_netlist.name]} instances, {len(powered)} ports")
        if counts[netlist.name] != counts[power_netlist.name]:
            misses.append(f"netlists differ: {counts}")
        if {p: d for p, d in powered.items() if p in plain} != plain:
            misses.append("the netlist with supply pins has other signal ports")
        for mode in args.modes:
            lines = run_sta("sdc", first, netlist, top, sdc=views / f"{top}_{mode}.sdc")
            clocks = [l.split()[1] for l in lines if l.startswith("clock ")]
            print(f"sdc {mode}: clocks {' '.join(clocks)}")
            if not clocks:
                misses.append(f"sdc {mode}: no clock")

        # port timing per corner
        func = (views / f"{top}_func.sdc").read_text()
        loads = sdc_loads(func.replace("\\\n", " "))
        with tempfile.TemporaryDirectory() as work:
            constraints = pathlib.Path(work) / "model.sdc"
            constraints.write_text(model_sdc(func))
            for corner in args.corners:
                model_path = views / f"{top}_{corner}.lib"
                lines = run_sta("timing", args.libs or CORNERS[corner], netlist, top,
                                sdc=constraints, spef=views / f"{top}_{corner}.spef", model=model_path)
                ports, figures, minimum = timing_figures(lines)
                pins = read_model(model_path, top)
                read = {l.split()[1] for l in lines if l.startswith("model_port ")}
                if set(pins) != set(powered) or not read:
                    misses.append(f"{corner}: model pins differ from the netlist's ports: "
                                  f"missing {sorted(set(powered) - set(pins))}, extra {sorted(set(pins) - set(powered))}")
                for port, direction in plain.items():
                    if port in pins and pins[port]["direction"] != direction:
                        misses.append(f"{corner}: {port} is {pins[port]['direction']} in the model, {direction} in the netlist")
                before = len(misses)
                count = len(rows)
                compare_timing(corner, figures, model_figures(pins, loads), TOLERANCE_NS, misses, rows)
                for row in rows[count:]:
                    key = (row[1], row[2], row[4], row[3], row[5])
                    row.append(f"{minimum[key]:.4f}" if key in minimum else "")
                worst = max((abs(float(r[6]) - float(r[7])) for r in rows[count:]), default=0.0)
                print(f"{corner}: {len(rows) - count} port figures, largest difference {worst * 1000:.2f} ps, "
                      f"{len(misses) - before} misses")

        # layout
        layout = layout_figures(views / f"{top}.gds", views / f"{top}.lef", top)
        print(f"layout: GDS top {layout['gds']['tops']} box {layout['gds'].get('box')}, "
              f"LEF top {layout['lef']['tops']} box {layout['lef'].get('box')}, "
              f"{len({l[0] for l in layout['lef'].get('labels', [])})} LEF pins on "
              f"{len(layout['lef'].get('pins', []))} shapes, {len(layout['gds'].get('labels', []))} GDS labels")
        check_layout(layout, powered, top, misses)
    except (RuntimeError, ValueError, OSError, subprocess.TimeoutExpired, StopIteration, KeyError) as error:
        misses.append(f"check could not run: {error!r}")

    if args.table:
        with args.table.open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["corner", "port", "clock_pin", "clock_edge", "figure", "transition",
                             "netlist_ns", "model_ns", "netlist_min_ns"])
            writer.writerows(rows)
    for miss in misses:
        print(f"MISS {miss}")
    print("VIEWS CHECK FAIL" if misses else "VIEWS CHECK PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
