#!/usr/bin/env python3
"""Scan shift simulation of a hte_chip netlist through all eight chains."""

import argparse
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402
from gate_netlist import BUFFER, INVERTER, KIT, NetlistError  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
CLOCK_GATES = ROOT / "tests" / "scan" / "sg13g2_clock_gates.v"
STDCELL_LIB = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIB = KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
SRAM_CORES = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}

CHAINS = 8
GROUPS = 4
STITCH_LINE = re.compile(r"chain (\d+) group (\d+) length (\d+) first (\S+) last (\S+)")


def source(netlist, net, through=()):
    """Walk back over buffers and inverters; return the driving instance, its pin, the parity and the path."""
    parity = 0
    path = []
    for _ in range(64):
        if net.startswith("1'b"):
            return None, net, parity, path
        driver = netlist.driver(net)
        if driver is None:
            return None, net, parity, path
        instance, pin = driver
        if not instance:
            return "", pin, parity, path
        cell = netlist.cell(instance)
        if BUFFER.fullmatch(cell):
            path.append(instance)
            net = netlist.pin_net(instance, "A")
        elif INVERTER.fullmatch(cell):
            path.append(instance)
            parity ^= 1
            net = netlist.pin_net(instance, "A")
        elif any(re.fullmatch(pattern, instance) for pattern in through):
            path.append(instance)
            net = netlist.pin_net(instance, "A1")
        else:
            return instance, pin, parity, path
    raise NetlistError(f"more than 64 buffers behind net {net}")


def flop_group(netlist, flop):
    clock_muxes = (r"u_core\.u_clkrst\.u_(ingest|egress)_clock_mux(_port|_ready)?\.u_cell",)
    instance, pin, parity, _ = source(netlist, netlist.pin_net(flop, "CLK"), clock_muxes)
    match = re.fullmatch(r"u_core\.u_clkrst\.u_gate_(\d)\.u_cell", instance or "")
    if not match or pin != "GCLK":
        raise NetlistError(f"scan flop {flop} is clocked from {instance or pin}/{pin}, not a group clock gate")
    if parity:
        raise NetlistError(f"scan flop {flop} is clocked on the falling edge of group {match.group(1)}")
    return int(match.group(1))


def trace_chains(netlist):
    scan_cells = {cell for cell, pins in netlist.pins.items() if "SCD" in pins and "SCE" in pins}
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if cell in scan_cells}
    enable_cell = netlist.one(r"u_core\.u_scan_enable\.u_cell")
    chains = []
    on_chain = set()

    for chain in range(CHAINS):
        out_cell = netlist.one(rf"u_core\.u_scan_out_{chain}\.u_cell")
        pad = netlist.one(rf"u_pads\.u_pad_smp_data_{chain}\.u_cell")
        net = netlist.pin_net(out_cell, "A")
        flops = []
        hops = []
        while True:
            instance, pin, parity, _ = source(netlist, net)
            if instance in scan_flops and pin in ("Q", "Q_N"):
                if instance in on_chain:
                    raise NetlistError(f"chain {chain}: {instance} is reached twice")
                on_chain.add(instance)
                hops.append(parity ^ (pin == "Q_N"))
                flops.append(instance)
                net = netlist.pin_net(instance, "SCD")
                continue
            if instance == pad and pin == "p2c":
                hops.append(parity)
                break
            where = f"{instance}/{pin} ({netlist.cell(instance)})" if instance else f"{pin}"
            last = flops[-1] + " SCD" if flops else out_cell
            raise NetlistError(f"chain {chain} broken: {last} is driven by {where}, not a scan flop or pad smp_data[{chain}]")
        if not flops:
            raise NetlistError(f"chain {chain} is empty")

        flops.reverse()
        hops.reverse()
        groups = {flop_group(netlist, flop) for flop in flops}
        if len(groups) != 1:
            raise NetlistError(f"chain {chain} crosses groups {sorted(groups)}")
        for flop in flops:
            _, _, _, path = source(netlist, netlist.pin_net(flop, "SCE"))
            # only the inverters between the pin and the enable cell count
            if enable_cell not in path:
                raise NetlistError(f"chain {chain}: SCE of {flop} is not the scan enable")
            inverted = sum(1 for cell in path[:path.index(enable_cell)] if INVERTER.fullmatch(netlist.cell(cell))) % 2
            if inverted:
                raise NetlistError(f"chain {chain}: SCE of {flop} takes the scan enable inverted")
        chains.append({"flops": flops, "hops": hops[:-1], "out": hops[-1], "group": groups.pop()})

    loose = sorted(scan_flops - on_chain)
    if loose:
        raise NetlistError(f"{len(loose)} scan flops are on no chain, first {loose[0]}")
    for group in range(GROUPS):
        count = sum(1 for chain in chains if chain["group"] == group)
        if count != 2:
            raise NetlistError(f"group {group} has {count} chains, expected 2")
    return chains


