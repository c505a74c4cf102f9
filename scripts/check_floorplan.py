#!/usr/bin/env python3
"""Hold the placed top and lane to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import deque
from pathlib import Path

# The lane utilization is judged at the final stage. The placed lane is held to
# that limit less the growth from placement to the final stage in the lane's
# last run (runs/lane_fourth_pass.rst: 55.0% placed, 57.4% final; the first
# pass grew from 59.1% to 63.7%, before the area changes of the later passes).
LANE_UTILIZATION_MAX = 58.0
PLACEMENT_GROWTH = 2.4
UNCOUNTED_CELL = re.compile(r"(FILLER|DECAP)")
CHANNEL_MAX = 12.0
ESCAPE_MIN = 7.0
CORE_CLK_OFFSET_MAX = 2.0
LANE_ORIENT = {"u_lane0": "N", "u_lane1": "N", "u_lane2": "FN", "u_lane3": "FN"}
LOWER_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
TOP_CHAINS = 8
LANE_CHAINS = 2
SEARCH_LIMIT = 5000
# shapes that meet within a few database units are taken as touching
TOLERANCE = 2


class ReadError(Exception):
    pass


class Results:
    def __init__(self, pending=()):
        self.failed = 0
        self.pending = set(pending)

    def item(self, ok, name, text, key=None):
        if not ok and key in self.pending:
            print(f"OPEN {name}: {text} (listed as {key} in signoff/pending)")
            return
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failed += 1

    def waive(self, name, text):
        print(f"WAIVED {name}: {text}")


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_layers = set()
        self.obs_layers = set()


class Library:
    def __init__(self):
        self.layers = {}
        self.macros = {}
        self.vias = {}
        self.sites = {}


def read_lef(path, library):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    text = re.sub(r'"[^"]*"', '""', text)
    lines = [line.split("#")[0].split() for line in text.splitlines()]
    block = None
    name = None
    macro = None
    pin = None
    in_obs = False
    for words in lines:
        if not words:
            continue
        key = words[0]
        if block is None:
            if key in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                block, name = key, words[1]
                if key == "LAYER":
                    library.layers.setdefault(name, "")
                elif key == "VIA":
                    library.vias[name] = set()
                elif key == "MACRO":
                    macro = Macro(name)
            elif key in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                block, name = key, key
            continue
        if key == "END" and len(words) > 1 and words[1] == name:
            if block == "MACRO":
                library.macros[name] = macro
                macro = None
            block = None
            continue
        if block == "LAYER" and key == "TYPE":
            library.layers[name] = words[1]
        elif block == "VIA" and key == "LAYER":
            library.vias[name].add(words[1])
        elif block == "SITE" and key == "SIZE":
            library.sites[name] = (float(words[1]), float(words[3]))
        elif block == "MACRO":
            if key == "CLASS" and pin is None and not in_obs:
                macro.cls = " ".join(words[1:]).rstrip(" ;")
            elif key == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif key == "PIN":
                pin = words[1]
                macro.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif key == "DIRECTION" and pin is not None:
                macro.pins[pin]["direction"] = words[1]
            elif key == "USE" and pin is not None:
                macro.pins[pin]["use"] = words[1]
            elif key == "LAYER" and pin is not None:
                macro.pin_layers.add(words[1])
            elif key == "LAYER" and in_obs:
                macro.obs_layers.add(words[1])
            elif key == "OBS":
                in_obs = True
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False


# DEF

class Design:
    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.rows = []
        self.placement_blockages = []
        self.layer_blockages = []
        self.vias = {}
        self.special_shapes = []
        self.net_pins = {}
        self.net_wires = {}


def statements(tokens, start):
    """Yield the statements of a section, each as a token list, up to END."""
    index = start
    current = []
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not current:
            return
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
        index += 1
    raise ReadError("section without END")


def points_after(words, index):
    values = []
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        values.append(words[index + 1:close])
        index = close + 1
    return values, index


def read_def(path, vias):
    design = Design(path)
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    text = re.sub(r"(?m)^\s*#.*$", "", text)
    # escaped bus brackets name the same bits as plain ones
    tokens = text.replace("\\", "").split()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS":
            design.units = float(tokens[index + 3])
            index += 4
        elif token == "DIEAREA":
            numbers = []
            index += 1
            while tokens[index] != ";":
                if tokens[index] not in "()":
                    numbers.append(float(tokens[index]))
                index += 1
            xs = numbers[0::2]
            ys = numbers[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif token == "ROW":
            end = tokens.index(";", index)
            words = tokens[index:end]
            x, y = float(words[3]), float(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = float(words[11]), float(words[12])
            design.rows.append((words[2], x, y, count_x, count_y, step_x, step_y))
            index = end + 1
        elif token in ("COMPONENTS", "PINS", "BLOCKAGES", "VIAS", "SPECIALNETS", "NETS"):
            section = token
            start = tokens.index(";", index) + 1
            for words in statements(tokens, start):
                read_statement(design, section, words, vias)
            index = start
            while not (tokens[index] == "END" and tokens[index + 1] == section):
                index += 1
            index += 2
        else:
            index += 1
    if design.die is None:
        raise ReadError(f"{path}: no DIEAREA")
    return design


def read_statement(design, section, words, vias):
    if not words or words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        entry = {"master": words[2], "status": None, "x": 0.0, "y": 0.0, "orient": "N"}
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                entry["status"] = word
                if word != "UNPLACED":
                    entry["x"] = float(words[position + 2])
                    entry["y"] = float(words[position + 3])
                    entry["orient"] = words[position + 5]
        design.components[name] = entry
    elif section == "PINS":
        entry = {"net": name, "direction": "", "use": "SIGNAL", "layers": [], "x": None, "y": None}
        position = 2
        while position < len(words):
            word = words[position]
            if word == "NET":
                entry["net"] = words[position + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[position + 1]
            elif word == "USE":
                entry["use"] = words[position + 1]
            elif word == "LAYER":
                entry["layers"].append(words[position + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["x"] = float(words[position + 2])
                entry["y"] = float(words[position + 3])
            position += 1
        design.pins[name] = entry
    elif section == "BLOCKAGES":
        kind = words[1]
        rects = []
        position = 2
        while position < len(words):
            if words[position] == "RECT":
                corners, position = points_after(words, position + 1)
                (x1, y1), (x2, y2) = [(float(a), float(b)) for a, b in corners]
                rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                position += 1
        if kind == "PLACEMENT":
            soft = "SOFT" in words or "PARTIAL" in words
            for rect in rects:
                design.placement_blockages.append((rect, soft))
        elif kind == "LAYER":
            for rect in rects:
                design.layer_blockages.append((words[2], rect))
    elif section == "VIAS":
        layers = set()
        for position, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[position + 1:position + 4])
            elif word == "RECT":
                layers.add(words[position + 1])
        vias[name] = layers
    elif section in ("SPECIALNETS", "NETS"):
        read_net(design, section, words, vias)


def read_net(design, section, words, vias):
    name = words[1]
    connections = []
    position = 2
    while position < len(words) and words[position] == "(":
        close = words.index(")", position)
        connections.append((words[position + 1], words[position + 2]))
        position = close + 1
    use = "SIGNAL"
    for index, word in enumerate(words):
        if word == "USE":
            use = words[index + 1]
    shapes = []
    layer = None
    width = 0.0
    last = None
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[position + 1]
            position += 2
            if section == "SPECIALNETS" and position < len(words) and re.fullmatch(r"\d+", words[position]):
                width = float(words[position])
                position += 1
            else:
                width = 0.0
            last = None
            continue
        if word == "(" and layer is not None:
            close = words.index(")", position)
            values = words[position + 1:close]
            x = last[0] if values[0] == "*" else float(values[0])
            y = last[1] if values[1] == "*" else float(values[1])
            if last is not None:
                half = width / 2
                shapes.append((layer, (min(last[0], x) - half, min(last[1], y) - half,
                                       max(last[0], x) + half, max(last[1], y) + half)))
            else:
                shapes.append((layer, (x - width / 2, y - width / 2, x + width / 2, y + width / 2)))
            last = (x, y)
            position = close + 1
            continue
        if word == "RECT" and section == "SPECIALNETS" and position + 1 < len(words) and words[position + 1] != "(":
            corners, after = points_after(words, position + 2)
            (x1, y1), (x2, y2) = [(float(a), float(b)) for a, b in corners]
            shapes.append((words[position + 1], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            position = after
            continue
        if word == "RECT" and last is not None:
            close = words.index(")", position)
            x1, y1, x2, y2 = (float(value) for value in words[position + 2:close])
            shapes.append((layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
            position = close + 1
            continue
        if word in vias and last is not None:
            for via_layer in vias[word]:
                shapes.append((via_layer, (last[0], last[1], last[0], last[1])))
            position += 1
            continue
        position += 1
    if section == "SPECIALNETS":
        for layer_name, rect in shapes:
            design.special_shapes.append((name, use, layer_name, rect))
    else:
        design.net_pins[name] = connections
        design.net_wires[name] = shapes


# geometry

def component_box(design, macros, name):
    entry = design.components[name]
    macro = macros[entry["master"]]
    width = macro.width * design.units
    height = macro.height * design.units
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def overlaps(a, b):
    return (a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE
            and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE)


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE
            and outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


def um(design, value):
    return value / design.units


# checks

def check_outline(results, design):
    x1, y1, x2, y2 = design.die
    width = um(design, x2 - x1)
    height = um(design, y2 - y1)
    ratio = width / height
    results.item(2.7 <= ratio <= 3.3, "outline",
                 f"die {width:.3f} x {height:.3f} um, {width * height:.0f} um2, "
                 f"aspect {ratio:.2f}:1 with the long sides north and south")


def keepout_of(design):
    x1, y1, x2, y2 = design.die
    width = x2 - x1
    height = y2 - y1
    return (x1 + 0.20 * width, y1, x1 + 0.35 * width, y1 + 0.20 * height)


def check_keepout(results, design, macros):
    keepout = keepout_of(design)
    text = "x {:.3f} to {:.3f}, y {:.3f} to {:.3f} um".format(*(um(design, v) for v in (
        keepout[0], keepout[2], keepout[1], keepout[3])))
    cells = [name for name, entry in design.components.items()
             if entry["status"] not in (None, "UNPLACED")
             and overlaps(component_box(design, macros, name), keepout)]
    results.item(not cells, "keep-out cells",
                 f"{text}, {len(cells)} instances inside" + (f" (first {cells[0]})" if cells else ""))
    hard = any(covers(rect, keepout) for rect, soft in design.placement_blockages if not soft)
    results.item(hard, "keep-out placement blockage", "covers the keep-out" if hard else "missing")
    missing = [layer for layer in LOWER_LAYERS
               if not any(name == layer and covers(rect, keepout) for name, rect in design.layer_blockages)]
    results.item(not missing, "keep-out routing obstructions",
                 "M1 to M6 obstructed" if not missing else "no obstruction on " + " ".join(missing))
    shapes = [(net, layer) for net, _, layer, rect in design.special_shapes
              if layer in LOWER_LAYERS and overlaps(rect, keepout)]
    for net, wires in design.net_wires.items():
        shapes += [(net, layer) for layer, rect in wires if layer in LOWER_LAYERS and overlaps(rect, keepout)]
    shapes += [(name, layer) for name, entry in design.pins.items() if entry["x"] is not None
               for layer in entry["layers"] if layer in LOWER_LAYERS
               and overlaps((entry["x"] - 1, entry["y"] - 1, entry["x"] + 1, entry["y"] + 1), keepout)]
    results.item(not shapes, "keep-out routing",
                 f"{len(shapes)} shapes on M1 to M6 inside"
                 + (f" (first {shapes[0][0]} on {shapes[0][1]})" if shapes else ""))


def lane_boxes(results, design, macros):
    boxes = {}
    for name in LANE_ORIENT:
        if name not in design.components:
            results.item(False, "lanes", f"{name} is missing")
            return None
        boxes[name] = component_box(design, macros, name)
    return boxes


def check_lanes(results, design, macros, boxes):
    orients = {name: design.components[name]["orient"] for name in LANE_ORIENT}
    results.item(orients == LANE_ORIENT, "lane orientation",
                 " ".join(f"{name} {orient}" for name, orient in orients.items()))
    rows = design.rows
    if not rows:
        results.item(False, "lane site grid", "no rows in the DEF")
    else:
        origin_x = min(row[1] for row in rows)
        origin_y = min(row[2] for row in rows)
        step_x = rows[0][5]
        row_height = min((row[2] - origin_y for row in rows if row[2] > origin_y), default=0)
        off_grid = [name for name, box in boxes.items()
                    if round(box[0] - origin_x) % round(step_x)
                    or (row_height and round(box[1] - origin_y) % round(row_height))]
        results.item(not off_grid, "lane site grid",
                     "all four on the site grid" if not off_grid else "off grid: " + " ".join(off_grid))
    positions = ", ".join(f"{name} ({um(design, box[0]):.3f}, {um(design, box[1]):.3f})"
                          for name, box in boxes.items())
    same_row = len({box[1] for box in boxes.values()}) == 1
    results.item(same_row, "lane row", positions)
    ordered = [boxes[name] for name in LANE_ORIENT]
    gaps = [um(design, ordered[index + 1][0] - ordered[index][2]) for index in range(3)]
    channels = [gaps[0], gaps[2]]
    results.item(all(0 < gap <= CHANNEL_MAX for gap in channels), "channel widths",
                 f"lane 0 to 1 {channels[0]:.3f} um, lane 2 to 3 {channels[1]:.3f} um "
                 f"(at most {CHANNEL_MAX:g}), spine {gaps[1]:.3f} um")


def check_srams(results, design, macros):
    keepout = keepout_of(design)
    obstacles = [(name, component_box(design, macros, name)) for name, entry in design.components.items()
                 if macros[entry["master"]].cls.startswith("BLOCK")]
    obstacles.append(("keep-out", keepout))
    srams = [name for name, entry in design.components.items() if entry["master"].startswith("fakeram")]
    if not srams:
        results.item(False, "sram orientation", "no SRAM in the design")
        return
    wrong = []
    short = []
    escape = ESCAPE_MIN * design.units
    for name in srams:
        orient = design.components[name]["orient"]
        box = component_box(design, macros, name)
        if orient in ("N", "FS"):
            lane = (box[0] - escape, box[1], box[0], box[3])
        elif orient in ("FN", "S"):
            lane = (box[2], box[1], box[2] + escape, box[3])
        else:
            wrong.append(f"{name} {orient}")
            continue
        x1, y1, x2, y2 = design.die
        inside = lane[0] >= x1 and lane[2] <= x2
        blocked = [other for other, other_box in obstacles if other != name and overlaps(lane, other_box)]
        if blocked or not inside:
            short.append(f"{name} ({blocked[0] if blocked else 'die edge'})")
    results.item(not wrong, "sram orientation",
                 f"{len(srams)} SRAMs unrotated" if not wrong else "rotated: " + ", ".join(wrong))
    results.item(not short, "sram pin escape",
                 f"{ESCAPE_MIN:g} um free beside every pin edge" if not short
                 else f"{len(short)} short, first " + short[0])


def pin_side(design, entry):
    x1, y1, x2, y2 = design.die
    tolerance = 1.0 * design.units
    if entry["x"] is None:
        return "unplaced"
    if abs(entry["y"] - y1) <= tolerance:
        return "south"
    if abs(entry["y"] - y2) <= tolerance:
        return "north"
    if abs(entry["x"] - x1) <= tolerance:
        return "west"
    if abs(entry["x"] - x2) <= tolerance:
        return "east"
    return "inside"


def check_pins(results, design, boxes):
    keepout = keepout_of(design)
    signals = {name: entry for name, entry in design.pins.items() if entry["use"] not in ("POWER", "GROUND")}
    adc = re.compile(r"(adc(\d)_\w+|fclk(\d))")
    misplaced = []
    band_wrong = []
    for name, entry in signals.items():
        match = adc.match(name)
        side = pin_side(design, entry)
        expected = "south" if match else "north"
        if side != expected:
            misplaced.append(f"{name} {side}")
            continue
        if not match:
            continue
        band = int(match.group(2) or match.group(3))
        lane = boxes[f"u_lane{band}"]
        if band == 1:
            ok = keepout[2] <= entry["x"] <= lane[2]
        else:
            middle = (lane[0] + lane[2]) / 2
            outer = (lane[0], middle) if band == 0 else (middle, lane[2])
            ok = outer[0] <= entry["x"] <= outer[1]
        if not ok:
            band_wrong.append(name)
    results.item(bool(signals) and not misplaced, "pin sides",
                 f"{len(signals)} ports, ADC groups south, the rest north" if not misplaced
                 else f"{len(misplaced)} on the wrong side, first " + misplaced[0])
    results.item(not band_wrong, "adc pin groups",
                 "each band under its lane's outer half, band 1 east of the keep-out" if not band_wrong
                 else f"{len(band_wrong)} outside their band's range, first " + band_wrong[0])
    clock = signals.get("core_clk")
    if clock is None or clock["x"] is None:
        results.item(False, "core_clk pin", "missing or unplaced")
    else:
        middle = (design.die[0] + design.die[2]) / 2
        offset = um(design, abs(clock["x"] - middle))
        results.item(offset <= CORE_CLK_OFFSET_MAX, "core_clk pin",
                     f"{offset:.3f} um from the middle of the north edge")


def core_area(design, library):
    """The bounding box of the rows in um2, which is the core that openroad reads from a DEF."""
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        if site not in library.sites:
            raise ReadError(f"{design.path}: no LEF for site {site}")
        width, height = (size * design.units for size in library.sites[site])
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    if not boxes:
        return 0.0
    x1 = min(box[0] for box in boxes)
    y1 = min(box[1] for box in boxes)
    x2 = max(box[2] for box in boxes)
    y2 = max(box[3] for box in boxes)
    return um(design, x2 - x1) * um(design, y2 - y1)


def check_utilization(results, lane, library):
    cells = 0.0
    for entry in lane.components.values():
        macro = library.macros[entry["master"]]
        if macro.cls.startswith("BLOCK") or UNCOUNTED_CELL.match(macro.name):
            continue
        cells += macro.width * macro.height
    area = core_area(lane, library)
    if area <= 0:
        results.item(False, "lane utilization", "no rows in the lane DEF")
        return
    utilization = 100 * cells / area
    limit = LANE_UTILIZATION_MAX - PLACEMENT_GROWTH
    results.item(utilization <= limit, "lane utilization",
                 f"{utilization:.1f}% of {area:.1f} um2 of core, cells and taps without fill and decap "
                 f"(at most {limit:.1f}% placed, for {LANE_UTILIZATION_MAX:g}% final)",
                 key="lane_utilization")


def max_signal_layer(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    match = re.search(r"^\s*set\s+max_routing_layer\s+(M\d+)", text, re.M)
    if not match:
        raise ReadError(f"{path}: no max_routing_layer setting")
    return match.group(1)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def check_layers(results, top, lane, macros, top_settings, lane_settings):
    lane_macro = macros.get("brc_lane")
    if lane_macro is None:
        raise ReadError("no LEF for brc_lane")
    used = {layer for layer in lane_macro.pin_layers | lane_macro.obs_layers if layer_number(layer)}
    high = sorted(layer for layer in used if layer_number(layer) > 6)
    lane_top = max_signal_layer(lane_settings)
    lane_wires = sorted({layer for wires in lane.net_wires.values() for layer, _ in wires
                         if layer_number(layer) > 6})
    results.item(not high and not lane_wires and lane_top == "M6", "lane layers",
                 f"signals to {lane_top}, abstract uses {' '.join(sorted(used, key=layer_number))}"
                 + (f", above M6: {' '.join(high + lane_wires)}" if high or lane_wires else ""))
    top_top = max_signal_layer(top_settings)
    top_wires = sorted({layer for wires in top.net_wires.values() for layer, _ in wires
                        if layer_number(layer) > 7})
    top_pins = sorted({layer for entry in top.pins.values() if entry["use"] not in ("POWER", "GROUND")
                       for layer in entry["layers"] if layer_number(layer) > 7})
    results.item(top_top == "M7" and not top_wires and not top_pins, "top signal layers",
                 f"signals to {top_top}" + (f", signal shapes on {' '.join(top_wires + top_pins)}"
                                            if top_wires or top_pins else ""))
    power_layers = sorted({layer for _, _, layer, _ in top.special_shapes if layer_number(layer) >= 8})
    foreign = sorted({net for net, use, layer, _ in top.special_shapes
                      if layer_number(layer) >= 8 and use not in ("POWER", "GROUND")})
    results.item(power_layers == ["M8", "M9"] and not foreign, "power layers",
                 f"M8 and M9 carry {' '.join(sorted({net for net, _, layer, _ in top.special_shapes if layer_number(layer) >= 8}))}"
                 + (f", non-supply nets: {' '.join(foreign)}" if foreign else "")
                 + ("" if power_layers == ["M8", "M9"] else f", grid layers above M7: {' '.join(power_layers) or 'none'}"))


# scan

def trace_chain(design, macros, start_port, end_port, through):
    """Follow a chain from a port through scan inputs, macros and gates.

    From each net the next scan input is searched breadth first through
    combinational cells, because repair puts buffers between the stages and a
    stage output also drives functional logic, which never reaches a scan input.
    """
    pin_net = {}
    for net, connections in design.net_pins.items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
    net_of_port = {name: entry["net"] for name, entry in design.pins.items()}
    start = net_of_port.get(start_port)
    goal = net_of_port.get(end_port)
    if start is None or goal is None:
        return None, [], 0

    def outputs(owner):
        master = macros[design.components[owner]["master"]]
        return [pin_net[(owner, name)] for name, info in master.pins.items()
                if info["direction"] == "OUTPUT" and (owner, name) in pin_net]

    def next_stage(net):
        queue = deque([net])
        seen = {net}
        while queue and len(seen) < SEARCH_LIMIT:
            current = queue.popleft()
            if current == goal:
                return "end", current
            for owner, pin in design.net_pins.get(current, []):
                if owner == "PIN" or owner not in design.components:
                    continue
                master = macros[design.components[owner]["master"]]
                if master.pins.get(pin, {}).get("direction") != "INPUT":
                    continue
                if master.name in through:
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        return (owner, int(match.group(1))), pin_net.get((owner, f"scan_out[{match.group(1)}]"))
                    continue
                if pin == "SI":
                    return "flop", next(iter(outputs(owner)), None)
                if any(name in master.pins for name in ("CLK", "CLKN")) and not master.name.startswith("DLL"):
                    continue
                for output in outputs(owner):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
        return None, None

    passed = []
    flops = 0
    visited = set()
    net = start
    while net is not None and net not in visited:
        visited.add(net)
        kind, net = next_stage(net)
        if kind == "end":
            return True, passed, flops
        if kind == "flop":
            flops += 1
        elif kind is not None:
            passed.append(kind)
    return False, passed, flops


def check_scan(results, design, macros, name, chains, through, before_stitch):
    stitched = []
    detail = []
    for chain in range(chains):
        found, passed, flops = trace_chain(design, macros, f"scan_in[{chain}]", f"scan_out[{chain}]", through)
        if found is None:
            raise ReadError(f"{design.path}: scan_in[{chain}] or scan_out[{chain}] is not a port")
        if found:
            stitched.append(chain)
            detail.append((chain, passed, flops))
    if not stitched:
        text = f"{chains} chains expected, not yet stitched"
        if before_stitch:
            results.waive(f"{name} scan chains", text + " (--before-stitch)")
        else:
            results.item(False, f"{name} scan chains", text)
        return
    wrong = []
    for chain, passed, _ in detail:
        if through and passed != [(f"u_lane{chain // 2}", chain % 2)]:
            wrong.append(chain)
    ok = len(stitched) == chains and not wrong
    flop_counts = " ".join(str(flops) for _, _, flops in detail)
    results.item(ok, f"{name} scan chains",
                 f"{len(stitched)} of {chains} stitched, flops per chain {flop_counts}"
                 + (f", chains not through their lane: {wrong}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--top-settings", required=True, help="the top's setup.tcl")
    parser.add_argument("--lane-settings", required=True, help="the lane's setup.tcl")
    parser.add_argument("--before-stitch", action="store_true",
                        help="accept chains that are not stitched yet")
    parser.add_argument("--pending", help="signoff/pending: a miss listed there under its key is open, not failed")
    args = parser.parse_args()

    pending = []
    if args.pending:
        try:
            with open(args.pending) as handle:
                pending = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
        except OSError as error:
            print(f"FAIL read: {error}")
            return 2
    results = Results(pending)
    try:
        library = Library()
        for path in args.lef:
            read_lef(path, library)
        macros = library.macros
        top = read_def(args.top_def, dict(library.vias))
        lane = read_def(args.lane_def, dict(library.vias))
        for design in (top, lane):
            missing = sorted({entry["master"] for entry in design.components.values()} - set(macros))
            if missing:
                raise ReadError(f"{design.path}: no LEF for {' '.join(missing[:5])}")
        check_outline(results, top)
        check_utilization(results, lane, library)
        check_keepout(results, top, macros)
        boxes = lane_boxes(results, top, macros)
        if boxes:
            check_lanes(results, top, macros, boxes)
            check_pins(results, top, boxes)
        check_srams(results, top, macros)
        check_layers(results, top, lane, macros, args.top_settings, args.lane_settings)
        check_scan(results, top, macros, "top", TOP_CHAINS, {"brc_lane"}, args.before_stitch)
        check_scan(results, lane, macros, "lane", LANE_CHAINS, set(), args.before_stitch)
    except (ReadError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL read: {error}")
        return 2
    print(f"{results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
