#!/usr/bin/env python3
"""Layout pictures of a routed level: cells by unit, and the global-route congestion."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, namedtuple
from pathlib import Path

PHYSICAL = re.compile(r"(DECAP|FILLER|TAPCELL)")
DEF_ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
MAX_FANOUT = 24
SMALL_SHARE = 0.002
CLOCK_TREE = "clock tree"
SMALL_UNITS = "other units"
PORT_BUFFERS = "port buffers"
LOOSE = "not assigned"

PALETTE = [
    "#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#bcbd22",
    "#17becf", "#393b79", "#637939", "#b8860b", "#843c39", "#7b4173", "#00a087", "#e6550d",
]
FIXED_COLOURS = {CLOCK_TREE: "#3a3a3a", SMALL_UNITS: "#7f7f7f", PORT_BUFFERS: "#a0a0a0", LOOSE: "#c7c7c7"}

# viridis in ten steps, and red for gcells over capacity
HEAT = ["#440154", "#482878", "#3e4989", "#31688e", "#26828e",
        "#1f9e89", "#35b779", "#6ece58", "#b5de2b", "#fde725"]
OVERFLOW = "#e8112d"
FADED = "#d9d9d9"

Component = namedtuple("Component", "name master x y orient")
Net = namedtuple("Net", "name instances clock port")
Macro = namedtuple("Macro", "width height block")


class PictureError(Exception):
    pass


def search(pattern, text, what, path):
    match = re.search(pattern, text, re.M)
    if match is None:
        raise PictureError(f"{path}: no {what}")
    return match


def section(text, keyword):
    match = re.search(rf"^{keyword}\s+\d+\s*;(.*?)^END\s+{keyword}\b", text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement


def unit_of(name):
    parts = re.split(r"[./]", name, maxsplit=1)
    if len(parts) == 2 and parts[0].startswith("u_"):
        return parts[0]
    return None


def is_register(name):
    return re.search(r"_reg(\\?\[|$)", name) is not None


class Design:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise PictureError(f"no DEF {self.path}")
        text = self.path.read_text()
        self.name = search(r"^DESIGN\s+(\S+)\s*;", text, "DESIGN", self.path).group(1)
        scale = int(search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, "UNITS", self.path).group(1))
        if scale != 1000:
            raise PictureError(f"{self.path}: {scale} units per um, 1000 expected")
        die = search(r"^DIEAREA(.*?);", text, "DIEAREA", self.path).group(1)
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        self.die = (min(xs), min(ys), max(xs), max(ys))

        self.components = []
        for statement in statements(section(text, "COMPONENTS")):
            head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if head and place:
                self.components.append(Component(head.group(1), head.group(2), int(place.group(1)),
                                                 int(place.group(2)), place.group(3)))
        if not self.components:
            raise PictureError(f"{self.path}: no placed components")

        self.nets = []
        for statement in statements(section(text, "NETS")):
            name = statement.split(None, 2)[1]
            plus = statement.find("+")
            head = statement if plus < 0 else statement[:plus]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            instances = [inst for inst, _ in connections if inst not in ("PIN", "*")]
            clock = re.search(r"\+\s*USE\s+CLOCK\b", statement) is not None
            self.nets.append(Net(name, instances, clock, any(inst == "PIN" for inst, _ in connections)))

        self.placement_blockages = []
        self.layer_blockages = []
        for statement in statements(section(text, "BLOCKAGES")):
            rects = [tuple(int(v) for v in rect) for rect in
                     re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
            rects = [(min(a, c), min(b, d), max(a, c), max(b, d)) for a, b, c, d in rects]
            if re.match(r"-\s+PLACEMENT\b", statement):
                if not re.search(r"\+\s*(SOFT|PARTIAL)\b", statement):
                    self.placement_blockages += rects
            elif re.match(r"-\s+LAYER\b", statement):
                self.layer_blockages += rects

    def keepouts(self):
        # a keep-out blocks placement and routing over the same area
        routed = set(self.layer_blockages)
        return sorted(set(rect for rect in self.placement_blockages if rect in routed))


def read_macros(paths):
    macros = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise PictureError(f"no LEF {path}")
        text = path.read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"\bCLASS\s+(\w+)", match.group(2))
            if size:
                macros[match.group(1)] = Macro(round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000),
                                               bool(kind) and kind.group(1) in ("BLOCK", "RING"))
    return macros


def kit_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise PictureError("FLOW_HOME is not set, and no --lef was given")
    platform = Path(home) / "platforms" / "asap7" / "lef"
    return [platform / "asap7_tech_1x_201209.lef", *sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")),
            platform / "fakeram7_64x28.lef", platform / "fakeram7_64x256.lef"]


def footprint(component, macros):
    macro = macros.get(component.master)
    if macro is None:
        raise PictureError(f"no LEF macro {component.master} for {component.name}")
    width, height = macro.width, macro.height
    if component.orient not in DEF_ORIENTATIONS:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def is_block(master, macros):
    return master in macros and macros[master].block


def assign_units(design, macros):
    # Synthesis and repair leave most cells unnamed (_123_, place45, hold67).
    # These take the unit that most of their small nets lead to, spreading out
    # from the cells whose name holds the unit.
    cells = [c for c in design.components if not PHYSICAL.match(c.master) and not is_block(c.master, macros)]
    index = {cell.name: number for number, cell in enumerate(cells)}
    labels = [None] * len(cells)
    methods = [None] * len(cells)

    # named cells
    for number, cell in enumerate(cells):
        unit = unit_of(cell.name)
        if unit is None and is_register(cell.name) and not re.search(r"[./]", cell.name):
            unit = design.name
        if unit:
            labels[number] = unit
            methods[number] = "name"
    if not any(methods[number] == "name" and labels[number] != design.name for number in range(len(cells))):
        raise PictureError(f"{design.path}: no cell carries a unit name (u_...)")

    # clock buffers: every connection on a clock net
    total = Counter()
    on_clock = Counter()
    for net in design.nets:
        for instance in net.instances:
            if instance in index:
                total[index[instance]] += 1
                on_clock[index[instance]] += net.clock
    for number in range(len(cells)):
        if labels[number] is None and total[number] and on_clock[number] == total[number]:
            labels[number] = CLOCK_TREE
            methods[number] = "clock"

    # votes over small signal nets, then over the rest for the buffer trees of resets and scan enables
    open_cells = {number for number in range(len(cells)) if labels[number] is None}
    for fanout in (MAX_FANOUT, None):
        voting = []
        net_units = []
        cell_nets = [[] for _ in cells]
        for net in design.nets:
            members = sorted({index[i] for i in net.instances if i in index})
            if net.clock or len(members) < 2 or (fanout and len(members) > fanout):
                continue
            for member in members:
                cell_nets[member].append(len(voting))
            voting.append(members)
            net_units.append(unit_of(net.name))
        while open_cells:
            found = {}
            for number in open_cells:
                votes = Counter()
                for net_number in cell_nets[number]:
                    if net_units[net_number]:
                        votes[net_units[net_number]] += 1.0
                    members = voting[net_number]
                    weight = 1.0 / (len(members) - 1)
                    for member in members:
                        label = labels[member]
                        if member != number and label is not None and label != CLOCK_TREE:
                            votes[label] += weight
                if votes:
                    found[number] = max(votes.items(), key=lambda item: (item[1], item[0]))[0]
            if not found:
                break
            for number, unit in found.items():
                labels[number] = unit
                methods[number] = "connectivity"
            open_cells -= set(found)

    # buffers between ports and hardened blocks
    on_port = set()
    for net in design.nets:
        if net.port:
            on_port.update(index[i] for i in net.instances if i in index)
    for number in open_cells:
        labels[number] = PORT_BUFFERS if number in on_port else LOOSE
        methods[number] = "port" if number in on_port else "none"

    # units too small to see join one legend entry
    area = Counter()
    for cell, label in zip(cells, labels):
        x0, y0, x1, y1 = footprint(cell, macros)
        area[label] += (x1 - x0) * (y1 - y0)
    logic_area = sum(area.values())
    small = {unit for unit, value in area.items()
             if unit not in FIXED_COLOURS and value < SMALL_SHARE * logic_area}
    final = [SMALL_UNITS if label in small else label for label in labels]
    return cells, final, methods, small, area


def unit_order(units, level):
    named = sorted(u for u in units if u.startswith("u_"))
    own = [level] if level in units else []
    return named + own


def report_units(title, cells, labels, methods, small, area):
    counts = Counter(labels)
    by_method = Counter(zip(labels, methods))
    total_area = sum(area.values())
    print(f"{title}: {len(cells)} logic cells")
    for unit in sorted(counts, key=lambda u: -counts[u]):
        unit_area = sum(value for name, value in area.items()
                        if name == unit or (unit == SMALL_UNITS and name in small))
        print(f"  {unit:22s} {counts[unit]:7d} cells {unit_area / 1e6:9.1f} um2 {100 * unit_area / total_area:5.1f}%"
              f"  named {by_method[(unit, 'name')]}, by connectivity {by_method[(unit, 'connectivity')]}")
    if small:
        print(f"  {SMALL_UNITS}: {', '.join(sorted(small))}")


def colours_for(lane_units, top_units=()):
    colours = dict(FIXED_COLOURS)
    for number, unit in enumerate(list(lane_units) + [u for u in top_units if u not in lane_units]):
        colours[unit] = PALETTE[number % len(PALETTE)]
    return colours


class Canvas:
    # shapes in DEF units, drawn by KLayout in the order their layers were made
    def __init__(self):
        import klayout.db as db
        self.db = db
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.layers = {}

    def layer(self, key, fill, frame=None, width=1):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.styles) + 1, 0)
            self.styles.append((len(self.styles) + 1, fill, frame or fill, width))
        return self.layers[key]

    def box(self, key, rect):
        self.cell.shapes(self.layers[key]).insert(self.db.Box(*(round(v) for v in rect)))

    def region(self, key, region):
        self.cell.shapes(self.layers[key]).insert(region)

    def text(self, string, x, y, height, anchor="left"):
        # only the stroke font has lower case. The view marks every text's
        # origin with a dot, so the text starts with a space over a cover.
        db = self.db
        width = 0.95 * height * len(string)
        left = {"left": x, "centre": x - width / 2, "right": x - width}[anchor]
        origin = left - 0.75 * height
        text = db.Text(" " + string, db.Trans(db.Point(round(origin), round(y))))
        text.font = 2
        text.size = round(height)
        self.cell.shapes(self.layers["text"]).insert(text)
        cover = 0.25 * height
        self.box("cover", (origin - cover, y - cover, origin + cover, y + cover))
        return width

    def outline(self, key, rect, thickness):
        db = self.db
        box = db.Box(*(round(v) for v in rect))
        self.region(key, db.Region(box) - db.Region(box.enlarged(-round(thickness), -round(thickness))))

    def hatch(self, key, rect, pitch, width):
        db = self.db
        x0, y0, x1, y1 = rect
        span = y1 - y0
        stripes = db.Region()
        start = x0 - span
        while start < x1:
            stripes.insert(db.Polygon([db.Point(start, y0), db.Point(start + width, y0),
                                       db.Point(start + width + span, y1), db.Point(start + span, y1)]))
            start += pitch
        self.region(key, stripes & db.Region(db.Box(*rect)))

    def legend(self, entries, x, y, columns, column_width, height):
        row = 1.6 * height
        for number, (label, colour) in enumerate(entries):
            left = x + (number % columns) * column_width
            base = y - (number // columns) * row
            self.layer(("swatch", colour), colour)
            self.box(("swatch", colour), (left, base, left + height, base + height))
            self.text(label, left + 1.5 * height, base, height)
        return y - ((len(entries) + columns - 1) // columns - 1) * row

    def save(self, png, frame, width_px):
        import klayout.lay as lay
        left, bottom, right, top = frame
        height_px = max(1, round(width_px * (top - bottom) / (right - left)))
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame_colour, width in self.styles:
            props = lay.LayerProperties()
            props.source = f"{number}/0@1"
            props.fill_color = int(fill[1:], 16)
            props.frame_color = int(frame_colour[1:], 16)
            props.width = width
            props.dither_pattern = 0
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        target = self.db.DBox(left / 1000, bottom / 1000, right / 1000, top / 1000)
        view.save_image_with_options(str(png), width_px, height_px, 0, 2, 0, target, False)
        size = Path(png).stat().st_size
        print(f"wrote {png} ({width_px} x {height_px}, {size // 1024} kB)")


def transform(rect, instance, size):
    # lane-local box into the top; the DEF placement point is the lower-left corner
    x0, y0, x1, y1 = rect
    width, height = size
    orient = DEF_ORIENTATIONS.get(instance.orient)
    if orient is None:
        raise PictureError(f"instance {instance.name} is placed {instance.orient}, which is not drawn")
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    return (instance.x + x0, instance.y + y0, instance.x + x1, instance.y + y1)


def unit_entries(order, colours, levels, counts):
    return [(f"{unit} own logic" if unit in levels else unit, colours[unit]) for unit in order if counts.get(unit)]


def read_changes(path):
    # boxes in um from flow/eco/changes.tcl, returned in DEF units
    boxes = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in ("cell", "wire"):
            raise PictureError(f"{path}:{number}: unparsed line")
        boxes.append(tuple(float(value) * 1000 for value in fields[2:]))
    if not boxes:
        raise PictureError(f"{path} lists no change")
    return boxes


def lane_picture(arguments):
    macros = read_macros(arguments.lef or kit_lefs())
    lane = Design(arguments.lane_def)
    cells, labels, methods, small, area = assign_units(lane, macros)
    report_units(lane.name, cells, labels, methods, small, area)

    lane_units = unit_order(set(labels), lane.name)
    colours = colours_for(lane_units)
    order = lane_units + [SMALL_UNITS, CLOCK_TREE, PORT_BUFFERS, LOOSE]

    x0, y0, x1, y1 = lane.die
    legend_px = 260
    scale = (x1 - x0) / (arguments.width - legend_px - 20)
    text_height = 13 * scale

    canvas = Canvas()
    for unit in order:
        canvas.layer(("unit", unit), colours[unit])
    canvas.layer("outline", "#000000")
    canvas.layer("text", "#000000")
    canvas.layer("cover", "#ffffff")

    changes = read_changes(arguments.changes) if arguments.changes else []
    if changes:
        canvas.layer("faded", FADED)
        canvas.layer("change", OVERFLOW)
    for cell, label in zip(cells, labels):
        canvas.box("faded" if changes else ("unit", label), footprint(cell, macros))
    # wires of 18 nm are widened to two pixels so that they show
    grow = 1.0 * scale
    for x0_change, y0_change, x1_change, y1_change in changes:
        canvas.box("change", (x0_change - grow, y0_change - grow, x1_change + grow, y1_change + grow))
    canvas.outline("outline", lane.die, 1.5 * scale)

    legend_x = x1 + 25 * scale
    canvas.text(f"{lane.name} ({lane.path.name})", legend_x, y1 - text_height, text_height)
    if changes:
        entries = [("unchanged cells", FADED), ("ECO cells and wires", OVERFLOW)]
    else:
        entries = unit_entries(order, colours, [lane.name], Counter(labels))
    canvas.legend(entries, legend_x, y1 - 3.5 * text_height, 1, 0, text_height)

    frame = (x0 - 10 * scale, y0 - 10 * scale, x0 + scale * (arguments.width - 10), y1 + 10 * scale)
    canvas.save(arguments.png, frame, arguments.width)


def m7_lines(top_def, lefs, blocks, thickness):
    # KLayout's DEF reader follows the layer changes at the vias of a path
    import klayout.db as db
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    layout = db.Layout()
    with tempfile.TemporaryDirectory() as folder:
        # outlines of the hardened blocks, which the kit's LEFs lack
        abstract = Path(folder) / "blocks.lef"
        abstract.write_text("".join(f"MACRO {name}\n  CLASS BLOCK ;\n  SIZE {width / 1000} BY {height / 1000} ;\n"
                                    f"END {name}\n" for name, (width, height) in blocks.items()) + "END LIBRARY\n")
        config.lef_files = [str(Path(path).resolve()) for path in lefs] + [str(abstract)]
        layout.read(str(top_def), options)
    scale = layout.dbu / 0.001
    lines = db.Region()
    count = 0
    for layer in layout.layer_indexes():
        if layout.get_info(layer).name != "M7":
            continue
        for shape in layout.top_cell().shapes(layer).each():
            box = shape.bbox().transformed(db.ICplxTrans(scale))
            count += 1
            half = round(thickness / 2)
            if box.width() >= box.height():
                middle = box.center().y
                lines.insert(db.Box(box.left, middle - half, box.right, middle + half))
            else:
                middle = box.center().x
                lines.insert(db.Box(middle - half, box.bottom, middle + half, box.top))
    return lines, count


def top_picture(arguments):
    lefs = arguments.lef or kit_lefs()
    macros = read_macros(lefs)
    lane = Design(arguments.lane_def)
    top = Design(arguments.top_def)
    macros[lane.name] = Macro(lane.die[2] - lane.die[0], lane.die[3] - lane.die[1], True)

    lanes = sorted((c for c in top.components if c.master == lane.name), key=lambda c: c.name)
    if not lanes:
        raise PictureError(f"{top.path}: no instance of {lane.name}")
    srams = [c for c in top.components if c.master != lane.name and is_block(c.master, macros)]
    if not srams:
        raise PictureError(f"{top.path}: no SRAM macros")
    keepouts = top.keepouts()
    if not keepouts:
        raise PictureError(f"{top.path}: no keep-out (a hard placement blockage with routing obstructions over it)")

    lane_cells, lane_labels, lane_methods, lane_small, lane_area = assign_units(lane, macros)
    report_units(lane.name, lane_cells, lane_labels, lane_methods, lane_small, lane_area)
    top_cells, top_labels, top_methods, top_small, top_area = assign_units(top, macros)
    report_units(top.name, top_cells, top_labels, top_methods, top_small, top_area)

    lane_units = unit_order(set(lane_labels), lane.name)
    top_units = unit_order(set(top_labels), top.name)
    colours = colours_for(lane_units, top_units)
    order = lane_units + [u for u in top_units if u not in lane_units] + [SMALL_UNITS, CLOCK_TREE, PORT_BUFFERS, LOOSE]

    x0, y0, x1, y1 = top.die
    margin_px = 12
    scale = (x1 - x0) / (arguments.width - 2 * margin_px)
    text_height = 12 * scale

    # the top's own cells go over its M7, which would hide the spine
    canvas = Canvas()
    for unit in order:
        canvas.layer(("unit", unit), colours[unit])
    canvas.layer("keep-out", "#505050")
    canvas.layer("m7", "#666666")
    for unit in order:
        canvas.layer(("top", unit), colours[unit])
    canvas.layer("macro", "#ffffff")
    canvas.layer("outline", "#000000")
    canvas.layer("text", "#000000")
    canvas.layer("cover", "#ffffff")

    # lanes drawn from their own DEF
    lane_size = (lane.die[2] - lane.die[0], lane.die[3] - lane.die[1])
    local = [(a - lane.die[0], b - lane.die[1], c - lane.die[0], d - lane.die[1])
             for a, b, c, d in (footprint(cell, macros) for cell in lane_cells)]
    for instance in lanes:
        for rect, label in zip(local, lane_labels):
            canvas.box(("unit", label), transform(rect, instance, lane_size))
        box = footprint(instance, macros)
        canvas.outline("outline", box, 1.0 * scale)
        canvas.text(f"{instance.name} ({DEF_ORIENTATIONS[instance.orient]})", (box[0] + box[2]) / 2,
                    y1 + 4 * scale, text_height, "centre")

    for cell, label in zip(top_cells, top_labels):
        canvas.box(("top", label), footprint(cell, macros))

    for rect in keepouts:
        canvas.hatch("keep-out", rect, round(8 * scale), round(1.2 * scale))
        canvas.outline("keep-out", rect, 1.0 * scale)

    lines, wires = m7_lines(top.path, lefs, {lane.name: lane_size}, 0.5 * scale)
    canvas.region("m7", lines)
    print(f"{top.name}: {wires} M7 shapes, {len(keepouts)} keep-out, {len(srams)} SRAMs, {len(lanes)} lanes")

    # SRAMs named after their wrapper instance
    for sram in srams:
        box = footprint(sram, macros)
        canvas.box("macro", box)
        canvas.outline("outline", box, 1.0 * scale)
        parts = [p for p in re.split(r"[./]", sram.name) if p != "u_macro"]
        name = re.sub(r"^u_", "", parts[-1]).replace("band", "b").replace("_", " ")
        height = min(9 * scale, 0.8 * (box[2] - box[0]) / (0.85 * len(name)), 0.6 * (box[3] - box[1]))
        canvas.text(name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2 - height / 2, height, "centre")

    canvas.outline("outline", top.die, 1.5 * scale)

    # legend under the die
    entries = unit_entries(order, colours, [lane.name, top.name], Counter(lane_labels) + Counter(top_labels))
    entries += [("M7 straps and wires", "#666666"), ("keep-out", "#505050")]
    columns = 5
    legend_top = y0 - 14 * scale - text_height
    bottom = canvas.legend(entries, x0, legend_top, columns, (x1 - x0) / columns, text_height)
    canvas.text(f"{top.name} ({top.path.name}) with {lane.name} ({lane.path.name}) in every lane", x0,
                bottom - 2.2 * text_height, text_height)

    frame = (x0 - margin_px * scale, bottom - 3.4 * text_height, x1 + margin_px * scale,
             y1 + 8 * scale + text_height)
    canvas.save(arguments.png, frame, arguments.width)


def dump_gcells(odb_path, table_path):
    # runs inside openroad -python. Global route leaves its capacity and
    # usage (blockages included) per layer in the block's gcell grid.
    from openroad import Design as OrDesign, Tech
    tech = Tech()
    design = OrDesign(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    grid = block.getGCellGrid()
    xs, ys = (list(grid.getGridX()), list(grid.getGridY())) if grid else ([], [])
    die = block.getDieArea()
    layers = [layer for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    used = []
    rows = {}
    for layer in layers:
        horizontal = layer.getDirection() == "HORIZONTAL"
        seen = False
        for ix in range(len(xs)):
            for iy in range(len(ys)):
                capacity = grid.getCapacity(layer, ix, iy)
                usage = grid.getUsage(layer, ix, iy)
                if capacity == 0 and usage == 0:
                    continue
                seen = True
                entry = rows.setdefault((ix, iy), [0, 0, 0, 0])
                offset = 0 if horizontal else 2
                entry[offset] += capacity
                entry[offset + 1] += usage
        if seen:
            used.append(f"{layer.getName()}:{'H' if horizontal else 'V'}")
    with open(table_path, "w") as out:
        out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
        out.write(f"dbu {block.getDbUnitsPerMicron()}\n")
        out.write("x " + " ".join(str(v) for v in xs) + "\n")
        out.write("y " + " ".join(str(v) for v in ys) + "\n")
        out.write("layers " + " ".join(used) + "\n")
        for (ix, iy), (hcap, huse, vcap, vuse) in sorted(rows.items()):
            out.write(f"{ix} {iy} {hcap} {huse} {vcap} {vuse}\n")


def read_gcells(odb_path, openroad):
    if not Path(odb_path).is_file():
        raise PictureError(f"no database {odb_path}")
    with tempfile.TemporaryDirectory() as folder:
        table = Path(folder) / "gcells.txt"
        command = [openroad, "-python", "-no_splash", "-threads", "1", str(Path(__file__).resolve()),
                   "gcells", str(Path(odb_path).resolve()), str(table)]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=1800, check=False)
        except FileNotFoundError:
            raise PictureError(f"no {openroad} to read {odb_path}") from None
        if result.returncode != 0 or not table.is_file():
            raise PictureError(f"openroad could not read the gcells of {odb_path}:\n{result.stdout}{result.stderr}")
        lines = table.read_text().splitlines()
    header = {}
    cells = {}
    for line in lines:
        fields = line.split()
        if fields[0] in ("die", "dbu", "x", "y", "layers"):
            header[fields[0]] = fields[1:]
        else:
            ix, iy, hcap, huse, vcap, vuse = (int(float(v)) for v in fields)
            cells[(ix, iy)] = (hcap, huse, vcap, vuse)
    if not cells:
        raise PictureError(f"{odb_path}: no global-route usage in the gcell grid, so it is not from 5_1_grt or later")
    if int(header["dbu"][0]) != 1000:
        raise PictureError(f"{odb_path}: {header['dbu'][0]} units per um, 1000 expected")
    die = tuple(int(v) for v in header["die"])
    xs = [int(v) for v in header["x"]] + [die[2]]
    ys = [int(v) for v in header["y"]] + [die[3]]
    return die, xs, ys, header["layers"], cells


def congestion_picture(arguments):
    die, xs, ys, layers, gcells = read_gcells(arguments.odb, arguments.openroad)

    # the worse of the two directions, each summed over its layers
    shares = {}
    for key, (hcap, huse, vcap, vuse) in gcells.items():
        parts = [usage / capacity if capacity else float("inf")
                 for capacity, usage in ((hcap, huse), (vcap, vuse)) if capacity or usage]
        if parts:
            shares[key] = max(parts)
    if not shares:
        raise PictureError(f"{arguments.odb}: no gcell with routing capacity")
    worst = max(shares.values())
    hot = sum(v > 0.9 for v in shares.values())
    over = sum(v > 1.0 for v in shares.values())
    print(f"{arguments.odb}: {len(shares)} gcells on {' '.join(layers)}; worst {worst:.1%}, "
          f"{hot} above 90%, {over} over capacity")

    x0, y0, x1, y1 = die
    legend_px = 340
    scale = (x1 - x0) / (arguments.width - legend_px - 20)
    text_height = 11 * scale

    canvas = Canvas()
    steps = HEAT + [OVERFLOW]
    for number, colour in enumerate(steps):
        canvas.layer(("step", number), colour)
    canvas.layer("outline", "#000000")
    canvas.layer("text", "#000000")
    canvas.layer("cover", "#ffffff")

    def step_of(share):
        return len(HEAT) if share > 1.0 else min(len(HEAT) - 1, int(share * len(HEAT)))

    # each row of gcells in runs of one colour
    for iy in range(len(ys) - 1):
        run = None
        for ix in range(len(xs)):
            share = shares.get((ix, iy))
            step = None if share is None else step_of(share)
            if run and step != run[1]:
                canvas.box(("step", run[1]), (xs[run[0]], ys[iy], xs[ix], ys[iy + 1]))
                run = None
            if run is None and step is not None:
                run = (ix, step)
    canvas.outline("outline", die, 1.5 * scale)

    # scale
    legend_x = x1 + 25 * scale
    names = [layer.split(":")[0] for layer in layers]
    span = f"{names[0]} to {names[-1]}" if len(names) > 1 else names[0]
    lines = ["global route, usage / capacity", f"worse direction over {span}"]
    for number, line in enumerate(lines):
        canvas.text(line, legend_x, y1 - (1 + 1.5 * number) * text_height, text_height)
    bar = 22 * scale
    top = y1 - (len(lines) * 1.5 + 1) * text_height
    labels = [f"{10 * n} to {10 * (n + 1)}%" for n in range(len(HEAT))] + ["over 100%"]
    for number, colour in enumerate(steps):
        base = top - (len(steps) - number) * bar
        canvas.layer(("swatch", colour), colour)
        canvas.box(("swatch", colour), (legend_x, base, legend_x + 30 * scale, base + bar))
        canvas.text(labels[number], legend_x + 40 * scale, base + (bar - text_height) / 2, text_height)
    below = top - len(steps) * bar - 2 * text_height
    canvas.text(f"worst {worst:.0%}, {hot} gcell{'' if hot == 1 else 's'} above 90%", legend_x, below, text_height)
    canvas.text(Path(arguments.odb).name, legend_x, below - 1.6 * text_height, text_height)

    frame = (x0 - 10 * scale, y0 - 10 * scale, x0 + scale * (arguments.width - 10), y1 + 10 * scale)
    canvas.save(arguments.png, frame, arguments.width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    top = commands.add_parser("top", help="routed top with its lanes, cells coloured by unit")
    top.add_argument("top_def")
    top.add_argument("lane_def", help="the lane's DEF, drawn inside every lane instance")
    top.add_argument("png")
    top.add_argument("--width", type=int, default=1600)

    lane = commands.add_parser("lane", help="routed lane, cells coloured by unit")
    lane.add_argument("lane_def")
    lane.add_argument("png")
    lane.add_argument("--width", type=int, default=900)
    lane.add_argument("--changes", help="eco_changes.tsv of an ECO: its cells and wires are drawn over faded cells")

    congestion = commands.add_parser("congestion", help="global-route congestion of a database")
    congestion.add_argument("odb", help="database after global route (5_1_grt.odb or later)")
    congestion.add_argument("png")
    congestion.add_argument("--width", type=int, default=900)
    congestion.add_argument("--openroad", default="openroad")

    for command in (top, lane):
        command.add_argument("--lef", action="append", default=[],
                             help="LEF with the cell and macro sizes (default: the kit's cells and SRAMs)")
    arguments = parser.parse_args()

    try:
        {"top": top_picture, "lane": lane_picture, "congestion": congestion_picture}[arguments.command](arguments)
    except PictureError as error:
        print(f"layout_picture: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    # openroad -python runs this file for the gcells and reports any SystemExit as an error
    if len(sys.argv) == 4 and sys.argv[1] == "gcells":
        dump_gcells(sys.argv[2], sys.argv[3])
    else:
        sys.exit(main())