def check_stitch_report(path, chains):
    path = pathlib.Path(path)
    if not path.is_file():
        raise NetlistError(f"missing stitch report {path}")
    seen = set()
    for line in path.read_text().splitlines():
        match = STITCH_LINE.fullmatch(line.strip())
        if not match:
            raise NetlistError(f"unparsed line in {path.name}: {line!r}")
        chain, group, length, first, last = match.groups()
        # odb escapes brackets in instance names, the written netlist does not
        first, last = (re.sub(r"\\([\[\]])", r"\1", name) for name in (first, last))
        traced = chains[int(chain)]
        found = (traced["group"], len(traced["flops"]), traced["flops"][0], traced["flops"][-1])
        if (int(group), int(length), first, last) != found:
            raise NetlistError(f"chain {chain}: report gives group {group} length {length} {first}..{last}, "
                               f"netlist gives group {found[0]} length {found[1]} {found[2]}..{found[3]}")
        seen.add(int(chain))
    if seen != set(range(CHAINS)):
        raise NetlistError(f"stitch report lists chains {sorted(seen)}")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def write_chain_include(path, chains):
    longest = max(len(chain["flops"]) for chain in chains)
    lines = [
        f"localparam int MAX_LENGTH = {longest};",
        "localparam int CHAIN_LENGTH [8] = '{" + ", ".join(str(len(c["flops"])) for c in chains) + "};",
        "localparam int CHAIN_GROUP [8] = '{" + ", ".join(str(c["group"]) for c in chains) + "};",
        "localparam bit [7:0] OUT_INVERT = 8'b" + "".join(str(chains[c]["out"]) for c in reversed(range(CHAINS))) + ";",
    ]
    masks = []
    for chain in chains:
        bits = "".join(str(bit) for bit in reversed(chain["hops"]))
        masks.append(f"{longest}'b{bits.rjust(longest, '0')}")
    lines.append("localparam bit [MAX_LENGTH-1:0] HOP_INVERT [8] = '{" + ", ".join(masks) + "};")
    lines.append("logic [MAX_LENGTH-1:0] chain_q [8];")
    for index, chain in enumerate(chains):
        for position in range(len(chain["flops"]), longest):
            lines.append(f"assign chain_q[{index}][{position}] = 1'b0;")
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"assign chain_q[{index}][{position}] = dut.{verilog_name(flop)}.Q;")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def run(command, log, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text().splitlines()[-15:]
        raise NetlistError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))


def netlist_from_odb(odb, work):
    odb = pathlib.Path(odb)
    if not odb.is_file():
        raise NetlistError(f"missing database {odb}")
    netlist = work / (odb.stem + ".v")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_init", "-threads", "2", str(script)], work / "write_netlist.log", 1800)
    return netlist


def cell_models(work, netlist):
    models = work / "sg13g2_liberty_cells.v"
    for library in (STDCELL_LIB, IO_LIB):
        if not library.is_file():
            raise NetlistError(f"missing Liberty file {library}")
    # The clock gates have no function in Liberty, so models of our own replace them.
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {STDCELL_LIB}; "
         f"read_liberty -ignore_miss_func {IO_LIB}; "
         "delete sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdfbbp_1; "
         f"write_verilog -noattr {models}"], work / "cell_models.log", 600)
    files = [models, CLOCK_GATES]
    used = {cell for cell, _ in netlist.instances.values()}
    for kind, core in SRAM_CORES.items():
        macros = sorted(cell for cell in used if cell.startswith(f"RM_IHPSG13_{kind}_"))
        if macros:
            files.append(SRAM_MODELS / core)
            files += [SRAM_MODELS / f"{macro}.v" for macro in macros]

    for path in files:
        if not pathlib.Path(path).is_file():
            raise NetlistError(f"missing model {path}")
    stub_file = work / "passive_cells.v"
    gate_netlist.stub_models(netlist, stub_file, files)
    files.append(stub_file)
    return files


