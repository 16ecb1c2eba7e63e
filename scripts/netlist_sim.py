#!/usr/bin/env python3
"""Scan, memory BIST and TAP simulations of the final hte_chip netlist, back-annotated with SDF."""

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402
import scan_shift_sim  # noqa: E402
from gate_netlist import KIT, NetlistError  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCHES = {name: ROOT / "tests" / "netlist" / f"{name}_tb.sv" for name in ("scan", "mbist", "tap")}
TAP_DRIVER = ROOT / "tb" / "hte_tb_tap.sv"
SDC = ROOT / "flow" / "hte_chip_func.sdc"
SDF_SCRIPT = ROOT / "scripts" / "write_sdf.tcl"

# corner: standard cells and SPEF, I/O cells, SRAMs, and the SDF value a slow or fast run takes
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C", max),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C", min),
}

STDCELL_MODELS = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v", KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]
IO_MODEL = KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
SRAM_CORES = {"1P": ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "i_SRAM_1P_behavioral_bm_bist", "memory", ["dr_r"]),
              "2P": ("RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "i_SRAM_2P_behavioral_bm_bist", "mem_arr",
                     ["dr_a_r", "dr_b_r"])}

# SRAMs in the order of the MBIST fail bits
SRAM_ORDER = [
    r"u_core\.u_sbuf\.g_sram\[0\]\..*u_macro",
    r"u_core\.u_sbuf\.g_sram\[1\]\..*u_macro",
    r"u_core\.u_sbuf\.g_sram\[2\]\..*u_macro",
    r"u_core\.u_sbuf\.g_sram\[3\]\..*u_macro",
    r"u_core\.u_stream\.g_magsgn\[0\]\..*u_macro",
    r"u_core\.u_stream\.g_magsgn\[1\]\..*u_macro",
    r"u_core\.u_stream\.g_melvlc\[0\]\..*u_macro",
    r"u_core\.u_stream\.g_melvlc\[1\]\..*u_macro",
    r"u_core\.u_lane\[0\]\.u_row_store\..*u_macro",
]

PAD = re.compile(r"sg13g2_IOPad\w+")
PART_SIZE = 256


def run(command, log, timeout, env=None, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env, cwd=cwd)
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text().splitlines()[-15:]
        raise NetlistError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))


def macros_used(netlist):
    return sorted({cell for cell, _ in netlist.instances.values() if cell.startswith("RM_IHPSG13_")})


# SDF from OpenSTA

def write_sdf(netlist_path, netlist, corner, spef_dir, out):
    cells, pads, srams, _ = CORNERS[corner]
    libraries = [KIT / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{cells}.lib",
                 KIT / "sg13g2_io" / "lib" / f"sg13g2_io_{pads}.lib"]
    libraries += [KIT / "sg13g2_sram" / "lib" / f"{macro}_{srams}.lib" for macro in macros_used(netlist)]
    for library in libraries:
        if not library.is_file():
            raise NetlistError(f"missing Liberty file {library}")

    spef = pathlib.Path(spef_dir) / f"{cells}.spef" if spef_dir else None
    if spef is not None and spef.is_file():
        note = f"SDF from {spef}"
    else:
        note = f"SDF without parasitics (no {spef})" if spef else "SDF without parasitics"
        spef = None

    env = dict(os.environ, SDF_LIBS=" ".join(map(str, libraries)), SDF_NETLIST=str(netlist_path),
               SDF_SDC=str(SDC), SDF_SPEF=str(spef or ""), SDF_OUT=str(out))
    run(["sta", "-no_splash", "-threads", "1", "-exit", str(SDF_SCRIPT)], out.with_suffix(".log"), 3600, env, ROOT)
    if not out.is_file() or out.stat().st_size == 0:
        raise NetlistError(f"OpenSTA wrote no SDF, see {out.with_suffix('.log')}")
    return note


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    match = re.fullmatch(r"((?:[^/\\]|\\.)+)/((?:[^/\\]|\\.)+)", text)
    if not match:
        return "", unescape(text)
    return unescape(match.group(1)), unescape(match.group(2))


VALUE = re.compile(r"\(([^()]*)\)")


def sdf_values(text, pick):
    values = []
    for item in VALUE.findall(text):
        numbers = [float(number) for number in item.split(":") if number.strip()]
        values.append(pick(numbers) if numbers else None)
    return values


