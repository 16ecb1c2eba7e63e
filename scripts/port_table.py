"""Write the port timing table of doc/integration.rst from a view set's port figures.

Run as: python3 scripts/port_table.py VIEWS/hte_chip_port_timing.csv doc/integration.rst RUN

The figures come from the table that scripts/check_views.py writes (`make views`): setup and hold
from the Liberty models, clock-to-output from the netlist timing that the check compares the
models with. The table's rows and the two sentences that quote its extremes are rewritten in
place; every other line of the document is left as it is. A figure with no row in the CSV stops
the script, and the document is not written.
"""
import csv
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
TABLE_START = "   * - ``smp_data``, ``smp_valid`` setup to rising ``smp_clk``"
TABLE_END = "\nThe budgets follow from the interface reference."
# the table's rows, in order: the figure's key, and whether it is a range
ROWS = [("setup", False), ("hold", False), ("ready_late", False), ("ready_early", False),
        ("out_clk", True), ("out_data", True), ("late", False), ("early", False),
        ("tck_setup", False), ("tck_hold", False), ("tdo_late", False), ("tdo_early", False)]


def select(rows, corner, ports, figure, clock):
    chosen = [r for r in rows if r["corner"] == corner and r["figure"] == figure and r["clock_pin"] == clock
              and any(r["port"] == p or r["port"].startswith(p + "[") for p in ports)]
    if not chosen:
        raise ValueError(f"no {figure} row for {', '.join(ports)} against {clock} at {corner}")
    return chosen


def figures(rows, corner):
    f = {}
    f["setup"] = max(float(r["model_ns"]) for r in select(rows, corner, ["smp_data", "smp_valid"], "setup", "smp_clk"))
    f["hold"] = max(float(r["model_ns"]) for r in select(rows, corner, ["smp_data", "smp_valid"], "hold", "smp_clk"))
    ready = select(rows, corner, ["smp_ready"], "clock_to_output", "smp_clk")
    f["ready_late"] = max(float(r["netlist_ns"]) for r in ready)
    f["ready_early"] = min(float(r["netlist_min_ns"]) for r in ready)
    out_clk = [r for r in select(rows, corner, ["out_clk"], "clock_to_output", "smp_clk") if r["transition"] == "rise"]
    if not out_clk:
        raise ValueError(f"no rising out_clk row at {corner}")
    f["out_clk"] = (min(float(r["netlist_min_ns"]) for r in out_clk), max(float(r["netlist_ns"]) for r in out_clk))
    data = select(rows, corner, ["out_data", "out_valid"], "clock_to_output", "smp_clk")
    f["out_data"] = (min(float(r["netlist_min_ns"]) for r in data), max(float(r["netlist_ns"]) for r in data))
    f["late"] = f["out_data"][1] - f["out_clk"][0]
    f["early"] = f["out_data"][0] - f["out_clk"][1]
    f["tck_setup"] = max(float(r["model_ns"]) for r in select(rows, corner, ["tms", "tdi"], "setup", "tck"))
    f["tck_hold"] = max(float(r["model_ns"]) for r in select(rows, corner, ["tms", "tdi"], "hold", "tck"))
    tdo = select(rows, corner, ["tdo"], "clock_to_output", "tck")
    f["tdo_late"] = max(float(r["netlist_ns"]) for r in tdo)
    f["tdo_early"] = min(float(r["netlist_min_ns"]) for r in tdo)
    return f


def rewrite(text, values, run):
    start = text.index(TABLE_START)
    end = text.index(TABLE_END)
    lines = []
    row = -1
    column = 0
    for line in text[start:end].split("\n"):
        if line.startswith("   * - "):
            row += 1
            column = 0
        elif line.startswith("     -"):
            column += 1
            if column >= 2 and row < len(ROWS):
                key, is_range = ROWS[row]
                value = values[CORNERS[column - 2]][key]
                line = "     - " + (f"{value[0]:.2f} to {value[1]:.2f}" if is_range else f"{value:.2f}")
        lines.append(line)
    if row + 1 != len(ROWS):
        raise ValueError(f"the document's table has {row + 1} rows, not {len(ROWS)}")
    text = text[:start] + "\n".join(lines) + text[end:]
    low = min(v["early"] for v in values.values())
    high = max(v["late"] for v in values.values())
    text, n1 = re.subn(r"so the FPGA sees them change [0-9.]+ to [0-9.]+ ns after",
                       f"so the FPGA sees them change {low:.2f} to {high:.2f} ns after", text)
    text, n2 = re.subn(r"needs a hold time below [0-9.]+ ns, the earliest",
                       f"needs a hold time below {values['fast_1p32V_m40C']['tdo_early']:.2f} ns, the earliest", text)
    text, n3 = re.subn(r"read from the Liberty models of the view set \(run [a-z0-9]+,",
                       f"read from the Liberty models of the view set (run {run},", text)
    if (n1, n2, n3) != (1, 1, 1):
        raise ValueError("a sentence that quotes the table was not found once")
    return text


def main(argv):
    if len(argv) != 3:
        print("usage: port_table.py PORT_TIMING_CSV INTEGRATION_RST RUN", file=sys.stderr)
        return 2
    with open(argv[0]) as handle:
        rows = list(csv.DictReader(handle))
    try:
        values = {corner: figures(rows, corner) for corner in CORNERS}
        with open(argv[1]) as handle:
            text = rewrite(handle.read(), values, argv[2])
    except ValueError as error:
        print(f"port_table: {error}", file=sys.stderr)
        return 1
    with open(argv[1], "w") as handle:
        handle.write(text)
    for corner in CORNERS:
        print(corner, {k: v for k, v in values[corner].items()})
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
