#!/usr/bin/env python3
"""Core utilization of a hte_chip database: standard cells and SRAMs over the core area."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "utilization.tcl"

# Pads, corners, bond pads and fillers of the ring lie outside the core. Spacers are fill
# and decap cells, which take no part in the 52% floorplan target.
LOGIC_CLASSES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL", "CORE_WELLTAP", "CORE_FEEDTHRU",
                 "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT",
                 "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
MACRO_CLASSES = {"BLOCK", "BLOCK_BLACKBOX", "BLOCK_SOFT"}
OTHER_CLASSES = {"CORE_SPACER", "PAD", "PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER", "PAD_SPACER",
                 "PAD_AREAIO", "COVER", "COVER_BUMP", "RING"}

LINES = [
    re.compile(r"core_area_um2 ([\d.]+)"),
    re.compile(r"class (\w+) (\d+) ([\d.]+)"),
    re.compile(r"end"),
]


class ReportError(Exception):
    pass


def read_report(path):
    lines = pathlib.Path(path).read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("core_area_um2 ")), None)
    if start is None:
        errors = [line for line in lines if "ERROR" in line]
        raise ReportError(f"{path.name}: no report" + (f" ({errors[0]})" if errors else ""))
    core = None
    classes = {}
    ended = False
    for line in lines[start:]:
        if ended:
            raise ReportError(f"{path.name}: text after the end of the report: {line!r}")
        if not any(pattern.fullmatch(line.strip()) for pattern in LINES):
            raise ReportError(f"{path.name}: unparsed line {line!r}")
        words = line.split()
        if words[0] == "core_area_um2":
            core = float(words[1])
        elif words[0] == "class":
            if words[1] not in LOGIC_CLASSES | MACRO_CLASSES | OTHER_CLASSES:
                raise ReportError(f"{path.name}: master class {words[1]} is not sorted into cells, macros or others")
            classes[words[1]] = (int(words[2]), float(words[3]))
        else:
            ended = True
    if not ended:
        raise ReportError(f"{path.name}: the report has no end line")
    if not core:
        raise ReportError(f"{path.name}: the core area is zero, so the database has no floorplan")
    return core, classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="database at or after the floorplan")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "utilization"))
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    log = work / "utilization.log"
    try:
        odb = pathlib.Path(args.odb).resolve()
        if not odb.is_file():
            raise ReportError(f"missing database {odb}")
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(SCRIPT)],
                                    env=dict(os.environ, UTILIZATION_ODB=str(odb)),
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        if result.returncode != 0:
            raise ReportError(f"openroad failed (exit {result.returncode}), see {log}")
        core, classes = read_report(log)
    except (ReportError, subprocess.TimeoutExpired) as error:
        print(f"error: {error}")
        print("utilization FAIL")
        return 1

    cells = sum(area for name, (_, area) in classes.items() if name in LOGIC_CLASSES)
    macros = sum(area for name, (_, area) in classes.items() if name in MACRO_CLASSES)
    spacers = classes.get("CORE_SPACER", (0, 0.0))[1]
    print(f"core_area_um2 {core:.1f}")
    print(f"stdcell_area_um2 {cells:.1f}")
    print(f"macro_area_um2 {macros:.1f}")
    print(f"spacer_area_um2 {spacers:.1f}")
    print(f"utilization_pct {100.0 * (cells + macros) / core:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
