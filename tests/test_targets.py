import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "targets"
FLAT = ROOT / "tests" / "cases" / "flat"
KIT = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7"
LEFS = [KIT / "lef" / "asap7_tech_1x_201209.lef"] + \
       [KIT / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")] + \
       [CASES / "brc_lane.lef"]
LIBERTY = [KIT / "lib" / "NLDM" / "asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz",
           KIT / "lib" / "NLDM" / "asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib",
           KIT / "lib" / "NLDM" / "fakeram7_64x28.lib"]


def run_targets(tmp_path, only, top_db=CASES / "top.def", top_report=CASES / "ir_top.json",
                top="brc", top_spef=None, *extra, lane_db=CASES / "lane.def"):
    command = [sys.executable, str(ROOT / "scripts" / "targets"), "--only", only,
               "--lane-db", str(lane_db), "--top-db", str(top_db),
               "--lane-report", str(CASES / "ir_lane.json"), "--top-report", str(top_report),
               "--lane-netlist", str(FLAT / "brc_lane.v"), "--top-netlist", str(FLAT / f"{top}.v"),
               "--lane-spef", str(FLAT / "brc_lane.spef"), "--top-spef", str(top_spef or FLAT / f"{top}.spef"),
               "--constraints", str(FLAT), "--out", str(tmp_path / "out"), "--time-limit", "120", *extra]
    for path in LEFS + [CASES / "endcap.lef"]:
        command += ["--lef", str(path)]
    for path in LIBERTY:
        command += ["--liberty", str(path)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def results(stdout):
    found = {}
    for line in stdout.splitlines():
        for status in ("can't measure", "pass", "miss"):
            if line.rstrip().endswith("  " + status):
                found[line.split("  ")[0].strip()] = status
    return found


@pytest.fixture(autouse=True)
def needs_kit():
    if not KIT.is_dir():
        pytest.fail(f"no ASAP7 kit at {KIT}")


def test_clean_layout_and_reports_pass(tmp_path):
    # the lane's utilization passes only because its fill and decap are left out (58.75% with them)
    result = run_targets(tmp_path, "utilization,channels,slvt,ir")
    assert result.returncode == 0, result.stdout + result.stderr
    found = results(result.stdout)
    assert found["channel lane 0 to 1"] == "pass"
    assert found["ir drop VDD"] == "pass"
    assert set(found.values()) == {"pass"}


def test_lane_over_utilization_limit_misses(tmp_path):
    result = run_targets(tmp_path, "utilization", lane_db=CASES / "lane_full.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert results(result.stdout)["lane utilization"] == "miss"
    assert "62.5%" in result.stdout


def test_lane_with_unknown_cell_class_cannot_measure(tmp_path):
    result = run_targets(tmp_path, "utilization", lane_db=CASES / "lane_endcap.def")
    assert result.returncode == 2, result.stdout + result.stderr
    assert results(result.stdout)["lane utilization"] == "can't measure"


def test_wide_channel_misses(tmp_path):
    result = run_targets(tmp_path, "channels", top_db=CASES / "top_wide.def")
    assert result.returncode == 1, result.stdout + result.stderr
    found = results(result.stdout)
    assert found["channel lane 0 to 1"] == "miss"
    assert "13.000 um" in result.stdout
    assert found["channel lane 2 to 3"] == "pass"


def test_ir_sum_over_limit_misses(tmp_path):
    result = run_targets(tmp_path, "ir", top_report=CASES / "ir_top_high.json")
    assert result.returncode == 1, result.stdout + result.stderr
    found = results(result.stdout)
    assert found["ir drop VDD"] == "miss"
    assert found["ir drop VSS"] == "pass"


def test_missing_report_cannot_measure(tmp_path):
    result = run_targets(tmp_path, "ir", top_report=tmp_path / "absent.json")
    assert result.returncode == 2, result.stdout + result.stderr
    assert results(result.stdout)["ir drop"] == "can't measure"


def test_report_without_ir_figures_cannot_measure(tmp_path):
    report = json.loads((CASES / "ir_top.json").read_text())
    del report["checks"]["ir"]
    path = tmp_path / "early.json"
    path.write_text(json.dumps(report))
    result = run_targets(tmp_path, "ir", top_report=path)
    assert result.returncode == 2, result.stdout + result.stderr


def test_missing_database_cannot_measure(tmp_path):
    result = run_targets(tmp_path, "utilization,channels", top_db=tmp_path / "absent.odb")
    assert result.returncode == 2, result.stdout + result.stderr
    found = results(result.stdout)
    assert found["channels"] == "can't measure"
    assert found["lane utilization"] == "pass"


def test_clean_clocks_and_capture_pass(tmp_path):
    result = run_targets(tmp_path, "clocks,capture")
    assert result.returncode == 0, result.stdout + result.stderr
    found = results(result.stdout)
    assert found["core_clk skew SS u_lane3"] == "pass"
    # the SRAM sits late on the tree and is no flop
    assert found["core_clk skew SS chip"] == "pass"
    assert "(12 flops)" in result.stdout
    assert found["fclk2 skew FF"] == "pass"
    rows = [line for line in result.stdout.splitlines() if line.split()[:1] in (["0"], ["1"], ["2"], ["3"])]
    assert len(rows) == 4 * 21


def test_late_data_lane_misses_capture(tmp_path):
    result = run_targets(tmp_path, "capture", top="brc_skewed")
    assert result.returncode == 1, result.stdout + result.stderr
    found = results(result.stdout)
    assert found["capture band 2 SS spread"] == "miss"
    assert found["capture band 1 SS spread"] == "pass"
    late = [line.split() for line in result.stdout.splitlines() if line.startswith("2     data[7] ")]
    assert late and late[0][-1] == "miss"


def test_missing_spef_cannot_measure_clocks(tmp_path):
    result = run_targets(tmp_path, "clocks", "brc", CASES / "ir_top.json", "brc", tmp_path / "absent.spef")
    assert result.returncode == 2, result.stdout + result.stderr
    assert results(result.stdout)["clocks"] == "can't measure"


def test_estimate_never_passes(tmp_path):
    result = run_targets(tmp_path, "clocks", CASES / "top.def", CASES / "ir_top.json", "brc", None,
                         "--no-parasitics")
    assert result.returncode not in (0, 1, 2), result.stdout + result.stderr
    assert "ESTIMATE" in result.stdout


def test_report_of_another_design_cannot_measure(tmp_path):
    result = run_targets(tmp_path, "ir", top_report=CASES / "ir_lane.json")
    assert result.returncode != 0
    assert "is not a report of brc" in result.stdout + result.stderr
