import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eco"


def run(script, *args):
    command = [sys.executable, str(ROOT / "scripts" / script), *map(str, args)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def renamed_netlist(tmp_path):
    netlist = tmp_path / "patched.v"
    shutil.copy(CASES / "patched.v", netlist)
    result = run("eco_names.py", netlist, CASES / "names")
    assert result.returncode == 0, result.stdout + result.stderr
    return netlist


def test_names_take_the_release_names(tmp_path):
    text = renamed_netlist(tmp_path).read_text()
    assert "\\out_data[0]_reg  (" in text
    assert "\\out_data[1]_reg  (" in text
    assert "u_end.sample" not in text


def test_names_fail_on_a_rule_that_matches_nothing(tmp_path):
    netlist = renamed_netlist(tmp_path)
    result = run("eco_names.py", netlist, CASES / "names")
    assert result.returncode != 0
    assert "matched no instance" in result.stderr


def test_names_fail_on_a_name_that_exists(tmp_path):
    netlist = tmp_path / "patched.v"
    shutil.copy(CASES / "patched.v", netlist)
    rules = tmp_path / "names"
    rules.write_text("^u_end\\.sample\\[0\\]_reg$ valid_reg\n")
    result = run("eco_names.py", netlist, rules)
    assert result.returncode != 0
    assert "exists already" in result.stderr


def test_cones_stop_at_registers(tmp_path):
    netlist = renamed_netlist(tmp_path)
    out = tmp_path / "cones.tcl"
    result = run("eco_cones.py", netlist, CASES / "endpoints", out)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 endpoints, 3 cells, 3 sources" in result.stdout
    text = out.read_text()
    assert "{eco_11} NOR2x1_ASAP7_75t_R {A {eco_04} B {_02_} Y {eco_out_data_0}}" in text
    assert "{{_01_} {leaf} {valid_reg} {QN}}" in text
    assert "{{_03_} {leaf} {out_data[1]_reg} {QN}}" in text
    assert "{{port} {out_data[1]} {eco_out_data_1}}" in text
    # the inverter of out_valid lies outside the changed cones
    assert "_13_" not in text


def test_cones_fail_on_an_endpoint_that_matches_nothing(tmp_path):
    netlist = renamed_netlist(tmp_path)
    endpoints = tmp_path / "endpoints"
    endpoints.write_text("out_bus[*]\n")
    result = run("eco_cones.py", netlist, endpoints, tmp_path / "cones.tcl")
    assert result.returncode != 0
    assert "matches no output port or register" in result.stderr


def test_cones_fail_on_an_unparsed_line(tmp_path):
    netlist = tmp_path / "patched.v"
    netlist.write_text((CASES / "patched.v").read_text().replace("    .A(_04_),\n", "    .A(_04_)) junk\n", 1))
    result = run("eco_cones.py", netlist, CASES / "endpoints", tmp_path / "cones.tcl")
    assert result.returncode != 0
    assert "unparsed line" in result.stderr


def test_splice_takes_the_routed_nets(tmp_path):
    out = tmp_path / "spliced.def"
    result = run("eco_splice.py", CASES / "placed.def", CASES / "routed.def", CASES / "nets.txt", out)
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text()
    assert "+ ROUTED M2 ( 0 0 ) ( 100 * )" in text
    assert "+ ROUTED M3 ( 5 5 ) ( * 200 )" in text
    assert text.count("    - ") == 4


def test_splice_fails_on_a_net_left_unrouted(tmp_path):
    result = run("eco_splice.py", CASES / "placed.def", CASES / "unrouted.def", CASES / "nets.txt",
                 tmp_path / "spliced.def")
    assert result.returncode != 0
    assert "net changed has no wiring" in result.stderr


def test_abstract_fault_cannot_run_without_the_lane(tmp_path):
    # no database or view: the planted-fault run fails, it is never a pass
    result = run("eco_abstract_fault", "--lane", tmp_path / "none", "--work", tmp_path / "work")
    assert result.returncode == 1
    assert "FAIL, cannot run: missing" in result.stdout
