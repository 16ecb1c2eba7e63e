"""scripts/port_table.py rewrites the integration notes' port table, and stops on a missing figure."""
import csv
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FIELDS = ["corner", "port", "figure", "clock_pin", "transition", "model_ns", "netlist_ns", "netlist_min_ns"]


def rows():
    out = []
    for corner in ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]:
        for port in ["smp_data[0]", "smp_valid"]:
            out.append([corner, port, "setup", "smp_clk", "rise", "1.5", "", ""])
            out.append([corner, port, "hold", "smp_clk", "rise", "-0.5", "", ""])
        out.append([corner, "smp_ready", "clock_to_output", "smp_clk", "rise", "", "4.0", "3.5"])
        out.append([corner, "out_clk", "clock_to_output", "smp_clk", "rise", "", "5.0", "4.9"])
        out.append([corner, "out_data[3]", "clock_to_output", "smp_clk", "rise", "", "7.0", "6.0"])
        for port in ["tms", "tdi"]:
            out.append([corner, port, "setup", "tck", "rise", "2.0", "", ""])
            out.append([corner, port, "hold", "tck", "rise", "-1.0", "", ""])
        out.append([corner, "tdo", "clock_to_output", "tck", "fall", "", "5.5", "5.2"])
    return out


def write_csv(path, data):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(FIELDS)
        writer.writerows(data)


def run(tmp_path, data):
    table = tmp_path / "ports.csv"
    write_csv(table, data)
    doc = tmp_path / "integration.rst"
    shutil.copy(ROOT / "doc" / "integration.rst", doc)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "port_table.py"), str(table), str(doc), "t1"],
                            capture_output=True, text=True)
    return result, doc.read_text()


def test_table_is_rewritten(tmp_path):
    result, text = run(tmp_path, rows())
    assert result.returncode == 0, result.stderr
    assert "view set (run t1," in text
    assert "so the FPGA sees them change 1.00 to 2.10 ns after" in text


def test_missing_figure_stops_and_leaves_the_document(tmp_path):
    data = [r for r in rows() if not (r[1] == "tdo" and r[0] == "fast_1p32V_m40C")]
    result, text = run(tmp_path, data)
    assert result.returncode == 1
    assert "no clock_to_output row for tdo" in result.stderr
    assert text == (ROOT / "doc" / "integration.rst").read_text()
