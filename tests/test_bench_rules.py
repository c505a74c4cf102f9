import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "link_timeout"
HELD_SAMPLE = ROOT / "tests" / "cases" / "acq_data" / "held_sample.patch"
CELL_FILES = (
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
)
PERIOD = "+period_ns=0.941"
GAP = re.compile(r"band 0 (up|down) after a gap of (\d+) cycles between rising edges of fclk"
                 r"(?:, link bit low on edge (\d+) and sticky error on edge (\d+) after the last)?")
ZERO_MISS = re.compile(r"acq(\d)_data [0-9a-fx]+ at cycle \d+ with acq\1_valid low, expected 0")


def tree(work, patches=()):
    """A copy of rtl/ and tb/ with patches applied."""
    shutil.copytree(ROOT / "rtl", work / "rtl")
    shutil.copytree(ROOT / "tb", work / "tb")
    for patch in patches:
        subprocess.run(["patch", "-p1", "-s", "-d", str(work), "-i", str(patch)], check=True)
    return work


def build(root):
    assert shutil.which("verilator"), "verilator is not on PATH"
    assert os.environ.get("FLOW_HOME"), "FLOW_HOME is not set"
    cells = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    listing = subprocess.run([sys.executable, str(ROOT / "scripts" / "rtl_files"), "brc"],
                             cwd=root, capture_output=True, text=True, check=True)
    sources = [root / name for name in listing.stdout.split()]
    sources += [ROOT / "tb" / "models" / "fakeram7_64x28.sv", ROOT / "tb" / "models" / "fakeram7_64x256.sv",
                root / "tb" / "brc_tb.sv"]
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
               "--top-module", "brc_tb", "-Mdir", str(root / "obj")]
    command += [str(path) for path in sources]
    for name in CELL_FILES:
        command += ["-v", str(cells / name)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=600)
    program = root / "obj" / "Vbrc_tb"
    assert result.returncode == 0 and program.is_file(), (result.stdout + result.stderr)[-4000:]
    return program


def run(program, test):
    result = subprocess.run([str(program), f"+test={test}", PERIOD], cwd=ROOT,
                            capture_output=True, text=True, check=False, timeout=120)
    return result.stdout + result.stderr


def outcomes(output):
    return {int(gap): (state, link, error) for state, gap, link, error in GAP.findall(output)}


# link timeout window (doc/specification.rst): up to 158 cycles up, from 163 down, edges 165 to 167
def test_timeout_run_passes():
    work = ROOT / "build" / "bench_rules" / "release"
    shutil.rmtree(work, ignore_errors=True)
    output = run(build(tree(work)), "timeout")
    assert "BENCH PASS" in output and "BENCH FAIL" not in output, output[-3000:]
    assert outcomes(output) == {
        158: ("up", "", ""), 159: ("up", "", ""), 160: ("up", "", ""),
        161: ("down", "165", "165"), 162: ("down", "165", "165"), 163: ("down", "165", "165"),
    }, output[-3000:]


@pytest.mark.parametrize("limit, message", [
    (157, "band 0 declared down after a gap of 158 cycles in fclk"),
    (163, "band 0 not declared down by edge 167 after a gap of 163 cycles in fclk"),
])
def test_timeout_outside_window_fails(limit, message):
    patch = CASES / f"timeout_{limit}.patch"
    assert patch.read_text().startswith("deliberate test fault")
    work = ROOT / "build" / "bench_rules" / f"timeout_{limit}"
    shutil.rmtree(work, ignore_errors=True)
    output = run(build(tree(work, [patch])), "timeout")
    assert message in output, output[-3000:]
    assert "BENCH FAIL" in output and "BENCH PASS" not in output


# acqN_data is 0 while acqN_valid is low, and the bench finds a lane that holds its last sample
def test_acq_data_zero_fails_on_held_sample():
    assert HELD_SAMPLE.read_text().startswith("deliberate test fault")
    work = ROOT / "build" / "bench_rules" / "held_sample"
    shutil.rmtree(work, ignore_errors=True)
    output = run(build(tree(work, [HELD_SAMPLE])), "stop")
    assert set(ZERO_MISS.findall(output)) == {"0", "1", "2", "3"}, output[-3000:]
    assert "BENCH FAIL" in output and "BENCH PASS" not in output


def test_acq_data_zero_passes():
    work = ROOT / "build" / "bench_rules" / "acq_data"
    shutil.rmtree(work, ignore_errors=True)
    output = run(build(tree(work)), "stop")
    assert not ZERO_MISS.search(output), output[-3000:]
    assert "BENCH PASS" in output and "BENCH FAIL" not in output, output[-3000:]