def merge(old, new, pick):
    if old is None:
        return list(new)
    merged = []
    for first, second in zip(old, new):
        present = [value for value in (first, second) if value is not None]
        merged.append(pick(present) if present else None)
    return merged


def read_sdf(path, pick):
    """Cell path delays per instance, and per load pin its interconnect delay and hold times."""
    cells = {}
    wires = {}
    holds = {}
    celltype = instance = None
    interconnect = re.compile(r"\(INTERCONNECT (\S+) (\S+) (.*)")
    iopath = re.compile(r"\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+) (.*)")
    hold = re.compile(r"\(HOLD \((posedge|negedge) ([^()\s]+)\) \((?:posedge|negedge) [^()\s]+\) (.*)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(CELLTYPE"):
                celltype = text.split('"')[1]
            elif text.startswith("(INSTANCE"):
                instance = unescape(text[len("(INSTANCE"):].rstrip(")").strip())
                cells.setdefault(instance, (celltype, {}))
            elif text.startswith("(INTERCONNECT"):
                source, load, values = interconnect.match(text).groups()
                wires[split_pin(load)] = (split_pin(source), sdf_values(values, pick))
            elif text.startswith("(IOPATH"):
                source, load, values = iopath.match(text).groups()
                # Icarus ignores COND and matches a vector port by its name only, so conditional
                # arcs and the bits of a bus fold into one arc at the corner's extreme.
                key = (source, re.sub(r"\[\d+\]$", "", load))
                paths = cells[instance][1]
                paths[key] = merge(paths.get(key), sdf_values(values, pick), pick)
            elif text.startswith("(HOLD ("):
                match = hold.match(text)
                if match:
                    edge, pin, values = match.groups()
                    known = [value for value in sdf_values(values, max) if value is not None]
                    if known:
                        edges = holds.setdefault((instance, pin), {})
                        edges[edge] = max(known + [edges.get(edge, known[0])])

    # The SRAM wrappers drive the BIST clock from the functional clock net, and the macros'
    # Liberty has no arc from it, so the read arc of the BIST clock takes the functional one.
    for celltype, paths in cells.values():
        if celltype.startswith("RM_IHPSG13_"):
            for port in "AB":
                if (f"{port}_CLK", f"{port}_DOUT") in paths:
                    paths.setdefault((f"{port}_BIST_CLK", f"{port}_DOUT"), paths[(f"{port}_CLK", f"{port}_DOUT")])
    return cells, wires, holds


# simulation netlist

def identifier(name):
    return re.sub(r"\W", "_", name)


def pin_delay(wire, hold):
    """Rise and fall delay in front of a load pin: its interconnect, and a negative hold time.

    Icarus evaluates no timing checks and samples a flop's data at its clock pin, while the kit's
    flops have negative hold times. Delaying each data pin by its negative hold moves the model's
    sample to the end of the cell's hold window, so a hop that breaks hold in the cell breaks in
    the model and no other does. Setup is then held only to the end of that window.
    """
    values = wire[1] if wire else [0.0, 0.0]
    known = [value for value in values if value is not None]
    rise = values[0] if values[0] is not None else max(known)
    fall = values[1] if len(values) > 1 and values[1] is not None else rise
    hold = hold or {}
    rise += max(0.0, -hold.get("posedge", 0.0))
    fall += max(0.0, -hold.get("negedge", 0.0))
    return rise, fall


