import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECKER = ROOT / "scripts" / "check_floorplan.py"
BAD = ROOT / "tests" / "cases" / "floorplan_bad"


def run(report, config):
    return subprocess.run([sys.executable, str(CHECKER), str(report), str(config)],
                          capture_output=True, text=True, check=False)


def test_bad_floorplan_fails():
    result = run(BAD / "report.json", BAD / "config.mk")
    assert result.returncode == 1
    lines = result.stdout.splitlines()
    assert lines[-1].startswith("FLOORPLAN CHECK FAIL")
    for check in ("top signal layer", "utilization setting", "macro halo setting", "utilization",
                  "sample_0_even/sample_0_odd face to face", "halos", "channel mouths blocked",
                  "west signal pads", "port smp_clk", "chain 0 group", "chain 0 end"):
        assert any(line.startswith(f"FAIL {check}:") for line in lines), check


def test_missing_report_fails(tmp_path):
    result = run(tmp_path / "absent.json", BAD / "config.mk")
    assert result.returncode == 1
    assert "FAIL input" in result.stdout


def test_unknown_report_key_fails(tmp_path):
    report = tmp_path / "report.json"
    text = (BAD / "report.json").read_text().replace('"blockages"', '"blockage"')
    report.write_text(text)
    result = run(report, BAD / "config.mk")
    assert result.returncode == 1
    assert "FAIL input" in result.stdout


def test_unparsed_config_line_fails(tmp_path):
    config = tmp_path / "config.mk"
    config.write_text((BAD / "config.mk").read_text() + "include other.mk\n")
    result = run(BAD / "report.json", config)
    assert result.returncode == 1
    assert "line not understood" in result.stdout
