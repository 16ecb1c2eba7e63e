import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import pad_map  # noqa: E402

SUPPLY_MASTERS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                  "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
SUPPLY_TYPES = {"VDD": "POWER", "VSS": "GROUND", "IOVDD": "POWER", "IOVSS": "GROUND"}


def documents():
    pins = pad_map.list_tables((ROOT / "doc" / "interface.rst").read_text(), "Pins")
    pinout = pad_map.list_tables((ROOT / "doc" / "integration.rst").read_text(), "Pinout")
    return pins, pinout


def ring_dump(pinout, pins, swap=None):
    """A database dump of a 2,646 um die whose pad ring follows the pinout grid."""
    directions = {}
    header = [cell.lower() for cell in pins[0]]
    for entry in pins[1:]:
        fields = dict(zip(header, entry))
        for port in pad_map.expand(fields["port"]):
            directions[port] = fields["dir"]
    grid = {}
    columns = [cell.split()[0].lower() for cell in pinout[0]]
    for entry in pinout[1:]:
        for edge, name in zip(columns[1:], entry[1:]):
            grid[(edge, int(entry[0]))] = name
    if swap:
        first, second = swap
        grid[first], grid[second] = grid[second], grid[first]

    lines = ["die 0.0 0.0 2646.0 2646.0"]
    for port, direction in directions.items():
        lines.append(f"port {port} {'INPUT' if direction == 'in' else 'OUTPUT'} SIGNAL")
    for supply, kind in SUPPLY_TYPES.items():
        lines.append(f"port {supply} INPUT {kind}")
    for (edge, position), name in grid.items():
        step = (position - 1) * 94.0
        cell, bond = {
            "west": ((140, 2214 - step, 320, 2294 - step), (70, 2219 - step, 140, 2289 - step)),
            "south": ((334 + step, 140, 414 + step, 320), (339 + step, 70, 409 + step, 140)),
            "east": ((2326, 334 + step, 2506, 414 + step), (2506, 339 + step, 2576, 409 + step)),
            "north": ((2214 - step, 2326, 2294 - step, 2506), (2219 - step, 2506, 2289 - step, 2576)),
        }[edge]
        master = SUPPLY_MASTERS.get(name) or ("sg13g2_IOPadIn" if directions[name] == "in" else "sg13g2_IOPadOut16mA")
        instance = f"u_pads.u_pad_{name.lower().replace('[', '_').rstrip(']')}_{edge}{position}.u_cell"
        supplies = "iovdd=IOVDD iovss=IOVSS vdd=VDD vss=VSS"
        signal = "" if name in SUPPLY_MASTERS else f" pad={name}"
        lines.append(f"cell {instance} {master} {' '.join(str(v) for v in cell)} {supplies}{signal}")
        lines.append(f"cell IO_BOND_{instance} bondpad_70x70 {' '.join(str(v) for v in bond)} pad={name}")
    lines.append("end")
    return lines


def test_ring_that_follows_the_pinout_passes():
    pins, pinout = documents()
    die, ports, cells = pad_map.read_dump(ring_dump(pinout, pins))
    rows = pad_map.pad_map(die, ports, cells)
    assert pad_map.check(rows, ports, pins, pinout) == []
    assert [row["signal"] for row in rows[:2]] == ["core_clk", "rst_n"]
    assert rows[0]["pad"] == 1 and rows[-1]["pad"] == 84
    assert {row["drive"] for row in rows if row["direction"] == "out"} == {"16 mA"}


def test_two_swapped_pads_fail():
    pins, pinout = documents()
    die, ports, cells = pad_map.read_dump(ring_dump(pinout, pins, swap=(("west", 3), ("west", 4))))
    misses = pad_map.check(pad_map.pad_map(die, ports, cells), ports, pins, pinout)
    assert "west edge position 3: smp_data[1], pinout smp_data[0]" in misses
    assert len(misses) == 2


def test_port_moved_to_another_edge_fails():
    pins, pinout = documents()
    dump = ring_dump(pinout, pins, swap=(("west", 19), ("east", 11)))
    die, ports, cells = pad_map.read_dump(dump)
    misses = pad_map.check(pad_map.pad_map(die, ports, cells), ports, pins, pinout)
    assert any("smp_valid is on the east edge" in miss for miss in misses)
    assert any("out_valid is on the west edge" in miss for miss in misses)


def test_missing_pinout_section_fails(tmp_path):
    pins, pinout = documents()
    dump = tmp_path / "ring.dump"
    dump.write_text("\n".join(ring_dump(pinout, pins)) + "\n")
    empty = tmp_path / "empty.rst"
    empty.write_text("Notes\n=====\n\nNo pinout here.\n")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "pad_map.py"), "--dump", str(dump),
                             "--pinout", str(empty)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "PAD MAP FAIL" in result.stdout


def test_command_writes_table_and_csv(tmp_path):
    pins, pinout = documents()
    dump = tmp_path / "ring.dump"
    dump.write_text("\n".join(ring_dump(pinout, pins)) + "\n")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "pad_map.py"), "--dump", str(dump),
                             "--rst", str(tmp_path / "map.rst"), "--csv", str(tmp_path / "map.csv"),
                             "--run", "a test ring"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "PAD MAP PASS" in result.stdout
    assert (tmp_path / "map.rst").read_text().startswith(".. Generated by scripts/pad_map.py from a test ring")
    assert len((tmp_path / "map.csv").read_text().splitlines()) == 85