class SimNetlist:
    """The flat netlist regrouped into parts of a few hundred cells, with wire delays on load pins.

    Icarus looks up every SDF instance and interconnect port by a linear scan of its scope, which
    takes hours on 70,000 cells in one module, and it annotates no interconnect between modules.
    The cells are therefore split into parts, and each load pin's interconnect delay is written as
    a delayed assignment in front of the pin.
    """

    def __init__(self, netlist, wires, holds):
        self.netlist = netlist
        self.wires = wires
        self.holds = holds
        self.names = {}
        taken = {}
        for instance in netlist.instances:
            name = identifier(instance)
            if name in taken:
                raise NetlistError(f"instances {taken[name]} and {instance} have the same name {name}")
            taken[name] = instance
            self.names[instance] = name
        top = sorted(name for name, (cell, _) in netlist.instances.items() if PAD.fullmatch(cell))
        core = sorted(name for name in netlist.instances if name not in set(top))
        self.parts = [core[start:start + PART_SIZE] for start in range(0, len(core), PART_SIZE)]
        self.top = top
        self.home = {instance: index for index, members in enumerate(self.parts) for instance in members}
        self.where = {instance: (f"p{self.home[instance]:03d}.{self.names[instance]}" if instance in self.home
                                 else self.names[instance]) for instance in netlist.instances}

        self.port_bits = {}
        for port, direction in netlist.ports.items():
            for bit in netlist._port_bits(port):
                self.port_bits[netlist.net(bit)] = (bit, direction)
        self.driver_home = {}
        self.load_homes = collections.defaultdict(set)
        for net, (bit, direction) in self.port_bits.items():
            if direction == "input":
                self.driver_home[net] = None
            else:
                self.load_homes[net].add(None)
        for instance, (cell, connections) in netlist.instances.items():
            home = self.home.get(instance)
            for pin, bit in connections.items():
                net = netlist.net(bit)
                if net.startswith("1'b"):
                    continue
                if netlist.pins[cell][pin] == "output":
                    self.driver_home[net] = home
                else:
                    self.load_homes[net].add(home)

        self.net_names = {}
        taken = {}
        for net in set(self.driver_home) | set(self.load_homes):
            name = "n_" + identifier(net)
            while name in taken:
                name += "_"
            taken[name] = net
            self.net_names[net] = name

    def top_expression(self, net):
        if net in self.port_bits:
            return self.port_bits[net][0]
        return self.net_names[net]

    def pin_connections(self, instance, local, delayed):
        cell, connections = self.netlist.instances[instance]
        scalars = []
        buses = collections.defaultdict(dict)
        for pin, bit in connections.items():
            net = self.netlist.net(bit)
            expression = net if net.startswith("1'b") else delayed.get((instance, pin)) or local(net)
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                buses[match.group(1)][int(match.group(2))] = expression
            else:
                scalars.append(f".{pin}({expression})")
        for base, bits in sorted(buses.items()):
            width = 1 + max(int(re.fullmatch(r"\w+\[(\d+)\]", pin).group(1))
                            for pin in self.netlist.pins[cell] if pin.startswith(base + "["))
            parts = [bits.get(index, "1'bz") for index in reversed(range(width))]
            scalars.append(f".{base}({{{', '.join(parts)}}})")
        return f"  {cell} {self.names[instance]} ({', '.join(sorted(scalars))});"

    def delays_for(self, members, local, lines):
        delayed = {}
        for instance in members:
            _, connections = self.netlist.instances[instance]
            for pin, bit in connections.items():
                net = self.netlist.net(bit)
                if net.startswith("1'b"):
                    continue
                rise, fall = pin_delay(self.wires.get((instance, pin)), self.holds.get((instance, pin)))
                if max(rise, fall) < 0.0005:
                    continue
                name = f"d{len(delayed)}"
                lines.append(f"  wire {name};")
                lines.append(f"  assign #({rise:.4f}, {fall:.4f}) {name} = {local(net)};")
                delayed[(instance, pin)] = name
        return delayed

    def write(self, path):
        lines = ["`timescale 1ns/1ps", ""]
        crossing = set()
        for index, members in enumerate(self.parts):
            nets = set()
            for instance in members:
                for bit in self.netlist.instances[instance][1].values():
                    net = self.netlist.net(bit)
                    if not net.startswith("1'b"):
                        nets.add(net)
            inputs, outputs, internal = [], [], []
            for net in sorted(nets):
                if net in self.driver_home and self.driver_home[net] == index:
                    (outputs if self.load_homes[net] - {index} else internal).append(net)
                else:
                    inputs.append(net)
            crossing.update(inputs)
            crossing.update(outputs)
            names = [self.net_names[net] for net in inputs + outputs]
            lines.append(f"module hte_chip_part_{index:03d} ({', '.join(names)});")
            lines += [f"  input {self.net_names[net]};" for net in inputs]
            lines += [f"  output {self.net_names[net]};" for net in outputs]
            lines += [f"  wire {self.net_names[net]};" for net in internal]
            delayed = self.delays_for(members, lambda net: self.net_names[net], lines)
            lines += [self.pin_connections(instance, lambda net: self.net_names[net], delayed) for instance in members]
            lines.append("endmodule")
            lines.append("")
            self.parts[index] = (members, inputs + outputs)

        ports = list(self.netlist.ports)
        lines.append(f"module hte_chip ({', '.join(ports)});")
        for port, direction in self.netlist.ports.items():
            width = self.netlist.widths.get(port)
            span = f" [{width[0]}:{width[1]}]" if width else ""
            lines.append(f"  {direction}{span} {port};")
        top_nets = set(crossing)
        for instance in self.top:
            for bit in self.netlist.instances[instance][1].values():
                net = self.netlist.net(bit)
                if not net.startswith("1'b"):
                    top_nets.add(net)
        lines += [f"  wire {self.net_names[net]};" for net in sorted(top_nets) if net not in self.port_bits]
        delayed = self.delays_for(self.top, self.top_expression, lines)
        lines += [self.pin_connections(instance, self.top_expression, delayed) for instance in self.top]
        for index, (members, nets) in enumerate(self.parts):
            connections = ", ".join(f".{self.net_names[net]}({self.top_expression(net)})" for net in nets)
            lines.append(f"  hte_chip_part_{index:03d} p{index:03d} ({connections});")
        lines.append("endmodule")
        pathlib.Path(path).write_text("\n".join(lines) + "\n")

    def write_sdf(self, cells, path):
        lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', ' (DESIGN "hte_chip")', " (DIVIDER /)", " (TIMESCALE 1ns)"]
        for instance, (celltype, paths) in sorted(cells.items()):
            if not instance or not paths:
                continue
            if instance not in self.where:
                raise NetlistError(f"the SDF names instance {instance}, which the netlist does not have")
            lines.append(f' (CELL (CELLTYPE "{celltype}") (INSTANCE {self.where[instance].replace(".", "/")})')
            lines.append("  (DELAY (ABSOLUTE")
            for (source, load), values in sorted(paths.items()):
                text = " ".join("()" if value is None else f"({value:.4f})" for value in values)
                lines.append(f"   (IOPATH {source} {load} {text})")
            lines.append(" )))")
        lines.append(")")
        pathlib.Path(path).write_text("\n".join(lines) + "\n")


