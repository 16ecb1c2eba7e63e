#!/usr/bin/env python3
"""Four-state Icarus simulation of a hte_chip netlist: no control output is unknown after reset."""

import argparse
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402
from gate_netlist import KIT, NetlistError  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "xcheck" / "xcheck_tb.sv"
STDCELL_MODELS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
UDP_MODELS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
IO_MODELS = KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
SRAM_CORES = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}
OUTPUTS = ("smp_ready", "out_valid", "out_clk", "tdo", "spi_miso")

# Icarus rejects the kit's specify blocks, and without them the delayed_* nets of the
# timing checks are undriven. Flop and latch outputs get 0.1 ns, because with zero delay
# a flop behind a longer clock branch would take its driver's new value.
MODEL_EDITS = [
    (r"\bspecify\b.*?\bendspecify\b", "", re.S),
    (r"\bwire\s+delayed_[^;]*;", "", 0),
    (r"\bdelayed_(\w+)", r"\1", 0),
    (r"buf \(Q, int_fwire_IQ\);", "buf #(0.1) (Q, int_fwire_IQ);", 0),
    (r"buf \(Q_N, int_fwire_IQN\);", "buf #(0.1) (Q_N, int_fwire_IQN);", 0),
]

RESULT_LINE = re.compile(r"XCHECK (\w+ unknown \d+ first_ns [\d.]+|samples \d+ from_ns \d+ to_ns \d+|"
                         r"beats_in \d+ beats_out \d+|PASS|FAIL)")


def run(command, log, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text().splitlines()[-15:]
        raise NetlistError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))


def runtime_models(work):
    for path in (STDCELL_MODELS, UDP_MODELS, IO_MODELS):
        if not path.is_file():
            raise NetlistError(f"missing kit model {path}")
    text = STDCELL_MODELS.read_text()
    for pattern, replacement, flags in MODEL_EDITS:
        text, count = re.subn(pattern, replacement, text, flags=flags)
        if count == 0:
            raise NetlistError(f"kit model {STDCELL_MODELS.name} no longer matches {pattern!r}")
    models = work / "sg13g2_stdcell_icarus.v"
    models.write_text(text)
    return [models, UDP_MODELS, IO_MODELS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist (.v) or database (.odb)")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "xcheck"))
    parser.add_argument("--cycles", type=int, default=600, help="core clock cycles checked after reset")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        path = pathlib.Path(args.netlist)
        if path.suffix == ".odb":
            if not path.is_file():
                raise NetlistError(f"missing database {path}")
            script = work / "write_netlist.tcl"
            script.write_text(f"read_db {path.resolve()}\nwrite_verilog {work / (path.stem + '.v')}\n")
            run(["openroad", "-exit", "-no_init", "-threads", "2", str(script)], work / "write_netlist.log", 1800)
            path = work / (path.stem + ".v")
        netlist = gate_netlist.Netlist(path)
        for port in OUTPUTS:
            if netlist.ports.get(port) != "output":
                raise NetlistError(f"netlist has no output {port}")

        files = runtime_models(work)
        used = {cell for cell, _ in netlist.instances.values()}
        for kind, core in SRAM_CORES.items():
            macros = sorted(cell for cell in used if cell.startswith(f"RM_IHPSG13_{kind}_"))
            if macros:
                files.append(SRAM_MODELS / core)
                files += [SRAM_MODELS / f"{macro}.v" for macro in macros]
        for model in files:
            if not pathlib.Path(model).is_file():
                raise NetlistError(f"missing kit model {model}")
        stub_file = work / "passive_cells.v"
        gate_netlist.stub_models(netlist, stub_file, files)

        simulation = work / "xcheck.vvp"
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", str(simulation),
             *map(str, files), str(stub_file), str(path), str(TESTBENCH)], work / "build.log", 1800)
        run(["vvp", "-n", str(simulation), f"+cycles={args.cycles}"], work / "run.log", 3600)
    except (NetlistError, subprocess.TimeoutExpired) as error:
        print(f"error: {error}")
        print("xcheck_sim FAIL")
        return 1

    failed = False
    results = {}
    for line in (work / "run.log").read_text().splitlines():
        if not line.startswith("XCHECK"):
            continue
        if not RESULT_LINE.fullmatch(line.strip()):
            print(f"error: unparsed line in run.log: {line}")
            failed = True
            continue
        words = line.split()
        results[words[1]] = words[2:]

    missing = [key for key in (*OUTPUTS, "samples", "beats_in", "PASS" if "PASS" in results else "FAIL")
               if key not in results]
    if missing:
        print("error: the testbench did not report " + ", ".join(missing))
        failed = True
    else:
        print(f"xcheck_window_ns {results['samples'][2]} {results['samples'][4]}")
        for port in OUTPUTS:
            count = int(results[port][1])
            print(f"xcheck_{port}_unknown_samples {count}")
            if count:
                print(f"error: {port} is X or Z from {results[port][3]} ns")
                failed = True
        print(f"xcheck_beats_in {results['beats_in'][0]}")
        print(f"xcheck_beats_out {results['beats_in'][2]}")
        if "FAIL" in results:
            failed = True

    print("xcheck_sim " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
