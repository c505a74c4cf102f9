import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "flat"
KIT_LIBS = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7" / "lib" / "NLDM"

# three kit files hold every cell of the cases, which keeps each session under a second
LIBERTY = [KIT_LIBS / "asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz",
           KIT_LIBS / "asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib", KIT_LIBS / "fakeram7_64x28.lib"]


def run_flat(tmp_path, lane="brc_lane", top="brc", lane_spef=None, top_spef=None, constraints=CASES, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "flat_timing"),
               "--lane-netlist", str(CASES / f"{lane}.v"), "--top-netlist", str(CASES / f"{top}.v"),
               "--lane-spef", str(lane_spef or CASES / f"{lane}.spef"),
               "--top-spef", str(top_spef or CASES / f"{top}.spef"),
               "--constraints", str(constraints), "--out", str(tmp_path / "out"), "--time-limit", "120", *extra]
    for path in LIBERTY:
        command += ["--liberty", str(path)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def result_rows(stdout):
    return {tuple(line.split()[:2]): line.split()[-1] for line in stdout.splitlines()
            if re.match(r"(func|shift) +(SS|FF) ", line)}


@pytest.fixture(autouse=True)
def needs_sta():
    if not KIT_LIBS.is_dir():
        pytest.fail(f"no ASAP7 Liberty folder at {KIT_LIBS}")


def test_clean_case_passes(tmp_path):
    result = run_flat(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert set(result_rows(result.stdout).values()) == {"pass"}
    assert (tmp_path / "out" / "report.txt").is_file()


def test_constraints_without_the_crossing_bound_fail(tmp_path):
    # the bound sits in the top's functional constraints, which the flat runs read as they are
    constraints = tmp_path / "constraints"
    constraints.mkdir()
    text = (CASES / "brc.func.sdc").read_text()
    unbounded = text[:text.index("# the lanes' crossings")]
    assert unbounded != text
    (constraints / "brc.func.sdc").write_text(unbounded)
    (constraints / "brc.shift.sdc").write_text((CASES / "brc.shift.sdc").read_text())
    result = run_flat(tmp_path, constraints=constraints)
    assert result.returncode == 1, result.stdout + result.stderr
    assert result_rows(result.stdout)[("func", "SS")] == "FAIL"


def test_long_path_fails_setup(tmp_path):
    result = run_flat(tmp_path, lane="brc_lane_slow")
    assert result.returncode == 1, result.stdout + result.stderr
    rows = result_rows(result.stdout)
    assert rows[("func", "SS")] == "FAIL"
    assert "func SS (setup)" in result.stdout


def test_missing_lane_net_fails_annotation(tmp_path):
    text = (CASES / "brc_lane.spef").read_text()
    partial = re.sub(r"\*D_NET stage_2 .*?\*END\n", "", text, flags=re.S)
    assert partial != text
    spef = tmp_path / "partial.spef"
    spef.write_text(partial)
    result = run_flat(tmp_path, lane_spef=spef)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "(parasitics)" in result.stdout


def test_missing_spef_cannot_run(tmp_path):
    result = run_flat(tmp_path, top_spef=tmp_path / "absent.spef")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "cannot run" in result.stdout


def test_missing_netlist_cannot_run(tmp_path):
    result = run_flat(tmp_path, lane="brc_lane_absent")
    assert result.returncode == 2, result.stdout + result.stderr


def test_sta_error_cannot_run(tmp_path):
    for mode in ("func", "shift"):
        text = (CASES / f"brc.{mode}.sdc").read_text()
        (tmp_path / f"brc.{mode}.sdc").write_text(text + "set_clock_latency -source\n")
    result = run_flat(tmp_path, constraints=tmp_path)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "stopped" in result.stdout


def test_constraint_on_nothing_cannot_run(tmp_path):
    for mode in ("func", "shift"):
        text = (CASES / f"brc.{mode}.sdc").read_text()
        (tmp_path / f"brc.{mode}.sdc").write_text(text + "set_input_delay -clock no_such_clock 10 [all_inputs]\n")
    result = run_flat(tmp_path, constraints=tmp_path)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "no_such_clock" in result.stdout


def test_estimate_never_passes(tmp_path):
    result = run_flat(tmp_path, "brc_lane", "brc", None, None, CASES, "--no-parasitics")
    assert result.returncode not in (0, 1, 2), result.stdout + result.stderr
    assert "ESTIMATE" in result.stdout