# bench includes

def sram_macros(netlist):
    macros = sorted(name for name, (cell, _) in netlist.instances.items() if cell.startswith("RM_IHPSG13_"))
    ordered = []
    for pattern in SRAM_ORDER:
        found = [name for name in macros if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise NetlistError(f"expected one SRAM macro matching {pattern}, found {len(found)}")
        ordered.append(found[0])
    if len(ordered) != len(macros):
        raise NetlistError(f"{len(macros)} SRAM macros in the netlist, {len(ordered)} in the fail bit order")
    return ordered


def sram_words(cell):
    return int(re.search(r"_(\d+)x\d+_", cell).group(1))


def preset_task(sim, macros):
    lines = ["task preset_srams;", "  integer word;", "  begin"]
    for macro in macros:
        cell = sim.netlist.cell(macro)
        _, core, memory, outputs = SRAM_CORES[cell.split("_")[2]]
        path = f"dut.{sim.where[macro]}.{core}"
        lines.append(f"    for (word = 0; word < {sram_words(cell)}; word = word + 1)")
        lines.append(f"      {path}.{memory}[word] = 0;")
        lines += [f"    {path}.{output} = 0;" for output in outputs]
    lines += ["  end", "endtask"]
    return lines


def chain_lines(sim, chains, with_d):
    longest = max(len(chain["flops"]) for chain in chains)
    lines = [f"localparam integer MAX_LENGTH = {longest};"]
    for index, chain in enumerate(chains):
        lines.append(f"wire [MAX_LENGTH-1:0] chain_q_{index};")
        if with_d:
            lines.append(f"wire [MAX_LENGTH-1:0] chain_d_{index};")
        for position in range(len(chain["flops"]), longest):
            lines.append(f"assign chain_q_{index}[{position}] = 1'b0;")
            if with_d:
                lines.append(f"assign chain_d_{index}[{position}] = 1'b0;")
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"assign chain_q_{index}[{position}] = dut.{sim.where[flop]}.Q;")
            if with_d:
                lines.append(f"assign chain_d_{index}[{position}] = dut.{sim.where[flop]}.D;")

    def table(name, width, values):
        lines.append(f"function [{width - 1}:0] {name}(input integer chain);")
        lines.append("  case (chain)")
        lines.extend(f"    {index}: {name} = {value};" for index, value in enumerate(values))
        lines.append(f"    default: {name} = 0;")
        lines.append("  endcase")
        lines.append("endfunction")

    table("chain_length", 32, [len(chain["flops"]) for chain in chains])
    table("chain_group", 32, [chain["group"] for chain in chains])
    table("out_invert", 1, [chain["out"] for chain in chains])
    masks = ["{}'b{}".format(longest, "".join(str(bit) for bit in reversed(chain["hops"])).rjust(longest, "0") or "0")
             for chain in chains]
    table("hop_invert", longest, masks)
    table("chain_q", longest, [f"chain_q_{index}" for index in range(len(chains))])
    if with_d:
        table("chain_d", longest, [f"chain_d_{index}" for index in range(len(chains))])
    return lines


