import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "reset_x_check"
CASES = ROOT / "tests" / "cases" / "reset_x"
WORK = ROOT / "build" / "reset_x"


def run_check(rtl_root, out, env=None, extra=()):
    command = [sys.executable, str(CHECK), "--rtl-root", str(rtl_root), "--out", str(out), *extra]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=120, env=env)


def test_rtl_passes():
    result = run_check(ROOT, WORK / "good")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "RESET-X PASS" in result.stdout


# each patch removes the reset of a flop behind the output it is named after
@pytest.mark.parametrize("output", ["cmd_ready", "status"])
def test_missing_reset_fails(output):
    copy = WORK / "bad" / output
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    patch = CASES / f"{output}.patch"
    assert patch.read_text().startswith("deliberate test fault")
    subprocess.run(["patch", "-p1", "-s", "-d", str(copy), "-i", str(patch)], check=True)

    result = run_check(copy, copy / "out")
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"FAIL {output} = " in result.stdout
    assert "RESET-X FAIL" in result.stdout


# release 1.1 leaves acqN_data unknown after reset; the patch of release 1.2 zeroes it
def test_acq_data_zero_fails_on_held_sample():
    copy = WORK / "acq_data_held"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    patch = ROOT / "tests" / "cases" / "acq_data" / "held_sample.patch"
    assert patch.read_text().startswith("deliberate test fault")
    subprocess.run(["patch", "-p1", "-s", "-d", str(copy), "-i", str(patch)], check=True)

    result = run_check(copy, copy / "out", extra=["--acq-data-zero"])
    assert result.returncode == 1, result.stdout + result.stderr
    for band in range(4):
        assert f"FAIL acq{band}_data = " in result.stdout
    assert "FAIL acq0_valid" not in result.stdout
    assert "RESET-X FAIL" in result.stdout


def test_acq_data_zero_passes():
    result = run_check(ROOT, WORK / "acq_data", extra=["--acq-data-zero"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "RESET-X PASS: control outputs and acqN_data known" in result.stdout


def test_missing_kit_fails():
    env = {name: value for name, value in os.environ.items() if name != "FLOW_HOME"}
    result = run_check(ROOT, WORK / "no_kit", env=env)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "RESET-X FAIL: cannot run" in result.stdout
