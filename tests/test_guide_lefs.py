"""flow/scripts/guide_lefs.py: the guide session's SRAM abstracts lose only the Metal4 band."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "scripts" / "guide_lefs.py"

MACRO = """MACRO RAM
  SIZE 100 BY 50 ;
  PIN VDD!
    PORT
      LAYER Metal4 ;
        RECT 2 0 4 50 ;
    END
  END VDD!
  OBS
    LAYER Metal3 ;
      RECT 0 0 100 50 ;
    LAYER Metal4 SPACING 0.21 ;
      RECT 0 0 1 50 ;
{band}
  END
END RAM
"""


def run(tmp_path, band):
    lef = tmp_path / "RAM.lef"
    lef.write_text(MACRO.format(band=band))
    out = tmp_path / "out"
    result = subprocess.run([sys.executable, str(SCRIPT), str(out), str(lef)],
                            capture_output=True, text=True, check=False)
    return result, out / "RAM.lef"


def test_band_left_out(tmp_path):
    result, copy = run(tmp_path, "      RECT 5 10 9 16 ;\n      RECT 12 10 30 16 ;")
    assert result.returncode == 0, result.stderr
    text = copy.read_text()
    assert "RECT 5 10 9 16" not in text and "RECT 12 10 30 16" not in text
    # everything else stays: the full-height obstruction, the Metal3 cover and the pin
    for kept in ("RECT 0 0 1 50", "RECT 0 0 100 50", "RECT 2 0 4 50"):
        assert kept in text


def test_no_band_fails(tmp_path):
    result, copy = run(tmp_path, "")
    assert result.returncode != 0
    assert "no Metal4 band" in result.stderr
    assert not copy.exists()


def test_band_at_two_distances_fails(tmp_path):
    result, _ = run(tmp_path, "      RECT 5 10 9 16 ;\n      RECT 12 20 30 26 ;")
    assert result.returncode != 0
    assert "2 distances" in result.stderr