def write_include(bench, sim, chains, macros, fault, path):
    lines = []
    if bench == "scan":
        lines += chain_lines(sim, chains, True)
        lines += preset_task(sim, macros)
    elif bench == "mbist":
        macro = macros[fault[0]]
        cell = sim.netlist.cell(macro)
        _, core, memory, _ = SRAM_CORES[cell.split("_")[2]]
        lines.append(f"`define FAULT_MEMORY dut.{sim.where[macro]}.{core}.{memory}")
        lines.append(f"`define FAULT_CLOCK dut.{sim.where[macro]}.A_CLK")
        lines.append(f"localparam integer SRAMS = {len(macros)};")
        lines.append(f"localparam integer FAULT_SRAM = {fault[0]};")
        lines.append(f"localparam integer FAULT_ADDRESS = {fault[1]};")
        lines.append(f"localparam integer FAULT_BIT = {fault[2]};")
        lines.append(f"localparam integer RUN_CYCLES = {sum(10 * sram_words(sim.netlist.cell(m)) for m in macros)};")
    else:
        lines += chain_lines(sim, chains, False)
        test_mode = sim.netlist.one(r"u_core\.u_test_mode\.u_cell")
        tdo_pad = sim.netlist.one(r"u_pads\.u_pad_tdo\.u_cell")
        lines.append(f"`define TEST_MODE dut.{sim.where[test_mode]}.X")
        lines.append(f"`define TDO_PAD_INPUT dut.{sim.where[tdo_pad]}.c2p")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# build, run and verdict

RESULT = re.compile(r"RESULT (\w+) (\S+)")

# Scan inputs change at the end of their window after their group's edge, which leaves the
# chains' own hops to show, and at its start, which tries the hold of the scan inputs.
RUNS = {
    "scan": [("inputs_late", ["+input_delay=4.0"]), ("inputs_early", ["+input_delay=0.0"])],
    "mbist": [("clean", []), ("fault", ["+fault"])],
    "tap": [("run", [])],
}


def prepare(args, work):
    """Netlist, chains, SDF and the simulation netlist, rebuilt only when an input changed."""
    path = pathlib.Path(args.netlist).resolve()
    if path.suffix == ".odb":
        path = scan_shift_sim.netlist_from_odb(path, work)
    netlist = gate_netlist.Netlist(path)
    chains = scan_shift_sim.trace_chains(netlist)
    macros = sram_macros(netlist)

    corner_work = work / (args.corner or "zero_delay")
    corner_work.mkdir(parents=True, exist_ok=True)
    stamp = corner_work / "inputs.txt"
    spef = pathlib.Path(args.spef_dir).resolve() if args.spef_dir else None
    inputs = [path, SDF_SCRIPT, pathlib.Path(__file__)]
    if spef and args.corner:
        inputs.append(spef / f"{CORNERS[args.corner][0]}.spef")
    fingerprint = "\n".join(f"{item} {item.stat().st_mtime_ns if item.exists() else 'missing'}" for item in inputs)
    sim_netlist = corner_work / "hte_chip_sim.v"
    cell_sdf = corner_work / "hte_chip_cells.sdf"
    note_file = corner_work / "annotation.txt"

    if args.corner:
        if not (stamp.is_file() and stamp.read_text() == fingerprint and sim_netlist.is_file() and cell_sdf.is_file()):
            sdf = corner_work / "hte_chip.sdf"
            note = write_sdf(path, netlist, args.corner, spef, sdf)
            cells, wires, holds = read_sdf(sdf, CORNERS[args.corner][3])
            sim = SimNetlist(netlist, wires, holds)
            sim.write(sim_netlist)
            sim.write_sdf(cells, cell_sdf)
            windows = sum(1 for edges in holds.values() if min(edges.values()) < 0.0)
            note_file.write_text(f"{args.corner} corner, {note}, {len(cells)} cells, {len(wires)} interconnects, "
                                 f"{windows} data pins with a negative hold\n")
            stamp.write_text(fingerprint)
        sim = SimNetlist(netlist, {}, {})
    else:
        sim = SimNetlist(netlist, {}, {})
        sim.write(sim_netlist)
        note_file.write_text("zero-delay, not back-annotated\n")
    return netlist, chains, macros, sim, sim_netlist, cell_sdf, note_file.read_text().strip()


