import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CELL_FILES = (
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
)
PERIOD = "+period_ns=0.941"
MISS = re.compile(r"adc capture band (\d) (rising|falling) edge \d+ takes \w+, not \w+ launched on the "
                  r"(rising|falling) edge before( \(it is the word of the \2 edge a period earlier\))?")
COUNT = re.compile(r"adc capture band (\d): (\d+) rising and (\d+) falling edges took the word of the opposite edge")


@pytest.fixture(scope="module")
def bench(tmp_path_factory):
    assert shutil.which("verilator"), "verilator is not on PATH"
    assert os.environ.get("FLOW_HOME"), "FLOW_HOME is not set"
    cells = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    listing = subprocess.run([sys.executable, str(ROOT / "scripts" / "rtl_files"), "brc"],
                             cwd=ROOT, capture_output=True, text=True, check=True)
    sources = [ROOT / name for name in listing.stdout.split()]
    sources += [ROOT / "tb" / "models" / "fakeram7_64x28.sv", ROOT / "tb" / "models" / "fakeram7_64x256.sv",
                ROOT / "tb" / "brc_tb.sv"]
    work = tmp_path_factory.mktemp("adc_capture")
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
               "--top-module", "brc_tb", "-Mdir", str(work / "obj")]
    command += [str(path) for path in sources]
    for name in CELL_FILES:
        command += ["-v", str(cells / name)]
    build = subprocess.run(command, capture_output=True, text=True, check=False, timeout=600)
    program = work / "obj" / "Vbrc_tb"
    assert build.returncode == 0 and program.is_file(), (build.stdout + build.stderr)[-4000:]
    return program


def run(program, *plusargs, cwd=ROOT):
    result = subprocess.run([str(program), *plusargs, PERIOD], cwd=cwd,
                            capture_output=True, text=True, check=False, timeout=120)
    return result.stdout + result.stderr


def test_source_on_time_passes(bench):
    output = run(bench, "+test=workload")
    assert not MISS.search(output), output[-3000:]
    counts = {int(band): (int(rising), int(falling)) for band, rising, falling in COUNT.findall(output)}
    assert sorted(counts) == [0, 1, 2, 3], output[-3000:]
    assert all(rising > 1000 and falling > 1000 for rising, falling in counts.values()), counts


# each word one unit interval late, so every edge takes the word of the same edge a period before
def test_late_source_fails(bench):
    output = run(bench, "+test=workload", "+adc_late")
    misses = MISS.findall(output)
    assert misses, output[-3000:]
    assert all(other != edge and earlier for _, edge, other, earlier in misses), misses
    assert {band for band, _, _, _ in misses} == {"0", "1", "2", "3"}, misses
    assert {edge for _, edge, _, _ in misses} == {"rising", "falling"}, misses
    assert "BENCH FAIL" in output and "BENCH PASS" not in output


# band 2's fclk never runs, so its capture is never checked and the run must fail
def test_unchecked_band_fails(bench, tmp_path):
    cases = tmp_path / "tests" / "cases"
    cases.mkdir(parents=True)
    script = [(0x06, 0, 0, 5000), (0x32, 2, 0, 0), (0x05, 0, 0, 0), (0x11, 0, 0, 100), (0x00, 0, 0, 0)]
    (cases / "stopped_script.hex").write_text(
        "".join(f"{op:02x}{band:02x}{field:04x}{value:08x}\n" for op, band, field, value in script))
    samples = 200
    words = [sum(((n * 37 + band * 1000 + 1) & 0xFFFFF) << (21 * band) for band in range(4)) for n in range(samples)]
    (cases / "stopped_adc.hex").write_text(f"{samples:021x}\n" + "".join(f"{word:021x}\n" for word in words))
    (cases / "stopped_expect.hex").write_text("00000000\n")

    output = run(bench, "+test=stopped", cwd=tmp_path)
    counts = {int(band): (int(rising), int(falling)) for band, rising, falling in COUNT.findall(output)}
    assert counts.get(2) == (0, 0), output[-3000:]
    assert all(min(counts[band]) > 0 for band in (0, 1, 3)), counts
    assert "adc capture of band 2 never checked on both edges" in output
    assert "adc capture of band 0 " not in output
    assert "BENCH FAIL" in output and "BENCH PASS" not in output
