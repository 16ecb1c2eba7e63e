#!/usr/bin/env python3
"""Clock insertion delay, skew and hold-buffer share of a hte_chip database after the clock tree."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_report.tcl"
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# The kit's SRAM fast view is characterised at -55 C and stands in for -40 C.
CORNERS = {
    "slow": [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
             KIT / "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
             *[KIT / f"sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib" for macro in MACROS]],
    "fast": [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
             KIT / "sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib",
             *[KIT / f"sg13g2_sram/lib/{macro}_fast_1p32V_m55C.lib" for macro in MACROS]],
}

INSERTION_LIMIT_NS = 3.5
SKEW_LIMIT_NS = 0.6
HOLD_LIMIT_PCT = 10.0

LINES = [
    re.compile(r"corner (\w+)"),
    re.compile(r"parasitics (spef|placement)"),
    re.compile(r"period ([\d.]+)"),
    re.compile(r"sink (\w+) (register|macro) (\d+) (-?[\d.]+(?:e-?\d+)?) (\S+)"),
    re.compile(r"(sinks|tree_cells|hold_cells) (\d+)"),
    re.compile(r"(hold_area_um2|cell_area_um2) ([\d.]+)"),
    re.compile(r"end"),
]


class ReportError(Exception):
    pass


def read_report(path):
    """Parse the Tcl report; every line after the tool banner must be known."""
    lines = pathlib.Path(path).read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("corner ")), None)
    if start is None:
        errors = [line for line in lines if "ERROR" in line or line.startswith("error")]
        raise ReportError(f"{path.name}: no report" + (f" ({errors[0]})" if errors else ""))
    report = {"sinks": [], "counts": {}}
    ended = False
    for line in lines[start:]:
        if ended:
            raise ReportError(f"{path.name}: text after the end of the report: {line!r}")
        for pattern in LINES:
            match = pattern.fullmatch(line.strip())
            if match:
                break
        else:
            raise ReportError(f"{path.name}: unparsed line {line!r}")
        words = line.split()
        if words[0] == "sink":
            report["sinks"].append((words[1], words[2], int(words[3]), float(words[4]), words[5]))
        elif words[0] == "end":
            ended = True
        else:
            report["counts"][words[0]] = words[1]
    if not ended:
        raise ReportError(f"{path.name}: the report has no end line")
    for key in ("corner", "parasitics", "sinks", "tree_cells", "hold_cells", "hold_area_um2", "cell_area_um2"):
        if key not in report["counts"]:
            raise ReportError(f"{path.name}: the report has no {key} line")
    if int(report["counts"]["sinks"]) != len(report["sinks"]):
        raise ReportError(f"{path.name}: {len(report['sinks'])} sink lines for {report['counts']['sinks']} sinks")
    return report


def spread(values):
    return max(values), min(values), max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="database after the clock tree (4_1_cts.odb or later)")
    parser.add_argument("--sdc", default=str(ROOT / "flow" / "hte_chip_func.sdc"))
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--spef-slow", help="extracted parasitics at the slow corner (else estimated from placement)")
    parser.add_argument("--spef-fast", help="extracted parasitics at the fast corner")
    parser.add_argument("--groups", default="ungated,group0,group1,group2,group3",
                        help="sink groups that must be present")
    parser.add_argument("--macros", type=int, default=10, help="SRAMs whose clock pins must be sinks")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "clock"))
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failed = False
    reports = {}
    try:
        odb = pathlib.Path(args.odb).resolve()
        inputs = [odb, pathlib.Path(args.sdc), SCRIPT, FLOW_HOME / "platforms/ihp-sg13g2/setRC.tcl"]
        inputs += [path for libraries in CORNERS.values() for path in libraries]
        inputs += [pathlib.Path(path) for path in (args.spef_slow, args.spef_fast) if path]
        for path in inputs:
            if not path.is_file():
                raise ReportError(f"missing input {path}")

        jobs = {}
        for corner, libraries in CORNERS.items():
            environment = dict(os.environ, CLOCK_ODB=str(odb), CLOCK_SDC=str(pathlib.Path(args.sdc).resolve()),
                               CLOCK_NAME=args.clock, CLOCK_CORNER=corner,
                               CLOCK_LIBS=" ".join(map(str, libraries)),
                               CLOCK_RC=str(FLOW_HOME / "platforms/ihp-sg13g2/setRC.tcl"),
                               CLOCK_SPEF=str(pathlib.Path(getattr(args, f"spef_{corner}") or "").resolve())
                               if getattr(args, f"spef_{corner}") else "")
            log = open(work / f"clock_{corner}.log", "w")
            jobs[corner] = (subprocess.Popen(["openroad", "-no_init", "-exit", "-threads", "1", str(SCRIPT)],
                                             cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT), log)
        for corner, (process, log) in jobs.items():
            code = process.wait(timeout=3600)
            log.close()
            if code != 0:
                tail = (work / f"clock_{corner}.log").read_text().splitlines()[-10:]
                raise ReportError(f"openroad failed at the {corner} corner (exit {code}):\n" + "\n".join(tail))
            reports[corner] = read_report(work / f"clock_{corner}.log")
    except (ReportError, subprocess.TimeoutExpired) as error:
        print(f"error: {error}")
        print("clock_report FAIL")
        return 1

    for corner, report in reports.items():
        sinks = report["sinks"]
        counts = report["counts"]
        if not sinks:
            print(f"error: no sinks of {args.clock} at the {corner} corner")
            failed = True
            continue
        if corner == "slow" and int(counts["tree_cells"]) == 0:
            print("error: the database has no clock tree cells (clkbuf_*), so it is from before the tree")
            failed = True
        shared = [sink[4] for sink in sinks if sink[2] != 1]
        if shared:
            print(f"error: {len(shared)} sinks of {args.clock} also take another clock, first {shared[0]}")
            failed = True
        unknown = [sink[4] for sink in sinks if sink[0] == "other"]
        if unknown:
            print(f"error: {len(unknown)} sinks are clocked from neither the pad nor a group gate, first {unknown[0]}")
            failed = True
        groups = sorted({sink[0] for sink in sinks})
        for group in args.groups.split(","):
            if group and group not in groups:
                print(f"error: no sink in {group} at the {corner} corner")
                failed = True
        macros = {sink[4].split("/")[0] for sink in sinks if sink[1] == "macro"}
        if len(macros) != args.macros:
            print(f"error: {len(macros)} SRAMs among the sinks, expected {args.macros}")
            failed = True

        latest, earliest, skew = spread([sink[3] for sink in sinks])
        print(f"clock_parasitics_{corner} {counts['parasitics']}")
        print(f"clock_sinks_{corner} {len(sinks)}")
        print(f"clock_insertion_max_ns_{corner} {latest:.3f}")
        print(f"clock_insertion_min_ns_{corner} {earliest:.3f}")
        print(f"clock_skew_ns_{corner} {skew:.3f}")
        for group in groups:
            latest_group, earliest_group, skew_group = spread([sink[3] for sink in sinks if sink[0] == group])
            count = sum(1 for sink in sinks if sink[0] == group)
            print(f"clock_{group}_{corner} sinks {count} insertion_max_ns {latest_group:.3f} "
                  f"insertion_min_ns {earliest_group:.3f} skew_ns {skew_group:.3f}")
        if macros:
            latest_macro, earliest_macro, _ = spread([sink[3] for sink in sinks if sink[1] == "macro"])
            print(f"clock_sram_{corner} insertion_max_ns {latest_macro:.3f} insertion_min_ns {earliest_macro:.3f}")
        if latest > INSERTION_LIMIT_NS:
            print(f"error: insertion delay {latest:.3f} ns at the {corner} corner is above {INSERTION_LIMIT_NS} ns")
            failed = True
        if skew > SKEW_LIMIT_NS:
            print(f"error: skew {skew:.3f} ns at the {corner} corner is above {SKEW_LIMIT_NS} ns")
            failed = True

    counts = reports["slow"]["counts"]
    cell_area = float(counts["cell_area_um2"])
    hold_area = float(counts["hold_area_um2"])
    share = 100.0 * hold_area / cell_area if cell_area else float("inf")
    print(f"hold_buffers {counts['hold_cells']}")
    print(f"hold_buffer_area_um2 {hold_area:.1f}")
    print(f"cell_area_um2 {cell_area:.1f}")
    print(f"hold_buffer_area_pct {share:.2f}")
    if share >= HOLD_LIMIT_PCT:
        print(f"error: hold buffers take {share:.2f}% of the cell area, the limit is under {HOLD_LIMIT_PCT}%")
        failed = True

    print("clock_report " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
