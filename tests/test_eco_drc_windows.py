import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KLAYOUT_PYTHON = "/opt/eda/bin/python3"

# a 40 x 20 um die in 8 windows of 10 um, two of them drawn
DEF = "VERSION 5.8 ;\nDESIGN lane ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 40000 20000 ) ;\nEND DESIGN\n"

WRITE_WINDOW = r"""
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("lane")
x0, y0, x1, y1 = (float(value) for value in sys.argv[2:6])
for layer in [int(value) for value in sys.argv[6].split(",")]:
    index = layout.layer(layer, 0)
    top.shapes(index).insert(db.DBox(x0, y0, x1, y1))
top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 40, 20))
layout.write(sys.argv[1])
"""


def make_run(folder, windows, status="pass", layers="19,25,30"):
    drc = folder / "drc"
    drc.mkdir(parents=True)
    for number, (column, row) in enumerate(windows):
        box = [column * 10 - 0.6, row * 10 - 0.6, column * 10 + 10.6, row * 10 + 10.6]
        box = [max(box[0], 0), max(box[1], 0), min(box[2], 40), min(box[3], 20)]
        subprocess.run([KLAYOUT_PYTHON, "-c", WRITE_WINDOW, str(drc / f"window{number}.gds"), *map(str, box),
                        layers], check=True)
    notes = [f"the deck ran on {len(windows)} of the die's 8 windows; --seed draws others"]
    (folder / "report.json").write_text(json.dumps({"checks": {"drc": {"status": status, "notes": notes}}}))


def run(tmp_path, changes, *runs):
    (tmp_path / "lane.def").write_text(DEF)
    (tmp_path / "changes.tsv").write_text(changes)
    command = [sys.executable, str(ROOT / "scripts" / "eco_drc_windows"), "--changes", str(tmp_path / "changes.tsv"),
               "--def", str(tmp_path / "lane.def"), "--python", KLAYOUT_PYTHON]
    for seed, folder in runs:
        command += ["--run", f"{seed}={folder}"]
    return subprocess.run(command, capture_output=True, text=True, check=False)



def test_every_changed_window_checked(tmp_path):
    make_run(tmp_path / "seed1", [(0, 0), (3, 1)])
    make_run(tmp_path / "seed2", [(1, 0), (2, 1)])
    result = run(tmp_path, "cell\ta\t1\t1\t2\t2\nwire\tn\t12\t2\t14\t3\n",
                 ("1", tmp_path / "seed1"), ("2", tmp_path / "seed2"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "grid 4 x 2, 2 windows hold a change" in result.stdout
    assert "window column 0 row 0: 1" in result.stdout
    assert "window column 1 row 0: 2" in result.stdout


def test_a_changed_window_left_unchecked_fails(tmp_path):
    make_run(tmp_path / "seed1", [(0, 0), (3, 1)])
    result = run(tmp_path, "wire\tn\t25\t15\t27\t16\n", ("1", tmp_path / "seed1"))
    assert result.returncode == 1
    assert "window column 2 row 1: not checked" in result.stdout


def test_a_window_without_vias_or_m2_checks_nothing(tmp_path):
    make_run(tmp_path / "seed1", [(0, 0)], layers="19,30")
    result = run(tmp_path, "cell\ta\t1\t1\t2\t2\n", ("1", tmp_path / "seed1"))
    assert result.returncode == 1
    assert "seed 1: 1 windows without vias or M2 are left out" in result.stdout
    assert "window column 0 row 0: not checked" in result.stdout


def test_an_unparsed_change_cannot_run(tmp_path):
    make_run(tmp_path / "seed1", [(0, 0)])
    result = run(tmp_path, "cell a 1 1 2\n", ("1", tmp_path / "seed1"))
    assert result.returncode == 2
    assert "unparsed line" in result.stdout


def test_a_failed_drc_run_cannot_count(tmp_path):
    make_run(tmp_path / "seed1", [(0, 0)], status="fail")
    result = run(tmp_path, "cell\ta\t1\t1\t2\t2\n", ("1", tmp_path / "seed1"))
    assert result.returncode == 2
    assert "did not pass" in result.stdout


# a 1 x 1 um cell placed in window column 2 row 1 of the 40 x 20 um die
LEF = "MACRO BUFx2_SL\n  CLASS CORE ;\n  SIZE 1.0 BY 1.0 ;\nEND BUFx2_SL\n"
TOP_DEF = DEF.replace("END DESIGN", "COMPONENTS 1 ;\n    - buf1 BUFx2_SL + PLACED ( 25000 15000 ) FS ;\nEND COMPONENTS\nEND DESIGN")
SWAPS = "instance\tfrom\tto\tendpoint\tslack_before_ps\nbuf1\tBUFx2_L\tBUFx2_SL\tu_lane0/a\t-0.17\n"


def run_swaps(tmp_path, gds, older, *runs):
    (tmp_path / "top.def").write_text(TOP_DEF)
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "changes.tsv").write_text("cell\ta\t1\t1\t2\t2\n")
    (tmp_path / "swaps.tsv").write_text(SWAPS)
    command = [sys.executable, str(ROOT / "scripts" / "eco_drc_windows"), "--changes", str(tmp_path / "changes.tsv"),
               "--def", str(tmp_path / "top.def"), "--swaps", str(tmp_path / "swaps.tsv"),
               "--lef", str(tmp_path / "cells.lef"), "--gds", str(gds), "--python", KLAYOUT_PYTHON]
    for digest in older:
        command += ["--older-gds", digest]
    for seed, folder in runs:
        command += ["--run", f"{seed}={folder}"]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def read_gds(folder, digest):
    report = json.loads((folder / "report.json").read_text())
    report["inputs"] = {"build/top/6_final.gds": digest}
    (folder / "report.json").write_text(json.dumps(report))


def test_a_swapped_cell_checked_on_the_judged_gds(tmp_path):
    gds = tmp_path / "final.gds"
    gds.write_bytes(b"new")
    make_run(tmp_path / "seed1", [(0, 0), (2, 1)])
    read_gds(tmp_path / "seed1", hashlib.sha256(b"new").hexdigest())
    result = run_swaps(tmp_path, gds, [], ("1", tmp_path / "seed1"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "window column 2 row 1 (swapped cell): 1" in result.stdout
    assert "2 of 2 changed windows checked" in result.stdout


def test_a_run_on_an_older_gds_does_not_count_for_a_swapped_cell(tmp_path):
    gds = tmp_path / "final.gds"
    gds.write_bytes(b"new")
    old = hashlib.sha256(b"old").hexdigest()
    make_run(tmp_path / "seed1", [(0, 0), (2, 1)])
    read_gds(tmp_path / "seed1", old)
    result = run_swaps(tmp_path, gds, [old], ("1", tmp_path / "seed1"))
    assert result.returncode == 1
    assert "window column 0 row 0: 1" in result.stdout
    assert "window column 2 row 1 (swapped cell): not checked" in result.stdout
    assert "seed 1: 1 of its 2 windows hold a change that it counts for" in result.stdout


def test_a_run_on_an_unnamed_gds_cannot_run(tmp_path):
    gds = tmp_path / "final.gds"
    gds.write_bytes(b"new")
    make_run(tmp_path / "seed1", [(0, 0), (2, 1)])
    read_gds(tmp_path / "seed1", hashlib.sha256(b"other").hexdigest())
    result = run_swaps(tmp_path, gds, [], ("1", tmp_path / "seed1"))
    assert result.returncode == 2
    assert "read neither" in result.stdout
