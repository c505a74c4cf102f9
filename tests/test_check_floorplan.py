import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan"


def run_check(case, *extra, top_def=None):
    folder = CASES / case
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--top-def", str(top_def or folder / "top.def"),
               "--lane-def", str(folder / "lane.def"),
               "--lef", str(CASES / "tech.lef"),
               "--lef", str(CASES / "cells.lef"),
               "--top-settings", str(folder / "top_setup.tcl"),
               "--lane-settings", str(folder / "lane_setup.tcl"), *extra]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    failed = {line.split(":")[0][5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")}
    return result, failed


def test_good_layout_passes():
    result, failed = run_check("good")
    assert result.returncode == 0, result.stdout
    assert not failed


def test_bad_layout_fails_every_planted_fault():
    result, failed = run_check("bad")
    assert result.returncode == 1, result.stdout
    assert failed >= {
        "lane utilization", "keep-out cells", "keep-out routing obstructions", "keep-out routing",
        "lane orientation", "channel widths", "pin sides", "sram orientation",
        "top signal layers", "lane scan chains",
    }, result.stdout


def test_placed_utilization_held_below_final_limit():
    # the good lane holds fill and decap that would put it at 67.1% if they were counted
    result, failed = run_check("good")
    assert "PASS lane utilization: 50.0%" in result.stdout
    # 58% placed leaves no room for the growth to the final stage
    result, failed = run_check("bad")
    assert "lane utilization" in failed
    assert "FAIL lane utilization: 58.0%" in result.stdout
    assert "at most 55.6% placed" in result.stdout


def test_unstitched_chains_waived_only_on_request():
    result, failed = run_check("bad", "--before-stitch")
    assert "lane scan chains" not in failed
    assert "WAIVED lane scan chains" in result.stdout
    assert result.returncode == 1


def test_unreadable_input_fails():
    result, _ = run_check("good", top_def=CASES / "good" / "missing.def")
    assert result.returncode == 2
    assert "FAIL read" in result.stdout


def test_listed_utilization_miss_is_open(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("# open items\nlane_utilization   58.0% placed against 55.6%\n")
    result, failed = run_check("bad", "--pending", str(pending))
    assert "lane utilization" not in failed
    assert "OPEN lane utilization: 58.0%" in result.stdout
    assert result.returncode == 1
    # another key leaves the miss failed
    pending.write_text("flat_timing   something else\n")
    result, failed = run_check("bad", "--pending", str(pending))
    assert "lane utilization" in failed


def test_missing_pending_file_fails(tmp_path):
    result, _ = run_check("good", "--pending", str(tmp_path / "missing"))
    assert result.returncode == 2
