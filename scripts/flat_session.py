"""OpenSTA sessions of the whole chip, both levels flat (flow/common/flat.tcl)."""

import os
import re
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TIME_LIMIT = 3600
# cells without timing that write_verilog keeps, linked as black boxes
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
BLACK_BOX = re.compile(r"module (\S+) not found\. Creating black box")
SDC_WARNING = re.compile(r"Warning \d+: \S+\.sdc line \d+, .*")
SPEF_WARNING = re.compile(r"Warning \d+: \S+\.spef line \d+, .*")
SRAM_NOTE = ("the SRAMs have a typical view only (fakeram7_64x28, fakeram7_64x256), read at every corner "
             "with the SDC's 10% derate, so figures of paths through them are estimates")


class CannotRun(Exception):
    pass


def add_arguments(parser):
    group = parser.add_argument_group("flat session")
    group.add_argument("--lane-netlist", default="build/brc_lane/6_final.v")
    group.add_argument("--top-netlist", default="build/brc/6_final.v")
    group.add_argument("--lane-spef", default="build/brc_lane/6_final.spef")
    group.add_argument("--top-spef", default="build/brc/6_final.spef")
    group.add_argument("--constraints", default="constraints", help="folder of brc.MODE.sdc")
    group.add_argument("--liberty", action="append", default=[],
                       help="read these Liberty files instead of the kit's three flavours and the SRAMs; "
                       "{corner} in a path stands for SS or FF")
    group.add_argument("--no-parasitics", action="store_true",
                       help="time without parasitics, as an estimate that exits with 3 at best")
    group.add_argument("--time-limit", type=int, default=TIME_LIMIT, help="seconds for each session")


def resolve(path):
    path = Path(path)
    return path if path.is_absolute() else ROOT / path


def check_inputs(args, modes, corners):
    needed = [("lane netlist", args.lane_netlist), ("top netlist", args.top_netlist)]
    if not args.no_parasitics:
        needed += [("lane SPEF", args.lane_spef), ("top SPEF", args.top_spef)]
    needed += [(f"{mode} constraints", Path(args.constraints) / f"brc.{mode}.sdc") for mode in modes]
    needed += [("Liberty file", path.replace("{corner}", corner)) for path in args.liberty for corner in corners]
    for what, path in needed:
        if not resolve(path).is_file():
            raise CannotRun(f"no {what} at {path}")


def session_env(args, mode, corner, report, out):
    env = dict(os.environ, CORNER=corner, MODE=mode, REPORT=report, OUT=str(out),
               LANE_NETLIST=str(resolve(args.lane_netlist)), TOP_NETLIST=str(resolve(args.top_netlist)),
               LANE_SPEF="" if args.no_parasitics else str(resolve(args.lane_spef)),
               TOP_SPEF="" if args.no_parasitics else str(resolve(args.top_spef)),
               SDC=str(resolve(Path(args.constraints) / f"brc.{mode}.sdc")))
    if args.liberty:
        env["LIBERTY"] = " ".join(str(resolve(path.replace("{corner}", corner))) for path in args.liberty)
    else:
        env.pop("LIBERTY", None)
    return env


def run_sessions(args, jobs, folder):
    """Run one sta session for each (mode, corner, report) side by side.

    Returns {(mode, corner): (figure lines as word lists, report text, SPEF warnings)}.
    """
    folder.mkdir(parents=True, exist_ok=True)
    running = []
    for mode, corner, report in jobs:
        stem = folder / f"{mode}_{corner}"
        out = stem.with_suffix(".txt")
        log = stem.with_suffix(".log")
        out.unlink(missing_ok=True)
        with open(log, "w") as handle:
            try:
                process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", "flow/common/flat.tcl"],
                                           cwd=ROOT, env=session_env(args, mode, corner, report, out),
                                           stdin=subprocess.DEVNULL, stdout=handle, stderr=subprocess.STDOUT)
            except OSError as error:
                for _, _, started, _, _ in running:
                    started.kill()
                    started.wait()
                raise CannotRun(f"sta cannot start: {error.strerror}")
        running.append((mode, corner, process, out, log))

    deadline = time.monotonic() + args.time_limit
    try:
        for mode, corner, process, _, log in running:
            try:
                process.wait(timeout=max(1.0, deadline - time.monotonic()))
            except subprocess.TimeoutExpired:
                raise CannotRun(f"sta {mode} {corner} timed out after {args.time_limit} s, see {log}")
    finally:
        for _, _, process, _, _ in running:
            if process.poll() is None:
                process.kill()
                process.wait()

    results = {}
    for mode, corner, process, out, log in running:
        text = log.read_text(errors="replace")
        boxes = sorted({name for name in BLACK_BOX.findall(text) if not PHYSICAL_ONLY.match(name)})
        if boxes:
            raise CannotRun(f"sta {mode} {corner} linked {', '.join(boxes[:3])} as black boxes, see {log}")
        # a constraint that matches nothing leaves its paths untimed
        unmatched = SDC_WARNING.findall(text)
        if unmatched:
            raise CannotRun(f"sta {mode} {corner}: {unmatched[0]}")
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        report = out.read_text(errors="replace") if out.is_file() else ""
        lines = [line.split()[1:] for line in report.splitlines() if line.startswith("flat: ")]
        if errors or ["done"] not in lines:
            reason = errors[0] if errors else f"exit code {process.returncode}, no end of report"
            raise CannotRun(f"sta {mode} {corner} stopped: {reason}, see {log}")
        results[(mode, corner)] = (lines, report, SPEF_WARNING.findall(text))
    return results


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"unparsed {what}: {text!r}")
