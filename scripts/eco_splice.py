#!/usr/bin/env python3
"""Put the wiring of the rerouted nets from the ECO's scratch routing DEF into
the placed ECO DEF, whose other nets keep their release wiring."""
import argparse
import re
import sys
from pathlib import Path


class SpliceError(Exception):
    pass


def sections(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None or end < start:
        raise SpliceError(f"no {name} section")
    return start, end


def net_entries(lines, start, end):
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        if line.startswith("    - "):
            current = line.split()[1]
            entries[current] = [line]
            order.append(current)
        elif current is None:
            raise SpliceError(f"line {index + 1} lies outside a net: {line.strip()}")
        else:
            entries[current].append(line)
    return entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", type=Path, help="DEF of the placed ECO, changed nets unrouted")
    parser.add_argument("routed", type=Path, help="DEF of the scratch routing session")
    parser.add_argument("nets", type=Path, help="names of the changed nets, one a line")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    try:
        placed = args.placed.read_text().splitlines(keepends=True)
        routed = args.routed.read_text().splitlines(keepends=True)
        names = [line.strip() for line in args.nets.read_text().splitlines() if line.strip()]
        if not names:
            raise SpliceError(f"{args.nets} names no net")

        placed_vias = placed[slice(*sections(placed, "VIAS"))]
        routed_vias = routed[slice(*sections(routed, "VIAS"))]
        if placed_vias != routed_vias:
            raise SpliceError("the routing session added vias of its own")

        start, end = sections(placed, "NETS")
        entries, order = net_entries(placed, start, end)
        routed_entries, _ = net_entries(routed, *sections(routed, "NETS"))
        for name in names:
            def_name = re.sub(r"([\[\]])", r"\\\1", name) if name not in entries else name
            if def_name not in entries:
                raise SpliceError(f"net {name} is not in {args.placed}")
            if def_name not in routed_entries:
                raise SpliceError(f"net {name} is not in {args.routed}")
            entry = routed_entries[def_name]
            pins = sum(line.count("( ") for line in entries[def_name])
            if not any("+ ROUTED" in line for line in entry) and pins > 1:
                raise SpliceError(f"net {name} has no wiring in {args.routed}")
            entries[def_name] = entry
    except SpliceError as error:
        sys.exit(f"eco_splice: {error}")

    body = [line for name in order for line in entries[name]]
    args.out.write_text("".join(placed[:start + 1] + body + placed[end:]))
    print(f"eco_splice: {len(names)} nets rerouted")


if __name__ == "__main__":
    main()
