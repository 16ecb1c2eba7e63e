#!/usr/bin/env python3
"""Hold a placed hte_chip to its floorplan and scan plan.

usage: check_floorplan.py REPORT.json CONFIG.mk

REPORT.json comes from flow/scripts/floorplan_report.tcl. Every check prints PASS, FAIL or
NOT CHECKED, and the exit status is 1 when any check fails or an input can't be read.
"""
import json
import re
import sys

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
HALO_UM = 20.0
STRIP_UM = 60.0
ROW_SNAP_UM = 5.0
TOP_SIGNAL_LAYER = "Metal5"
CHAINS = 8
GROUPS = 4

# the pad map: edge, signal pads, core and I/O supply pairs
PAD_EDGES = {
    "north": ["tck", "tms", "tdi", "tdo", "trst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso"],
    "west": ["core_clk", "rst_n", "smp_clk", "smp_valid", "smp_ready"]
    + [f"smp_data_{bit}" for bit in range(14)],
    "south": [f"smp_data_{bit}" for bit in range(14, 32)],
    "east": ["out_clk", "out_valid"] + [f"out_data_{bit}" for bit in range(16)],
}
SUPPLY_PADS = {
    "north": {"sg13g2_IOPadVdd": 3, "sg13g2_IOPadVss": 3, "sg13g2_IOPadIOVdd": 3, "sg13g2_IOPadIOVss": 3},
    "west": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1},
    "south": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVss": 1},
    "east": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1},
}
PADS_PER_EDGE = 21

REPORT_KEYS = {
    "design": str, "odb": str, "die": list, "core": list, "cells": dict, "macros": list,
    "pads": list, "ports": list, "rows": list, "blockages": list, "chains": list,
}
RECORD_KEYS = {
    "cells": {"count", "area_um2", "scan_flops"},
    "macros": {"name", "master", "orient", "status", "box", "pins"},
    "pads": {"name", "master", "box"},
    "ports": {"name", "pad", "supply", "placed", "box"},
    "blockages": {"soft", "box"},
    "chains": {"index", "stitched", "length", "groups", "last", "ends_at_output"},
}


class InputError(Exception):
    pass


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, detail):
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    def not_checked(self, name, detail):
        print(f"NOT CHECKED {name}: {detail}")


def read_report(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, json.JSONDecodeError) as error:
        raise InputError(f"{path}: {error}")
    if set(report) != set(REPORT_KEYS):
        raise InputError(f"{path}: keys {sorted(set(report) ^ set(REPORT_KEYS))} missing or unknown")
    for key, kind in REPORT_KEYS.items():
        if not isinstance(report[key], kind):
            raise InputError(f"{path}: '{key}' is not a {kind.__name__}")
    for key in ("die", "core"):
        check_box(path, key, report[key])
    if set(report["cells"]) != RECORD_KEYS["cells"]:
        raise InputError(f"{path}: 'cells' has keys {sorted(report['cells'])}")
    for key in ("macros", "pads", "ports", "blockages", "chains"):
        for index, record in enumerate(report[key]):
            if not isinstance(record, dict) or set(record) != RECORD_KEYS[key]:
                raise InputError(f"{path}: {key}[{index}] does not have the keys {sorted(RECORD_KEYS[key])}")
            for field in ("box", "pins"):
                if field in record:
                    check_box(path, f"{key}[{index}].{field}", record[field])
    for index, row in enumerate(report["rows"]):
        check_box(path, f"rows[{index}]", row)
    return report


def check_box(path, what, box):
    if not (isinstance(box, list) and len(box) == 4 and all(isinstance(v, (int, float)) for v in box)):
        raise InputError(f"{path}: {what} is not a box of four numbers")
    if box[0] > box[2] or box[1] > box[3]:
        raise InputError(f"{path}: {what} has its corners swapped")


