"""scripts/antenna_deck.py: the report reading and the judgement, on small made-up reports."""
import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
import antenna_deck  # noqa: E402

CELLS = [
    ("u_pads.u_pad_out_clk.u_cell", "sg13g2_IOPadOut16mA", "pad", (2296.0, 1190.0, 2536.0, 1250.0)),
    ("u_core.u_sram.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", "macro", (500.0, 500.0, 800.0, 900.0)),
    ("_110824_", "sg13g2_mux2_1", "core", (2277.0, 1081.0, 2280.0, 1085.0)),
]


def report(tmp_path, items, categories=("Ant.b_Metal2", "Ant.b_Metal3")):
    cats = "".join(f"<category><name>'{c}'</name><description>{c}</description></category>"
                   for c in categories)
    body = "".join(f"<item><category>'{c}'</category><values><value>{v}</value></values></item>"
                   for c, v in items)
    path = tmp_path / "antenna.lyrdb"
    path.write_text(f"<?xml version='1.0'?><report-database><categories>{cats}</categories>"
                    f"<items>{body}</items></report-database>")
    return path


def run(path):
    categories, markers = antenna_deck.parse_lyrdb(path)
    return antenna_deck.judge(categories, antenna_deck.classify(markers, CELLS))


def test_core_and_macro_markers_pass(tmp_path):
    path = report(tmp_path, [
        ("Ant.b_Metal2", "polygon: (2277.94,1083.53;2277.94,1084.27;2278.07,1084.27;2278.07,1083.53)"),
        ("Ant.b_Metal3", "polygon: (700,800;700.2,800;700.2,801;700,801)"),
    ])
    assert run(path) == []


def test_no_marker_passes(tmp_path):
    assert run(report(tmp_path, [])) == []


def test_marker_in_pad_fails(tmp_path):
    path = report(tmp_path, [("Ant.b_Metal2", "polygon: (2400,1219;2400.2,1219;2400.2,1220;2400,1220)")])
    failures = run(path)
    assert len(failures) == 1 and "u_pad_out_clk" in failures[0]


def test_report_without_antenna_category_fails(tmp_path):
    failures = run(report(tmp_path, [], categories=("M1.a",)))
    assert failures and "did not run" in failures[0]


def test_unreadable_shape_fails(tmp_path):
    with pytest.raises(ValueError):
        antenna_deck.parse_lyrdb(report(tmp_path, [("Ant.b_Metal2", "edge-pair: nothing")]))


def test_truncated_report_fails(tmp_path):
    path = tmp_path / "antenna.lyrdb"
    path.write_text("<report-database><categories>")
    with pytest.raises(Exception):
        antenna_deck.parse_lyrdb(path)