RESULT_LINE = re.compile(r"SCAN (chain \d+ group \d+ length \d+ checked \d+ errors \d+|"
                         r"load_errors \d+|capture_changed \d+|shifts \d+ pad_cycles \d+ lead_in_ns \d+ end_ns \d+|"
                         r"checked \d+ errors \d+|PASS|FAIL)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist (.v) or database (.odb) after scan stitching")
    parser.add_argument("--stitch-report", help="scan_chains.rpt of the flow, checked against the netlist")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan"))
    parser.add_argument("--activity", help="SAIF written over the shift run (default WORK/shift_activity.saif)")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    activity = pathlib.Path(args.activity or work / "shift_activity.saif").resolve()
    if activity.exists():
        activity.unlink()

    try:
        path = pathlib.Path(args.netlist)
        if path.suffix == ".odb":
            path = netlist_from_odb(path, work)
        netlist = gate_netlist.Netlist(path)
        chains = trace_chains(netlist)
        if args.stitch_report:
            check_stitch_report(args.stitch_report, chains)
        for index, chain in enumerate(chains):
            inverting = sum(chain["hops"]) + chain["out"]
            print(f"scan_chain_{index} group {chain['group']} length {len(chain['flops'])} inverting_hops {inverting}")

        write_chain_include(work / "scan_chains.svh", chains)
        models = cell_models(work, netlist)
        objects = work / "obj"
        run(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-O1", "-j", str(args.threads),
             "--top-module", "scan_shift_tb", "-Mdir", str(objects), "-o", "scan_shift",
             f"-I{work}", *map(str, models), str(path), str(TESTBENCH)],
            work / "build.log", 3600)
        run([str(objects / "scan_shift"), f"+activity={activity}"], work / "run.log", 3600)
    except (NetlistError, subprocess.TimeoutExpired) as error:
        print(f"error: {error}")
        print("scan_shift_sim FAIL")
        return 1

    results = {}
    failed = False
    for line in (work / "run.log").read_text().splitlines():
        if line.startswith("%Error") or "$error" in line or "Assertion failed" in line:
            print(f"error: {line}")
            failed = True
        if not line.startswith("SCAN"):
            continue
        if not RESULT_LINE.fullmatch(line.strip()):
            print(f"error: unparsed line in run.log: {line}")
            failed = True
            continue
        words = line.split()
        if words[1] == "chain":
            if int(words[10]):
                print(f"error: chain {words[2]} has {words[10]} mismatches")
        else:
            results[words[1]] = words[2:]

    if "PASS" not in results and "FAIL" not in results:
        print("error: the testbench gave no verdict")
        failed = True
    required = ("load_errors", "capture_changed", "checked", "shifts")
    if any(key not in results for key in required):
        print("error: the testbench did not report " + ", ".join(key for key in required if key not in results))
        failed = True
    else:
        checked, errors = int(results["checked"][0]), int(results["checked"][2])
        load_errors, changed = int(results["load_errors"][0]), int(results["capture_changed"][0])
        lead_in, end = int(results["shifts"][4]), int(results["shifts"][6])
        flops = sum(len(chain["flops"]) for chain in chains)
        print(f"scan_flops {flops}")
        print(f"scan_chain_length_min {min(len(chain['flops']) for chain in chains)}")
        print(f"scan_chain_length_max {max(len(chain['flops']) for chain in chains)}")
        print(f"scan_shift_bits_checked {checked}")
        print(f"scan_shift_errors {errors}")
        print(f"scan_load_errors {load_errors}")
        print(f"scan_capture_bits_changed {changed}")
        if errors or load_errors or "FAIL" in results:
            failed = True
        if changed == 0:
            print("error: the capture cycle changed no flop")
            failed = True
        if not activity.is_file() or activity.stat().st_size == 0:
            print(f"error: no activity file {activity}")
            failed = True
        else:
            print(f"scan_activity_file {activity}")
            print(f"scan_activity_lead_in_pct {100.0 * lead_in / end:.2f}")

    print("scan_shift_sim " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
