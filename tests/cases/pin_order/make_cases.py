#!/usr/bin/env python3
"""Write the DEF cases of tests/test_pin_order.py: a top with every port of rtl/brc.sv and a lane."""

import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import pin_order  # noqa: E402

LANE_WIDTH = 112536
LANE_HEIGHT = 129600
LANES = [("u_lane0", 3888, "N"), ("u_lane1", 128304, "N"), ("u_lane2", 292896, "FN"), ("u_lane3", 417312, "FN")]
LANE_ROW = 44820
DIE = (533736, 178470)


def lane_pins():
    pins = {"adc_rst_n": (17580, "south"), "fclk": (28140, "south"), "adc_frame": (29100, "south")}
    for bit in range(20):
        pins[f"adc_data[{bit}]"] = (18540 + 960 * bit if bit < 10 else 30060 + 960 * (bit - 10), "south")
    for bit in range(24):
        pins[f"acq_data[{bit}]"] = (50000 + 96 * bit, "north")
    pins["acq_valid"] = (58716, "north")
    pins["core_clk"] = (56268, "north")
    pins["scan_in[0]"] = (111804, "north")
    pins["scan_in[1]"] = (111708, "north")
    return pins


def pin_lines(name, x, y, half):
    return [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL", "      + PORT",
            f"        + LAYER M5 ( -12 -{half} ) ( 12 {half} )", f"        + FIXED ( {x} {y} ) N ;"]


def write_def(path, design, die, pins, components=()):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]
    if components:
        lines.append(f"COMPONENTS {len(components)} ;")
        lines += [f"    - {name} brc_lane + FIXED ( {x} {LANE_ROW} ) {orient} ;" for name, x, orient in components]
        lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, x, y, half in pins:
        lines += pin_lines(name, x, y, half)
    lines += ["END PINS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def main():
    lane = lane_pins()
    write_def(HERE / "lane.def", "brc_lane", (LANE_WIDTH, LANE_HEIGHT),
              [(name, x, 0 if side == "south" else LANE_HEIGHT - 42, 120 if side == "south" else 42)
               for name, (x, side) in lane.items()])

    rtl = (ROOT / "rtl" / "brc.sv").read_text()
    ports = pin_order.rtl_ports(rtl)
    connections = pin_order.lane_connections(rtl, ports)
    places = {name: (x, orient) for name, x, orient in LANES}
    pins = []
    spine = 231000
    band1 = 187788
    for port in ports:
        south = pin_order.SOUTH_PORT.match(port.split("[")[0])
        if port in connections:
            instance, lane_pin = connections[port]
            origin, orient = places[instance]
            x = origin + (LANE_WIDTH - lane[lane_pin][0] if orient == "FN" else lane[lane_pin][0])
            # band 1 leaves its lane over the keep-out and comes out east of it
            if instance == "u_lane1" and south:
                x = band1
                band1 += 432
        else:
            x = spine
            spine += 1056
        pins.append((port, x, 250 if south else DIE[1] - 250, 250))

    write_def(HERE / "top.def", "brc", DIE, pins, LANES)
    write_def(HERE / "top_missing_port.def", "brc", DIE, [pin for pin in pins if pin[0] != "adc2_frame"], LANES)
    moved = [(name, x, 250 if name == "status[3]" else y, half) for name, x, y, half in pins]
    write_def(HERE / "top_wrong_edge.def", "brc", DIE, moved, LANES)


if __name__ == "__main__":
    main()
