import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "pin_order"


def run_pin_order(tmp_path, top="top.def"):
    doc = tmp_path / "doc.rst"
    if not doc.exists():
        shutil.copy(CASES / "doc.rst", doc)
    command = [sys.executable, str(ROOT / "scripts" / "pin_order.py"), "--top-def", str(CASES / top),
               "--lane-def", str(CASES / "lane.def"), "--doc", str(doc)]
    return subprocess.run(command, capture_output=True, text=True, check=False), doc


def rows(text, first):
    return {line.split()[first]: line.split() for line in text.splitlines() if " M5" in line}


def test_tables_replace_the_marked_section(tmp_path):
    result, doc = run_pin_order(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    text = doc.read_text()
    assert "stale table" not in text
    assert text.startswith("Pins\n====\n\nText before the tables.")
    assert text.rstrip().endswith("Text after the tables.")
    assert "92 south and 163 north pins" in result.stdout

    south = text.split("South edge")[1].split("North edge")[0]
    north = text.split("North edge")[1]
    found = rows(south, 1)
    assert len(found) == 92
    # lane 2 is mirrored, so its pin comes from the far side of the lane
    assert found["adc2_data[0]"][2] == f"{(292896 + 112536 - 18540) / 1000:.3f}"
    assert found["adc2_data[0]"][5] == found["adc2_data[0]"][2]
    assert found["adc1_frame"][4] == "u_lane1/adc_frame"
    assert float(found["adc1_rst_n"][2]) > 186.808
    order = [line.split()[1] for line in south.splitlines() if line.startswith("0 ")]
    assert order[:3] == ["adc0_rst_n", "adc0_data[0]", "adc0_data[1]"]
    assert order.index("fclk0") == order.index("adc0_data[9]") + 1

    found = rows(north, 0)
    assert len(found) == 163
    assert found["scan_in[5]"][3] == "u_lane2/scan_in[1]"
    assert found["core_clk"][2:] == ["M5"]


def test_second_run_keeps_one_section(tmp_path):
    run_pin_order(tmp_path)
    result, doc = run_pin_order(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert doc.read_text().count("South edge") == 1


def test_missing_port_fails_and_leaves_the_doc(tmp_path):
    result, doc = run_pin_order(tmp_path, "top_missing_port.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "adc2_frame has no pin" in result.stdout
    assert doc.read_text() == (CASES / "doc.rst").read_text()


def test_port_on_the_wrong_edge_fails(tmp_path):
    result, _ = run_pin_order(tmp_path, "top_wrong_edge.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "status[3] is on the south edge" in result.stdout


def test_doc_without_markers_cannot_be_written(tmp_path):
    (tmp_path / "doc.rst").write_text("Pins\n====\n")
    result, _ = run_pin_order(tmp_path)
    assert result.returncode == 2, result.stdout + result.stderr