def read_config(path):
    """Make variables of a flow configuration, with continuation lines joined."""
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error}")
    variables = {}
    assignment = re.compile(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$")
    conditional = re.compile(r"^(ifneq|ifeq|ifdef|ifndef|else|endif)\b")
    exported = re.compile(r"^export\s+[A-Za-z_][A-Za-z0-9_]*$")
    number = 0
    while number < len(lines):
        line = lines[number]
        start = number + 1
        while line.endswith("\\"):
            number += 1
            if number == len(lines):
                raise InputError(f"{path}:{start}: continuation at the end of the file")
            line = line[:-1] + " " + lines[number]
        number += 1
        text = line.strip()
        if not text or text.startswith("#") or conditional.match(text) or exported.match(text) \
                or text.startswith("$(error"):
            continue
        match = assignment.match(text)
        if not match:
            raise InputError(f"{path}:{start}: line not understood: {text}")
        name, operator, value = match.groups()
        value = " ".join(value.split())
        if operator == "+=" and name in variables:
            variables[name] = f"{variables[name]} {value}"
        elif operator != "?=" or name not in variables:
            variables[name] = value
    return variables


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def pin_side(macro):
    """The macro edge that its signal pins hug."""
    box, pins = macro["box"], macro["pins"]
    gaps = {
        "west": pins[0] - box[0],
        "south": pins[1] - box[1],
        "east": box[2] - pins[2],
        "north": box[3] - pins[3],
    }
    return min(gaps, key=gaps.get)


def edge_of(box, die):
    distances = {
        "west": box[0] - die[0],
        "south": box[1] - die[1],
        "east": die[2] - box[2],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get)


def classify_macros(report):
    roles = {}
    patterns = [
        (r"u_sbuf\W.*g_sram\W+(\d)\W", lambda i: f"sample_{int(i) >> 1}_{'odd' if int(i) & 1 else 'even'}"),
        (r"g_magsgn\W+(\d)\W", lambda i: f"magsgn_{i}"),
        (r"g_melvlc\W+(\d)\W", lambda i: f"melvlc_{i}"),
        (r"u_lane\W+(\d)\W.*u_row_store", lambda i: f"row_store_{i}"),
    ]
    unknown = []
    for macro in report["macros"]:
        for pattern, role in patterns:
            match = re.search(pattern, macro["name"])
            if match:
                roles[role(match.group(1))] = macro
                break
        else:
            unknown.append(macro["name"])
    return roles, unknown


def check_utilization(checker, report):
    core = report["core"]
    macro_area = sum(area(macro["box"]) for macro in report["macros"])
    used = report["cells"]["area_um2"] + macro_area
    percent = 100.0 * used / area(core)
    checker.result(
        "utilization",
        abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
        f"{percent:.2f}% of the core ({report['cells']['area_um2']:.0f} um2 of cells and "
        f"{macro_area:.0f} um2 of SRAMs over {area(core):.0f} um2), target {UTILIZATION_PCT:.0f} "
        f"+/- {UTILIZATION_TOLERANCE_PCT:.0f}",
    )


def check_die(checker, report):
    die, core = report["die"], report["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    checker.result("square die", abs(width - height) < 0.01, f"{width:.2f} x {height:.2f} um")
    inside = core[0] >= die[0] and core[1] >= die[1] and core[2] <= die[2] and core[3] <= die[3]
    checker.result("core inside die", inside, f"core {core}")


def check_pads(checker, report):
    die = report["die"]
    by_name = {}
    for pad in report["pads"]:
        match = re.search(r"u_pad_(\w+?)\W+u_cell$", pad["name"])
        if not match:
            checker.result("pad names", False, f"{pad['name']} is not u_pad_<signal>")
            continue
        by_name[match.group(1)] = pad
    for edge in ("north", "east", "south", "west"):
        on_edge = [name for name, pad in by_name.items() if edge_of(pad["box"], die) == edge]
        signals = sorted(name for name in on_edge if by_name[name]["master"] in ("sg13g2_IOPadIn", "sg13g2_IOPadOut16mA"))
        expected = sorted(PAD_EDGES[edge])
        checker.result(f"{edge} signal pads", signals == expected,
                       "as the pad map" if signals == expected else
                       f"missing {sorted(set(expected) - set(signals))}, extra {sorted(set(signals) - set(expected))}")
        supplies = {}
        for name in on_edge:
            master = by_name[name]["master"]
            if master not in ("sg13g2_IOPadIn", "sg13g2_IOPadOut16mA"):
                supplies[master] = supplies.get(master, 0) + 1
        checker.result(f"{edge} supply pads", supplies == SUPPLY_PADS[edge], f"{supplies}")
        checker.result(f"{edge} pad count", len(on_edge) == PADS_PER_EDGE, f"{len(on_edge)} pads")

    def along(name, axis):
        box = by_name[name]["box"]
        return (box[axis] + box[axis + 2]) / 2.0

    west = [name for name in by_name if edge_of(by_name[name]["box"], die) == "west"]
    south = [name for name in by_name if edge_of(by_name[name]["box"], die) == "south"]
    east = [name for name in by_name if edge_of(by_name[name]["box"], die) == "east"]
    ends = [
        ("core_clk at the north end of the west edge", "core_clk", west, 1, max),
        ("smp_clk at the south end of the west edge", "smp_clk", west, 1, min),
        ("IOVSS at the east end of the south edge", None, south, 0, max),
        ("IOVDD at the south end of the east edge", None, east, 1, min),
    ]
    for label, name, pads, axis, pick in ends:
        if not pads:
            checker.result(label, False, "no pads on that edge")
            continue
        end = pick(pads, key=lambda pad: along(pad, axis))
        if name is None:
            master = "sg13g2_IOPadIOVss" if "IOVSS" in label else "sg13g2_IOPadIOVdd"
            ok = by_name[end]["master"] == master
        else:
            ok = end == name
        checker.result(label, ok, f"end pad is u_pad_{end}")

    signal_ports = [port for port in report["ports"] if not port["supply"]]
    for port in signal_ports:
        pad = port["pad"]
        if not pad:
            checker.result(f"port {port['name']}", False, "reaches no pad")
            continue
        pad_box = next((record["box"] for record in report["pads"] if record["name"] == pad), None)
        if pad_box is None:
            checker.result(f"port {port['name']}", False, f"pad {pad} is not in the pad list")
            continue
        if not port["placed"]:
            checker.result(f"port {port['name']}", False, "terminal is not placed")
            continue
        same = edge_of(port["box"], die) == edge_of(pad_box, die)
        if not same:
            checker.result(f"port {port['name']}", False, f"terminal on the {edge_of(port['box'], die)} edge, pad on the {edge_of(pad_box, die)}")
    checker.result("port terminals", True, f"{len(signal_ports)} signal ports checked against their pads")


def check_macros(checker, report):
    core = report["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    roles, unknown = classify_macros(report)
    # one row store per lane, one or two lanes
    expected = ["sample_0_even", "sample_0_odd", "sample_1_even", "sample_1_odd", "magsgn_0", "magsgn_1",
                "melvlc_0", "melvlc_1", "row_store_0"] + (["row_store_1"] if "row_store_1" in roles else [])
    missing = [role for role in expected if role not in roles]
    extra = sorted(set(roles) - set(expected))
    checker.result("macros found", not missing and not unknown and not extra and len(report["macros"]) == len(expected),
                   f"missing {missing}, unknown {unknown}, extra {extra}" if missing or unknown or extra
                   else f"{len(expected)} SRAMs")
    if missing:
        return

    for macro in report["macros"]:
        checker.result(f"{macro['name']} fixed", macro["status"] in ("FIRM", "LOCKED", "COVER"), macro["status"])

    def centre(macro):
        box = macro["box"]
        return ((box[0] + box[2]) / 2.0 - core[0], (box[1] + box[3]) / 2.0 - core[1])

    def band(macro):
        x = centre(macro)[0]
        return "west" if x < width / 3.0 else "east" if x > 2.0 * width / 3.0 else "centre"

    # face-to-face pairs in their bands
    pairs = [("sample_0_even", "sample_0_odd", "west"), ("sample_1_even", "sample_1_odd", "west"),
             ("magsgn_0", "magsgn_1", "east"), ("melvlc_0", "melvlc_1", "east")]
    for west_role, east_role, expected_band in pairs:
        west_macro, east_macro = roles[west_role], roles[east_role]
        sides = (pin_side(west_macro), pin_side(east_macro))
        facing = sides == ("east", "west") and west_macro["box"][2] < east_macro["box"][0]
        checker.result(f"{west_role}/{east_role} face to face", facing,
                       f"pins {sides[0]} and {sides[1]}, orientations {west_macro['orient']} and {east_macro['orient']}")
        bands = (band(west_macro), band(east_macro))
        checker.result(f"{west_role}/{east_role} band", bands == (expected_band, expected_band), f"{bands}")
        channel = east_macro["box"][0] - west_macro["box"][2]
        checker.result(f"{west_role}/{east_role} channel", channel >= 2 * HALO_UM, f"{channel:.1f} um")

    sample_0_y = centre(roles["sample_0_even"])[1]
    sample_1_y = centre(roles["sample_1_even"])[1]
    stacked = not overlaps([0, roles["sample_0_even"]["box"][1], 1, roles["sample_0_even"]["box"][3]],
                           [0, roles["sample_1_even"]["box"][1], 1, roles["sample_1_even"]["box"][3]])
    checker.result("sample halves stacked north and south", stacked,
                   f"half 0 at y {sample_0_y:.0f}, half 1 at y {sample_1_y:.0f}")
    magsgn_south = centre(roles["magsgn_0"])[1] < height / 2.0
    checker.result("MagSgn pair in the south-east", magsgn_south, f"y {centre(roles['magsgn_0'])[1]:.0f}")
    above = roles["melvlc_0"]["box"][1] > roles["magsgn_0"]["box"][3]
    checker.result("MEL/VLC pair north of the MagSgn pair", above, f"y {centre(roles['melvlc_0'])[1]:.0f}")

    edge = STRIP_UM + HALO_UM
    lane_0 = roles["row_store_0"]
    if "row_store_1" in roles:
        lane_1 = roles["row_store_1"]
        checker.result("row store of lane 1 on the north edge of the centre, pins south",
                       band(lane_1) == "centre" and pin_side(lane_1) == "south"
                       and core[3] - lane_1["box"][3] <= edge + ROW_SNAP_UM,
                       f"{lane_1['orient']}, pins {pin_side(lane_1)}, {core[3] - lane_1['box'][3]:.1f} um below the core edge")
    checker.result("row store of lane 0 on the south edge of the centre, pins north",
                   band(lane_0) == "centre" and pin_side(lane_0) == "north" and lane_0["box"][1] - core[1] <= edge + ROW_SNAP_UM,
                   f"{lane_0['orient']}, pins {pin_side(lane_0)}, {lane_0['box'][1] - core[1]:.1f} um above the core edge")

    # port strips and halos
    west_gap = min(macro["box"][0] for macro in report["macros"]) - core[0]
    south_gap = min(macro["box"][1] for macro in report["macros"]) - core[1]
    east_gap = core[2] - max(macro["box"][2] for macro in report["macros"])
    for label, gap in (("west", west_gap), ("south", south_gap), ("east", east_gap)):
        checker.result(f"{label} port strip", gap >= edge - 0.01, f"{gap - HALO_UM:.1f} um of rows outside the halos")
    intruding = 0
    for macro in report["macros"]:
        keep_out = grown(macro["box"], HALO_UM - 0.01)
        intruding += sum(1 for row in report["rows"] if overlaps(row, keep_out))
    checker.result("halos", intruding == 0, f"{intruding} row segments within {HALO_UM:.0f} um of an SRAM")
    close = []
    macros = report["macros"]
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            if overlaps(grown(macros[first]["box"], HALO_UM - 0.01), grown(macros[second]["box"], HALO_UM - 0.01)):
                close.append(f"{macros[first]['name']} and {macros[second]['name']}")
    checker.result("SRAM spacing", not close, f"{len(close)} pairs closer than two halos")

    # soft blockages at both mouths of every pair channel
    soft = [blockage["box"] for blockage in report["blockages"] if blockage["soft"]]
    uncovered = []
    for west_role, east_role, _ in pairs:
        west_box, east_box = roles[west_role]["box"], roles[east_role]["box"]
        for end in (west_box[1], west_box[3]):
            mouth = [west_box[2], end - 1.0, east_box[0], end + 1.0]
            if not any(overlaps(mouth, box) for box in soft):
                uncovered.append(f"{west_role} at y {end:.0f}")
    checker.result("channel mouths blocked", not uncovered, f"uncovered {uncovered}" if uncovered else "eight mouths")


def check_chains(checker, report):
    chains = report["chains"]
    stitched = [chain for chain in chains if chain["stitched"]]
    if not stitched:
        checker.not_checked("scan chains", f"no chain is stitched in this database ({report['cells']['scan_flops']} scan flops)")
        return
    checker.result("scan chain count", len(stitched) == CHAINS and len(chains) == CHAINS, f"{len(stitched)} stitched")
    lengths = {}
    for chain in stitched:
        group = chain["index"] // 2
        checker.result(f"chain {chain['index']} group", chain["groups"] == [group],
                       f"flops of groups {chain['groups']}, expected {group}")
        checker.result(f"chain {chain['index']} end", chain["ends_at_output"] and "stage_1" not in chain["last"],
                       f"last flop {chain['last']}")
        lengths.setdefault(group, []).append(chain["length"])
    for group in range(GROUPS):
        values = lengths.get(group, [])
        checker.result(f"group {group} chains", len(values) == 2 and max(values) - min(values) <= 1, f"lengths {values}")
    total = sum(chain["length"] for chain in stitched)
    checker.result("every scan flop on a chain", total == report["cells"]["scan_flops"],
                   f"{total} on chains, {report['cells']['scan_flops']} scan flops")


def check_config(checker, config):
    top = config.get("MAX_ROUTING_LAYER")
    checker.result("top signal layer", top == TOP_SIGNAL_LAYER, f"MAX_ROUTING_LAYER = {top}")
    bottom = config.get("MIN_ROUTING_LAYER")
    checker.result("bottom signal layer", bottom in ("Metal1", "Metal2"), f"MIN_ROUTING_LAYER = {bottom}")
    target = config.get("HTE_UTILIZATION")
    checker.result("utilization setting", target == f"{UTILIZATION_PCT:.0f}", f"HTE_UTILIZATION = {target}")
    halo = config.get("MACRO_PLACE_HALO", "").split()
    ok = len(halo) == 2 and all(float(value) >= HALO_UM for value in halo)
    checker.result("macro halo setting", ok, f"MACRO_PLACE_HALO = {' '.join(halo)}")


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().split("\n\n")[1], file=sys.stderr)
        return 2
    checker = Checker()
    try:
        report = read_report(argv[1])
        config = read_config(argv[2])
    except InputError as error:
        print(f"FAIL input: {error}")
        print("FLOORPLAN CHECK FAIL")
        return 1
    check_config(checker, config)
    check_die(checker, report)
    check_utilization(checker, report)
    check_pads(checker, report)
    check_macros(checker, report)
    check_chains(checker, report)
    verdict = "FAIL" if checker.failures else "PASS"
    print(f"FLOORPLAN CHECK {verdict}" + (f" ({checker.failures} failed)" if checker.failures else ""))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
