"""scripts/full_signoff with every tool it calls replaced by a stub that logs
its call, and fails where the test says so."""
import os
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
STUB = """#!/bin/sh
echo "$(basename "$0") $*" >> "$CALLS"
for word in $FAIL; do
  case " $(basename "$0") $* " in *" $word "*) exit 1 ;; esac
done
exit 0
"""
ALL = ["build_brc_lane", "build_brc", "signoff_brc", "scan_shift", "reset_x", "flat_timing",
       "signoff_brc_lane", "targets", "capture"]


def run(tmp_path, fail=""):
    tree = tmp_path / "tree"
    (tree / "scripts").mkdir(parents=True)
    shutil.copy(ROOT / "scripts" / "full_signoff", tree / "scripts" / "full_signoff")
    stubs = tmp_path / "bin"
    stubs.mkdir()
    for name in ("make", "signoff"):
        (stubs / name).write_text(STUB)
        (stubs / name).chmod(0o755)
    for name in ("scan_shift_check", "reset_x_check", "flat_timing", "targets", "capture_report"):
        (tree / "scripts" / name).write_text(STUB)
        (tree / "scripts" / name).chmod(0o755)
    calls = tmp_path / "calls"
    env = dict(os.environ, PATH=f"{stubs}:{os.environ['PATH']}", CALLS=str(calls), FAIL=fail, THREADS="3")
    result = subprocess.run(["bash", str(tree / "scripts" / "full_signoff")], capture_output=True, text=True, env=env, check=False)
    return result, calls.read_text().splitlines() if calls.exists() else []


def verdicts(result):
    lines = {}
    for line in result.stdout.splitlines():
        for word in ("ok", "FAILED", "NOT RUN"):
            if line.startswith(word + " "):
                lines[line[len(word) + 1:].split()[0]] = word
    return lines


def test_every_step_runs_once_and_passes(tmp_path):
    result, calls = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdicts(result) == {name: "ok" for name in ALL}
    assert "9 passed, 0 failed" in result.stdout
    assert len(calls) == 9
    assert "reset_x_check --acq-data-zero" in calls


def test_a_failed_check_is_a_miss_and_its_track_goes_on(tmp_path):
    result, calls = run(tmp_path, fail="signoff/brc.toml")
    assert result.returncode == 1
    found = verdicts(result)
    assert found["signoff_brc"] == "FAILED"
    assert all(found[name] == "ok" for name in ALL if name != "signoff_brc")
    assert "missed: FAILED signoff_brc" in result.stdout
    assert "8 passed, 1 failed" in result.stdout


def test_a_failed_top_build_stops_what_needs_the_top(tmp_path):
    result, calls = run(tmp_path, fail="brc-final")
    assert result.returncode == 1
    found = verdicts(result)
    needs_top = ["signoff_brc", "scan_shift", "reset_x", "flat_timing", "targets", "capture"]
    assert found["build_brc"] == "FAILED"
    assert all(found[name] == "NOT RUN" for name in needs_top)
    assert all(found[name] == "ok" for name in ["build_brc_lane", "signoff_brc_lane"])
    assert not any("targets" in call for call in calls)


def test_a_failed_lane_build_runs_nothing_else(tmp_path):
    result, calls = run(tmp_path, fail="LEVEL=brc_lane")
    assert result.returncode == 1
    found = verdicts(result)
    assert found["build_brc_lane"] == "FAILED"
    assert all(found[name] == "NOT RUN" for name in ALL[1:])
    assert len(calls) == 1
    assert "0 passed, 9 failed" in result.stdout