def models(netlist):
    files = STDCELL_MODELS + [IO_MODEL]
    used = macros_used(netlist)
    for kind, (core, _, _, _) in SRAM_CORES.items():
        if any(macro.startswith(f"RM_IHPSG13_{kind}_") for macro in used):
            files.append(SRAM_MODELS / core)
    files += [SRAM_MODELS / f"{macro}.v" for macro in used]
    for path in files:
        if not path.is_file():
            raise NetlistError(f"missing model {path}")
    return files


def simulate(args, work, prepared):
    netlist, chains, macros, sim, sim_netlist, cell_sdf, note = prepared
    bench_work = work / (args.corner or "zero_delay") / args.bench
    bench_work.mkdir(parents=True, exist_ok=True)
    fault = tuple(int(value, 0) for value in args.fault.split(","))
    write_include(args.bench, sim, chains, macros, fault, bench_work / "netlist_bench.svh")

    defines = []
    if args.corner:
        defines.append(f'-DSDF_FILE="{cell_sdf}"')
    binary = bench_work / "sim.vvp"
    run(["iverilog", "-g2012", "-gspecify", "-o", str(binary), f"-I{bench_work}", *defines,
         "-s", f"netlist_{args.bench}_tb", str(BENCHES[args.bench]), str(TAP_DRIVER), str(sim_netlist),
         *map(str, models(netlist))], bench_work / "build.log", 3600)

    results = []
    for name, plusargs in RUNS[args.bench]:
        log = bench_work / f"{name}.log"
        try:
            run(["vvp", "-n", str(binary), "-sdf-warn", *plusargs], log, args.timeout)
        except (NetlistError, subprocess.TimeoutExpired) as error:
            results.append((name, None, str(error)))
            continue
        results.append((name, log, None))
    return note, results


FIRST_WRONG = re.compile(r"mismatch chain (\d+) .* the first at position (\d+)")


def verdict(bench, name, log, chains):
    figures = {}
    failed = False
    lines = pathlib.Path(log).read_text().splitlines()
    for line in lines:
        match = FIRST_WRONG.match(line)
        if match:
            chain, position = int(match.group(1)), int(match.group(2))
            print(f"error: {line} ({chains[chain]['flops'][position]})")
            failed = True
        if line.startswith("CHAIN"):
            print(line)
        if line.startswith("SDF ERROR") or line.startswith("ERROR") or "FAIL" in line.split()[:1]:
            print(f"error: {line}")
            failed = True
        match = RESULT.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
    if figures.get("verdict") not in ("PASS", "FAIL"):
        print(f"error: the {bench} bench ({name}) gave no verdict")
        return True, figures
    if figures["verdict"] != "PASS":
        failed = True
    return failed, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bench", choices=sorted(BENCHES) + ["prepare"], help="a bench, or prepare to build the SDF only")
    parser.add_argument("--netlist", required=True, help="final netlist (.v) or routed database (.odb)")
    parser.add_argument("--spef-dir", help="folder of the sign-off SPEF files, one per corner")
    parser.add_argument("--corner", choices=sorted(CORNERS), help="SDF corner; without it the run is zero-delay")
    parser.add_argument("--work", default=str(ROOT / "build" / "netlist_sims"))
    parser.add_argument("--fault", default="5,0xa5,17", help="MBIST fault: SRAM by fail bit, word address, data bit")
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        prepared = prepare(args, work)
        if args.bench == "prepare":
            print(f"netlist_sim_annotation {prepared[-1]}")
            return 0
        note, results = simulate(args, work, prepared)
    except (NetlistError, subprocess.TimeoutExpired) as error:
        print(f"error: {error}")
        print(f"netlist_{args.bench} FAIL")
        return 1

    print(f"netlist_{args.bench}_annotation {note}")
    failed = False
    if not args.corner or "without parasitics" in note:
        print("error: the run is not back-annotated with the sign-off parasitics")
        failed = True
    for name, log, error in results:
        if log is None:
            print(f"error: {name} run: {error}")
            failed = True
            continue
        run_failed, figures = verdict(args.bench, name, log, prepared[1])
        failed |= run_failed
        for key, value in figures.items():
            print(f"netlist_{args.bench}_{name}_{key} {value}")
    print(f"netlist_{args.bench} " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
