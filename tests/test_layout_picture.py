import importlib.util
import subprocess
import sys
from pathlib import Path

import klayout.lay as lay

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "layout_picture.py"
CASES = ROOT / "tests" / "cases" / "layout_picture"
LEFS = ["--lef", str(CASES / "tech.lef"), "--lef", str(CASES / "cells.lef")]

spec = importlib.util.spec_from_file_location("layout_picture", SCRIPT)
layout_picture = importlib.util.module_from_spec(spec)
spec.loader.exec_module(layout_picture)


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True, check=False)


def colours_in(png):
    image = lay.PixelBuffer.read_png(str(png))
    return {image.pixel(x, y) & 0xFFFFFF for y in range(image.height()) for x in range(image.width())}


def make_database(folder, with_grid):
    # a gcell grid as global route leaves it, with one gcell over capacity on M3
    grid = """
set block [ord::get_db_block]
set grid [odb::dbGCellGrid_create $block]
$grid addGridPatternX 0 4 5000
$grid addGridPatternY 0 4 4000
set tech [ord::get_db_tech]
foreach name {M2 M3} {
  set layer [$tech findLayer $name]
  for {set x 0} {$x < 4} {incr x} {
    for {set y 0} {$y < 4} {incr y} {
      $grid setCapacity $layer $x $y 10
      $grid setUsage $layer $x $y 5
    }
  }
}
$grid setUsage [$tech findLayer M3] 3 3 15
"""
    database = folder / ("grid.odb" if with_grid else "placed.odb")
    script = folder / "make.tcl"
    script.write_text(f"read_lef {CASES / 'tech.lef'}\nread_lef {CASES / 'cells.lef'}\nread_def {CASES / 'lane.def'}\n"
                      + (grid if with_grid else "") + f"write_db {database}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, check=True)
    return database


def test_lane_cells_take_the_unit_of_their_name_or_neighbours(tmp_path):
    png = tmp_path / "lane.png"
    result = run("lane", str(CASES / "lane.def"), str(png), *LEFS)
    assert result.returncode == 0, result.stderr
    assert "brc_lane: 6 logic cells" in result.stdout
    assert "u_fft" in result.stdout and "named 1, by connectivity 1" in result.stdout
    assert "clock tree" in result.stdout
    colours = colours_in(png)
    for colour in layout_picture.PALETTE[:3] + [layout_picture.FIXED_COLOURS["clock tree"]]:
        assert int(colour[1:], 16) in colours, colour


def test_lane_without_unit_names_fails(tmp_path):
    png = tmp_path / "lane.png"
    result = run("lane", str(CASES / "lane_unnamed.def"), str(png), *LEFS)
    assert result.returncode == 1
    assert "no cell carries a unit name" in result.stderr
    assert not png.exists()


def test_lane_with_eco_changes_draws_them_over_faded_cells(tmp_path):
    changes = tmp_path / "changes.tsv"
    changes.write_text("cell\teco_1\t2.0\t2.0\t4.0\t3.0\nwire\tn\t5.0\t1.0\t5.1\t9.0\n")
    png = tmp_path / "lane.png"
    result = run("lane", str(CASES / "lane.def"), str(png), "--changes", str(changes), *LEFS)
    assert result.returncode == 0, result.stderr
    colours = colours_in(png)
    for colour in (layout_picture.FADED, layout_picture.OVERFLOW):
        assert int(colour[1:], 16) in colours, colour
    assert int(layout_picture.PALETTE[0][1:], 16) not in colours


def test_lane_with_unparsed_changes_fails(tmp_path):
    changes = tmp_path / "changes.tsv"
    changes.write_text("cell eco_1 2 2 4 3\n")
    png = tmp_path / "lane.png"
    result = run("lane", str(CASES / "lane.def"), str(png), "--changes", str(changes), *LEFS)
    assert result.returncode == 1
    assert "unparsed line" in result.stderr
    assert not png.exists()


def test_top_draws_lanes_srams_keepout_and_m7(tmp_path):
    png = tmp_path / "top.png"
    result = run("top", str(CASES / "top.def"), str(CASES / "lane.def"), str(png), *LEFS)
    assert result.returncode == 0, result.stderr
    assert "brc: 2 M7 shapes, 1 keep-out, 1 SRAMs, 2 lanes" in result.stdout
    assert "port buffers" in result.stdout
    assert png.stat().st_size > 0


def test_top_without_lanes_fails(tmp_path):
    png = tmp_path / "top.png"
    result = run("top", str(CASES / "top_no_lanes.def"), str(CASES / "lane.def"), str(png), *LEFS)
    assert result.returncode == 1
    assert "no instance of brc_lane" in result.stderr
    assert not png.exists()


def test_mirrored_lane_keeps_its_placement_corner():
    lane = layout_picture.Component("u_lane1", "brc_lane", 36000, 12000, "FN")
    assert layout_picture.transform((1000, 1000, 4000, 2000), lane, (20000, 16000)) == (52000, 13000, 55000, 14000)
    lane = layout_picture.Component("u_lane0", "brc_lane", 2000, 12000, "N")
    assert layout_picture.transform((1000, 1000, 4000, 2000), lane, (20000, 16000)) == (3000, 13000, 6000, 14000)


def test_congestion_from_the_gcell_grid(tmp_path):
    png = tmp_path / "congestion.png"
    result = run("congestion", str(make_database(tmp_path, True)), str(png))
    assert result.returncode == 0, result.stderr
    assert "16 gcells on M2:H M3:V; worst 150.0%, 1 above 90%, 1 over capacity" in result.stdout
    assert int(layout_picture.OVERFLOW[1:], 16) in colours_in(png)


def test_congestion_before_global_route_fails(tmp_path):
    png = tmp_path / "congestion.png"
    result = run("congestion", str(make_database(tmp_path, False)), str(png))
    assert result.returncode == 1
    assert "gcell grid" in result.stderr
    assert not png.exists()
