import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
CLOCK_CASE = ROOT / "tests" / "cases" / "clock_small"
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIB = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIB = KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"

CASE_RTL = [
    "rtl/hte_pkg.sv", "rtl/hte_pads.sv", "rtl/hte_pad_in.sv", "rtl/hte_pad_out.sv",
    "rtl/hte_pad_vdd.sv", "rtl/hte_pad_vss.sv", "rtl/hte_pad_iovdd.sv", "rtl/hte_pad_iovss.sv",
    "rtl/hte_tap.sv", "rtl/hte_sync.sv", "rtl/hte_clkrst.sv", "rtl/hte_clkgate.sv",
    "rtl/hte_clkmux.sv", "rtl/hte_clkbuf.sv", "rtl/hte_rst_sync.sv", "rtl/hte_scan_port.sv",
    "tests/cases/scan_small/scan_case_core.sv", "tests/cases/scan_small/scan_case_chip.sv",
]


def run_script(name, *args):
    return subprocess.run([sys.executable, str(SCRIPTS / name), *map(str, args)],
                          capture_output=True, text=True, cwd=ROOT, timeout=900)


def rewire(text, instance, pin, net):
    pattern = re.compile(r"(\\" + re.escape(instance) + r" \s*\([^;]*?\." + pin + r"\()([^)]*)(\))")
    text, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), text)
    assert count == 1, f"{instance}/{pin} not found"
    return text


def connection(text, instance, pin):
    match = re.search(r"\\" + re.escape(instance) + r" \s*\([^;]*?\." + pin + r"\(([^)]*)\)", text)
    assert match, f"{instance}/{pin} not found"
    return match.group(1)


# The small chip has the real pads, TAP and clock logic, and eight short chains of
# hand-placed scan flops, so the scripts meet the same names as on the final netlist.
@pytest.fixture(scope="module")
def case_netlist(tmp_path_factory):
    netlist = tmp_path_factory.mktemp("scan_case") / "hte_chip_case.v"
    script = "; ".join([
        f"read_liberty -lib {STDCELL_LIB}",
        f"read_liberty -lib {IO_LIB}",
        "read_slang " + " ".join(CASE_RTL) + " --top scan_case_chip",
        "synth -top scan_case_chip -flatten",
        f"dfflibmap -liberty {STDCELL_LIB}",
        f"abc -liberty {STDCELL_LIB}",
        "hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO",
        "opt_clean -purge",
        "autoname",
        "rename scan_case_chip hte_chip",
        f"write_verilog -noattr -noexpr {netlist}",
    ])
    subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, check=True, capture_output=True, timeout=300)
    return netlist


def test_scan_shift_passes_on_small_netlist(case_netlist, tmp_path):
    result = run_script("scan_shift_sim.py", case_netlist, "--work", tmp_path)
    assert result.returncode == 0, result.stdout
    assert "scan_shift_errors 0" in result.stdout
    assert (tmp_path / "shift_activity.saif").stat().st_size > 0


def test_scan_shift_fails_on_broken_chain(case_netlist, tmp_path):
    flop = "u_core.g_chain[3].g_flop[2].u_flop"
    text = case_netlist.read_text()
    broken = tmp_path / "hte_chip_broken.v"
    broken.write_text(rewire(text, flop, "SCD", connection(text, flop, "D")))
    result = run_script("scan_shift_sim.py", broken, "--work", tmp_path)
    assert result.returncode == 1
    assert "chain 3 broken" in result.stdout


def test_scan_shift_fails_on_cut_scan_output(case_netlist, tmp_path):
    text = case_netlist.read_text()
    broken = tmp_path / "hte_chip_cut.v"
    broken.write_text(text.replace(".A1(\\u_core.u_scan_out_3.q )", ".A1(1'b0)"))
    assert broken.read_text() != text
    result = run_script("scan_shift_sim.py", broken, "--work", tmp_path)
    assert result.returncode == 1
    assert "error: chain 3 has" in result.stdout


def test_scan_shift_fails_on_unparsed_stitch_report(case_netlist, tmp_path):
    report = tmp_path / "scan_chains.rpt"
    report.write_text("chain 0 group 0 length 4 first u_core.g_chain\\[0\\].g_flop\\[0\\].u_flop "
                      "last u_core.g_chain\\[0\\].g_flop\\[3\\].u_flop\nchain 1 has 5 flops\n")
    result = run_script("scan_shift_sim.py", case_netlist, "--stitch-report", report, "--work", tmp_path)
    assert result.returncode == 1
    assert "unparsed line in scan_chains.rpt" in result.stdout


