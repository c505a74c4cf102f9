import hashlib
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def stamp_line(path):
    return f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}\n"


def setup_levels(tmp_path):
    views = tmp_path / "views"
    lane = tmp_path / "lane"
    top = tmp_path / "top"
    for folder in (views, lane, top):
        folder.mkdir()
    (views / "brc_lane.lef").write_text("MACRO brc_lane\nEND brc_lane\n")
    for corner in ("SS", "TT", "FF"):
        (views / f"brc_lane_{corner}.lib").write_text(f"library (brc_lane_{corner}) {{ }}\n")
    (lane / "6_final.gds").write_bytes(b"lane layout")
    (top / "top_floorplan.stamp").write_text(stamp_line(views / "brc_lane.lef"))
    (top / "top_final.stamp").write_text(stamp_line(lane / "6_final.gds"))
    return views, lane, top


def run_make(tmp_path, views, lane, top, *targets):
    out = tmp_path / "handoff"
    command = ["make", "--no-print-directory", "-f", "flow/handoff.mk", f"HANDOFF_DIR={out}",
               f"RELEASE=1.1", f"HANDOFF_LANE_VIEWS={views}", f"HANDOFF_LANE={lane}", f"HANDOFF_TOP={top}"]
    command += [str(out / target) for target in targets]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=False), out


def test_views_the_top_read_are_handed_off(tmp_path):
    views, lane, top = setup_levels(tmp_path)
    result, out = run_make(tmp_path, views, lane, top, "brc_lane.lef", "brc_lane.gds", "brc_lane_TT.lib")
    assert result.returncode == 0, result.stdout + result.stderr
    assert (out / "brc_lane.lef").read_bytes() == (views / "brc_lane.lef").read_bytes()
    assert (out / "brc_lane.gds").read_bytes() == b"lane layout"


def test_abstract_the_top_was_not_built_on_is_refused(tmp_path):
    views, lane, top = setup_levels(tmp_path)
    (views / "brc_lane.lef").write_text("MACRO brc_lane\n  CLASS BLOCK ;\nEND brc_lane\n")
    result, out = run_make(tmp_path, views, lane, top, "brc_lane.lef")
    assert result.returncode != 0
    assert f"{views}/brc_lane.lef is not the brc_lane.lef that {top}/top_floorplan.stamp records" in result.stdout
    assert not (out / "brc_lane.lef").exists()


def test_lane_layout_the_top_did_not_merge_is_refused(tmp_path):
    views, lane, top = setup_levels(tmp_path)
    (lane / "6_final.gds").write_bytes(b"another lane layout")
    result, out = run_make(tmp_path, views, lane, top, "brc_lane.gds")
    assert result.returncode != 0
    assert "is not the 6_final.gds that" in result.stdout
    assert not (out / "brc_lane.gds").exists()
