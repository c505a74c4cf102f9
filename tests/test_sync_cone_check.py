import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "sync_cone_check"
CASES = ROOT / "tests" / "cases" / "sync_cone"
KIT = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = [KIT / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
           KIT / "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
           KIT / "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"]
GOOD = (CASES / "good.v").read_text()


@pytest.fixture(autouse=True)
def needs_kit():
    if not KIT.is_dir():
        pytest.fail(f"no ASAP7 kit at {KIT}")


def run_check(netlist):
    command = [sys.executable, str(CHECK), str(netlist)]
    for path in LIBERTY:
        command += ["--liberty", str(path)]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=120)


def variant(tmp_path, old, new):
    assert GOOD.count(old) == 1, old
    path = tmp_path / "variant.v"
    path.write_text(GOOD.replace(old, new))
    return path


def test_good_netlist_passes():
    result = run_check(CASES / "good.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SYNC-CONE PASS: 1 first stages reach 1 scan flops, only at D" in result.stdout
    assert "1 clock gate enables" in result.stdout


def test_first_stage_reaching_scan_input_fails():
    result = run_check(CASES / "bad_si.v")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL u_sync.meta_sync_reg reaches u_core.gated_reg/SI" in result.stdout
    assert "SYNC-CONE FAIL" in result.stdout


FAULTS = {
    "scan enable": ("    .D(next),\n    .SE(se_leaf),", "    .D(next),\n    .SE(next),", "a scan flop's SE"),
    "scan flop clock": ("  SDFHx1_ASAP7_75t_R \\u_core.state_reg  (.CLK(clk),",
                        "  SDFHx1_ASAP7_75t_R \\u_core.state_reg  (.CLK(next),", "a scan flop's clock"),
    "flop clock": ("  DFFHQNx1_ASAP7_75t_R \\u_sync.q_sync_reg  (.CLK(clk),",
                   "  DFFHQNx1_ASAP7_75t_R \\u_sync.q_sync_reg  (.CLK(\\u_sync.meta ),", "a flop's clock"),
    "gate clock": ("  ICGx1_ASAP7_75t_R \\u_core.u_gate  (.CLK(clk),",
                   "  ICGx1_ASAP7_75t_R \\u_core.u_gate  (.CLK(next),", "a clock gate's clock"),
    "gate not held": ("    .ENA(synced_n),\n    .SE(se_leaf),", "    .ENA(synced_n),\n    .SE(sample),",
                      "a clock gate that scan_en does not hold open"),
    "inverted scan enable": ("  BUFx2_ASAP7_75t_R scan_en_buffer", "  INVx1_ASAP7_75t_R scan_en_buffer",
                             "a scan flop whose SE is not scan_en"),
    "latch": ("  TAPCELL_ASAP7_75t_R TAP_0 ();",
              "  DLLx1_ASAP7_75t_R lockup (.CLK(clk),\n    .D(next),\n    .Q(spare));", "a latch"),
    "scan out": ("  assign scan_out[0] = gated_n;", "  assign scan_out[0] = synced_n;", "a scan_out port scan_out[0]"),
    "first stage in a chain": ("  DFFHQNx1_ASAP7_75t_R \\u_sync.meta_sync_reg  (.CLK(clk),\n    .D(launch_n),",
                               "  SDFHx1_ASAP7_75t_R \\u_sync.meta_sync_reg  (.CLK(clk),\n    .D(launch_n),\n"
                               "    .SE(se_leaf),\n    .SI(scan_in[1]),", "is a scan flop, so it sits in a chain"),
}


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_each_forbidden_reach_fails(tmp_path, fault):
    old, new, message = FAULTS[fault]
    result = run_check(variant(tmp_path, old, new))
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout, result.stdout


def test_no_first_stage_fails(tmp_path):
    result = run_check(variant(tmp_path, "\\u_sync.meta_sync_reg ", "\\u_sync.first_reg "))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no instance matches" in result.stdout


@pytest.mark.parametrize("old, new", [
    ("  wire next;", "  supply1 next;"),
    ("    .B(sample),", "    .B({sample, next}),"),
    ("endmodule", "endmodule\nmodule spare ();\nendmodule"),
])
def test_unparsed_line_cannot_run(tmp_path, old, new):
    result = run_check(variant(tmp_path, old, new))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "SYNC-CONE FAIL: cannot run" in result.stdout
    assert "line " in result.stdout


def test_unknown_cell_cannot_run(tmp_path):
    result = run_check(variant(tmp_path, "AND2x2_ASAP7_75t_R", "AND2x9_ASAP7_75t_R"))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "AND2x9_ASAP7_75t_R is in no Liberty file read" in result.stdout


def test_missing_netlist_cannot_run(tmp_path):
    result = run_check(tmp_path / "absent.v")
    assert result.returncode == 2, result.stdout + result.stderr


def run_ports(netlist, *patterns):
    command = [sys.executable, str(CHECK), str(netlist), "--ports", *patterns]
    for path in LIBERTY:
        command += ["--liberty", str(path)]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=120)


def test_port_reaching_only_data_inputs_passes():
    result = run_ports(CASES / "good.v", "sample")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SYNC-CONE PASS: 1 input ports reach 2 scan flops, only at D" in result.stdout


def test_port_reaching_scan_input_fails():
    result = run_ports(CASES / "good.v", "scan_in*")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL scan_in[0] reaches u_front.launch_reg/SI" in result.stdout


def test_unmatched_port_pattern_fails():
    result = run_ports(CASES / "good.v", "adc_data*")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no input port matches adc_data*" in result.stdout