def test_scan_shift_fails_on_missing_netlist(tmp_path):
    result = run_script("scan_shift_sim.py", tmp_path / "absent.v", "--work", tmp_path)
    assert result.returncode == 1
    assert "missing netlist" in result.stdout


def test_xcheck_passes_on_small_netlist(case_netlist, tmp_path):
    result = run_script("xcheck_sim.py", case_netlist, "--work", tmp_path, "--cycles", 300)
    assert result.returncode == 0, result.stdout


def test_xcheck_fails_on_cut_reset(case_netlist, tmp_path):
    text = case_netlist.read_text()
    # every TAP state flop loses its reset, so the state and tdo stay unknown
    state_flops = re.findall(r"sg13g2_dfrbpq_1 \\(u_core\.u_tap\.state\S*) ", text)
    assert state_flops
    for state_flop in state_flops:
        text = rewire(text, state_flop, "RESET_B", "1'b1")
    broken = tmp_path / "hte_chip_no_reset.v"
    broken.write_text(text)
    result = run_script("xcheck_sim.py", broken, "--work", tmp_path, "--cycles", 300)
    assert result.returncode == 1
    assert "error: tdo is X or Z" in result.stdout


# A 24-flop shift register taken through floorplan, placement, clock tree and a hold repair
# with a wide margin, so that the flow inserts hold buffers.
@pytest.fixture(scope="module")
def clock_case(tmp_path_factory):
    folder = tmp_path_factory.mktemp("clock_case")
    lines = ["module clock_case (core_clk, rst_n, d, q);", "  input core_clk;", "  input rst_n;",
             "  input d;", "  output q;", "  wire [24:0] stage;", "  assign stage[0] = d;"]
    for index in range(24):
        lines.append(f"  sg13g2_dfrbpq_1 \\u_shift.stage_reg[{index}]  (.CLK(core_clk), .D(stage[{index}]), "
                     f".RESET_B(rst_n), .Q(stage[{index + 1}]));")
    lines += ["  assign q = stage[24];", "endmodule", ""]
    (folder / "clock_case.v").write_text("\n".join(lines))
    environment = dict(os.environ, CASE_OUT=str(folder), CASE_NETLIST=str(folder / "clock_case.v"))
    subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2", str(CLOCK_CASE / "clock_case.tcl")],
                   cwd=folder, env=environment, check=True, capture_output=True, timeout=600)
    return folder


def clock_report(database, work):
    return run_script("clock_report.py", database, "--sdc", CLOCK_CASE / "clock_case.sdc",
                      "--groups", "ungated", "--macros", 0, "--work", work)


def test_clock_report_fails_before_the_tree(clock_case, tmp_path):
    result = clock_report(clock_case / "placed.odb", tmp_path)
    assert result.returncode == 1
    assert "from before the tree" in result.stdout


def test_clock_report_fails_on_hold_buffer_share(clock_case, tmp_path):
    result = clock_report(clock_case / "cts.odb", tmp_path)
    assert result.returncode == 1
    assert "clock_insertion_max_ns_slow" in result.stdout
    assert "hold_buffers 24" in result.stdout
    assert "error: hold buffers take" in result.stdout


def test_clock_report_fails_on_missing_sdc(clock_case, tmp_path):
    result = run_script("clock_report.py", clock_case / "cts.odb", "--sdc", tmp_path / "absent.sdc",
                        "--work", tmp_path)
    assert result.returncode == 1
    assert "missing input" in result.stdout


def test_utilization_of_small_database(clock_case, tmp_path):
    result = run_script("utilization.py", clock_case / "cts.odb", "--work", tmp_path)
    assert result.returncode == 0, result.stdout
    assert "core_area_um2 9812.3" in result.stdout
    assert re.search(r"^utilization_pct \d+\.\d+$", result.stdout, re.M)


def test_utilization_fails_without_floorplan(clock_case, tmp_path):
    result = run_script("utilization.py", clock_case / "linked.odb", "--work", tmp_path)
    assert result.returncode == 1
    assert "no floorplan" in result.stdout
