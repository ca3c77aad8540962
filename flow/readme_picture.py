#!/usr/bin/env python3
"""Generator of the README floorplan picture (doc/layout.png)"""

import argparse
import collections
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_frontend", ["u_frontend"], 0x1f77b4),
    ("u_correlator", ["u_correlator"], 0xff7f0e),
    ("u_burst", ["u_burst"], 0x2ca02c),
    ("u_cordic", ["u_cordic"], 0xd62728),
    ("u_postime", ["u_postime"], 0x9467bd),
    ("u_tables", ["u_tables"], 0xf2c400),
    ("u_loop", ["u_loop"], 0xe377c2),
    ("u_regs, u_ring", ["u_regs", "u_ring"], 0x8c564b),
    ("config, snapshots", ["u_smp_config", "u_core_config", "u_smp_snapshot", "u_core_snapshot"], 0x17becf),
    ("u_clocks, enlarged", ["u_clocks"], 0x393b79),
]
PREFIX_UNIT = {prefix: legend for legend, prefixes, _ in UNITS for prefix in prefixes}

SPARE_NAME = re.compile(r"^spare_\d+_\d+_")
SPARE_COLOR = 0x000000
BUFFER_COLOR = 0x6e6e6e
FILL_COLOR = 0xdcdcdc
INK = 0x202020
PIN_COLOR = 0xb00000

MACROS = {
    "u_burst.u_ram_i.u_macro": ("u_burst/u_ram_i", "burst words, I"),
    "u_burst.u_ram_q.u_macro": ("u_burst/u_ram_q", "burst words, Q"),
    "u_tables.u_applied.u_macro": ("u_tables/u_applied", "corrections"),
    "u_tables.u_hist0.u_macro": ("u_tables/u_hist0", "history"),
    "u_tables.u_hist1.u_macro": ("u_tables/u_hist1", "history"),
    "u_tables.u_hist2.u_macro": ("u_tables/u_hist2", "history"),
    "u_tables.u_hist3.u_macro": ("u_tables/u_hist3", "history"),
    "u_tables.u_rpt.u_macro": ("u_tables/u_rpt", "repeatable timing sum"),
}

# Port groups: side, ports, label lines, and on the north edge the label shift (px) and row
PORT_GROUPS = [
    ("W", ["stop_req", "stop_ack"], ["stop_req, stop_ack"], None),
    ("W", ["clk_smp", "rst_smp_n"], ["clk_smp, rst_smp_n"], None),
    ("W", ["smp_data"], ["smp_data[47:0]"], None),
    ("W", ["smp_valid", "smp_gate"], ["smp_valid, smp_gate"], None),
    ("E", ["freq_word", "freq_valid"], ["freq_word[31:0]", "freq_valid"], None),
    ("E", ["rec_data", "rec_valid"], ["rec_data[63:0]", "rec_valid"], None),
    ("N", ["scan_en", "test_mode", "scan_in", "scan_out"], ["scan_in[7:0], scan_out[7:0]", "scan_en, test_mode"],
     (-60, 0)),
    ("N", ["ring_in_valid", "ring_in_data", "clk_ring", "rst_ring_n", "ring_out_valid", "ring_out_data"],
     ["ring_in, ring_out", "clk_ring, rst_ring_n"], (0, 2)),
    ("N", ["clk_core", "rst_core_n", "core_clk_en"], ["clk_core, rst_core_n", "core_clk_en"], (60, 0)),
]

FONT_SIZE = 1
CHAR_PX = 9.3
LINE_PX = 17
STUB_PX = 8
REACH_PX = 26
RISE_PX = 18
LEGEND_PX = 22
LEGEND_COLUMNS = 5

NEUTRAL_MASTER = re.compile(r"^sg13g2_(buf|clkbuf|dlygate|antenna|tie)")
SYNTHESIS_NAME = re.compile(r"^(_\d+_|clockgate\$\S*|\\?\w+\.\S+)$")
FILL_MASTER = re.compile(r"^sg13g2_(fill|decap)")
# Clock, reset and scan pins would tie a gate to the tree or chain through it
SIDE_PINS = {"CLK", "RESET_B", "SET_B", "SCE", "SCD", "GATE_N", "A_CLK", "B_CLK"}


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                elif len(words) >= 4 and words[0] == "SIZE" and macro and not pin:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    if words[1] in ("OUTPUT", "INOUT"):
                        outputs[macro].add(pin)
    return sizes, outputs


def section(text, name):
    start = text.find("\n" + name + " ")
    end = text.find("\nEND " + name, start)
    if start < 0 or end < 0:
        sys.exit("No %s section in the DEF" % name)
    return text[start:end]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                             section(text, "COMPONENTS"), re.M):
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)

    pins = []
    for chunk in section(text, "PINS").split("\n    - ")[1:]:
        name = chunk.split()[0]
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", chunk)
        if "USE POWER" in chunk or "USE GROUND" in chunk or not place:
            continue
        pins.append((re.sub(r"\[\d+\]$", "", name), int(place.group(1)), int(place.group(2))))

    nets = []
    for chunk in section(text, "NETS").split("\n    - ")[1:]:
        head = re.split(r"\s\+\s|;", chunk, maxsplit=1)[0]
        nets.append(re.findall(r"\( (\S+) (\S+) \)", head))
    return units, die, components, pins, nets


def assign_units(components, nets, outputs):
    driver = {}
    inputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for index, net in enumerate(nets):
        for instance, pin in net:
            if instance == "PIN" or instance not in components:
                continue
            if pin in outputs.get(components[instance][0], ()):
                driver[index] = instance
            else:
                loads[index].append(instance)
                if pin not in SIDE_PINS:
                    inputs[instance].append(index)

    # Give each gate the unit of the nearest register or macro that it feeds
    unit = {}
    queue = collections.deque()
    for name in components:
        top = name.lstrip("\\").split(".", 1)
        if len(top) == 2:
            if top[0] not in PREFIX_UNIT:
                sys.exit("No colour for the instance %s" % top[0])
            unit[name] = PREFIX_UNIT[top[0]]
            queue.append(name)
    while queue:
        name = queue.popleft()
        for index in inputs.get(name, ()):
            source = driver.get(index)
            if source and source not in unit:
                unit[source] = unit[name]
                queue.append(source)

    # Give what is left the unit of most of its loads
    load_nets = collections.defaultdict(list)
    for index, instance in driver.items():
        load_nets[instance].append(index)
    for _ in range(4):
        for name in components:
            if name in unit:
                continue
            found = collections.Counter(unit[load] for index in load_nets[name] for load in loads[index] if load in unit)
            if found:
                unit[name] = found.most_common(1)[0][0]

    # Give gates that drive only ports the unit of most of their inputs
    for name in components:
        if name not in unit:
            found = collections.Counter(unit[driver[index]] for index in inputs.get(name, ())
                                        if driver.get(index) in unit)
            if found:
                unit[name] = found.most_common(1)[0][0]
    return unit


def placed_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def label(shapes, string, x, y, halign="left", valign="center"):
    text = db.Text(string, db.Trans(db.Point(round(x), round(y))))
    text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}[halign]
    text.valign = {"top": db.VAlign.VAlignTop, "center": db.VAlign.VAlignCenter, "bottom": db.VAlign.VAlignBottom}[valign]
    shapes.insert(text)


def line(x1, y1, x2, y2, width):
    return db.Path([db.Point(round(x1), round(y1)), db.Point(round(x2), round(y2))], round(width)).polygon()


def png_comment(path, text):
    data = open(path, "rb").read()
    end = data.rfind(b"IEND") - 4
    body = b"Comment\x00" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    open(path, "wb").write(data[:end] + chunk + data[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    print("Reading LEFs and %s" % args.def_file)
    sizes, outputs = read_lefs(args.lef)
    units, die, components, pins, nets = read_def(args.def_file)
    if units != 1000:
        sys.exit("Expected 1000 DEF units per micron, found %d" % units)
    print("Read %d components, %d ports, %d nets" % (len(components), len(pins), len(nets)))

    unit = assign_units(components, nets, outputs)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    styles = []

    def layer(key, color, frame=None, width=0):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
            styles.append((key, layers[key], color, frame if frame is not None else color, width))
        return layers[key]

    # Sort the cells into fill, buffers and units
    regions = collections.defaultdict(db.Region)
    macro_boxes = {}
    counts = collections.Counter()
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            sys.exit("No LEF size for %s (%s)" % (master, name))
        width, height = (round(value * 1000) for value in sizes[master])
        box = placed_box(x, y, orient, width, height)
        if master.startswith("RM_"):
            macro_boxes[name] = box
        elif FILL_MASTER.match(master):
            regions["fill"].insert(box)
        elif SPARE_NAME.match(name):
            regions["spares"].insert(box)
            counts["spares"] += 1
        elif NEUTRAL_MASTER.match(master) or not SYNTHESIS_NAME.match(name) or name not in unit:
            regions["buffers"].insert(box)
            counts["buffers"] += 1
        else:
            regions[unit[name]].insert(box)
            counts[unit[name]] += 1
    print("Cells by unit: " + ", ".join("%s %d" % item for item in sorted(counts.items())))
    if sorted(macro_boxes) != sorted(MACROS):
        sys.exit("Expected the SRAMs %s, found %s" % (sorted(MACROS), sorted(macro_boxes)))

    # Derive the scale from the picture width and the widest port labels
    die_box = db.Box(*die)
    widest = {side: max(len(text) for group in PORT_GROUPS if group[0] == side for text in group[2]) for side in "WE"}
    margin = {side: STUB_PX + REACH_PX + 12 + widest[side] * CHAR_PX for side in "WE"}
    scale = (args.width - margin["W"] - margin["E"]) / die_box.width()

    def dbu(pixels):
        return pixels / scale

    # Draw the die, fill, buffers and the logic of each unit
    top.shapes(layer("die", 0xffffff, 0x404040, 2)).insert(die_box)
    top.shapes(layer("fill", FILL_COLOR)).insert(regions["fill"].merged())
    top.shapes(layer("buffers", BUFFER_COLOR)).insert(regions["buffers"].merged())
    for name, _, color in UNITS:
        top.shapes(layer(name, color)).insert(regions[name].merged())

    # Grow the few cells of u_clocks, which are too small to see at this scale
    top.shapes(layers["u_clocks, enlarged"]).insert(regions["u_clocks, enlarged"].sized(round(dbu(2))))

    # Grow the spare cells too, so that each set shows as one dark patch
    if counts["spares"]:
        top.shapes(layer("spares", SPARE_COLOR)).insert(regions["spares"].sized(round(dbu(1.5))).merged())

    # Outline and name the SRAMs, tinted with the colour of their unit
    ink = layer("ink", INK)
    texts = top.shapes(ink)
    for name, box in macro_boxes.items():
        owner = PREFIX_UNIT[name.split(".", 1)[0]]
        color = [color for legend, _, color in UNITS if legend == owner][0]
        tint = sum(round(255 - (255 - (color >> shift & 0xff)) * 0.3) << shift for shift in (16, 8, 0))
        top.shapes(layer("macro " + owner, tint, INK, 2)).insert(box)
        title, role = MACROS[name]
        centre = box.center()
        label(texts, title, centre.x, centre.y + dbu(LINE_PX / 2), "center")
        label(texts, role, centre.x, centre.y - dbu(LINE_PX / 2), "center")

    # Draw the port pins and label the groups of each edge
    pin_layer = top.shapes(layer("pins", PIN_COLOR))
    half = 600
    stub = dbu(STUB_PX)
    grouped = {port: index for index, group in enumerate(PORT_GROUPS) for port in group[1]}
    spans = collections.defaultdict(list)
    for port, x, y in pins:
        if port not in grouped:
            sys.exit("Port %s is in no group of the picture" % port)
        side = PORT_GROUPS[grouped[port]][0]
        spans[grouped[port]].append(y if side in "WE" else x)
        if side == "W":
            pin_layer.insert(db.Box(round(die_box.left - stub), y - half, die_box.left, y + half))
        elif side == "E":
            pin_layer.insert(db.Box(die_box.right, y - half, round(die_box.right + stub), y + half))
        else:
            pin_layer.insert(db.Box(x - half, die_box.top, x + half, round(die_box.top + stub)))
    for index, group in enumerate(PORT_GROUPS):
        if index not in spans:
            sys.exit("No port of the group %s on the %s edge" % (group[1], group[0]))

    # Stack the labels of the west and east edges beside their pins
    leaders = top.shapes(ink)
    width = dbu(1.5)
    pitch = dbu(LINE_PX)
    for side in "WE":
        members = sorted((index for index, group in enumerate(PORT_GROUPS) if group[0] == side),
                         key=lambda index: min(spans[index]), reverse=True)
        lines = sum(len(PORT_GROUPS[index][2]) for index in members) + 0.5 * (len(members) - 1)
        middle = (min(min(spans[index]) for index in members) + max(max(spans[index]) for index in members)) / 2
        cursor = middle + lines * pitch / 2
        sign = -1 if side == "W" else 1
        bar = (die_box.left if side == "W" else die_box.right) + sign * (stub + dbu(3))
        for index in members:
            low, high = min(spans[index]) - half, max(spans[index]) + half
            strings = PORT_GROUPS[index][2]
            label_y = cursor - len(strings) * pitch / 2
            leaders.insert(line(bar, low, bar, high, width))
            leaders.insert(line(bar, (low + high) / 2, bar + sign * dbu(REACH_PX - 6), label_y, width))
            for row, string in enumerate(strings):
                label(texts, string, bar + sign * dbu(REACH_PX), cursor - (row + 0.5) * pitch,
                      "right" if side == "W" else "left")
            cursor -= (len(strings) + 0.5) * pitch

    # Put the north labels above and to either side of their pins
    bar = die_box.top + stub + dbu(3)
    for index, (side, _, strings, placement) in enumerate(PORT_GROUPS):
        if side != "N":
            continue
        shift, row = placement
        low, high = min(spans[index]) - half, max(spans[index]) + half
        middle = (low + high) / 2
        leaders.insert(line(low, bar, high, bar, width))
        base = bar + dbu(RISE_PX) + row * pitch
        end_x = middle + dbu(shift)
        end_y = base + (len(strings) * pitch / 2 if shift else 0)
        leaders.insert(line(middle, bar, end_x, end_y, width))
        align = "right" if shift < 0 else "left" if shift > 0 else "center"
        for number, string in enumerate(reversed(strings)):
            label(texts, string, end_x + dbu(5 if shift > 0 else -5 if shift < 0 else 0),
                  base + (number + 0.5) * pitch, align)

    # Draw the legend and a scale bar below the die
    entries = [(name, color) for name, _, color in UNITS]
    entries += [("buffers and tie cells", BUFFER_COLOR), ("fill", FILL_COLOR), ("ports", PIN_COLOR)]
    if counts["spares"]:
        entries.append(("spare cells, enlarged", SPARE_COLOR))
    left = die_box.left - dbu(margin["W"] - 10)
    column_width = dbu(args.width - 20) / LEGEND_COLUMNS
    for position, (name, color) in enumerate(entries + [("200 um", None)]):
        x = left + (position % LEGEND_COLUMNS) * column_width
        y = die_box.bottom - dbu(LEGEND_PX) - (position // LEGEND_COLUMNS) * dbu(LINE_PX + 4)
        if color is None:
            top.shapes(ink).insert(db.Box(round(x), round(y - dbu(1.5)), round(x + 200000), round(y + dbu(1.5))))
            label(texts, name, x + 200000 + dbu(8), y)
            continue
        swatch = top.shapes(layer("swatch%d" % position, color, INK, 1))
        swatch.insert(db.Box(round(x), round(y - dbu(6)), round(x + dbu(20)), round(y + dbu(6))))
        label(texts, name, x + dbu(28), y)

    # Render the picture
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("text-font", "0"), ("default-font-size", str(FONT_SIZE)), ("text-lazy-rendering", "false"),
                       ("text-color", "#202020")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # Draw the text and leaders last, over the macros
    styles.sort(key=lambda style: style[0] == "ink")
    for _, index, color, frame, line_width in styles:
        info = layout.get_info(index)
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = 0xff000000 | color
        properties.frame_color = 0xff000000 | frame
        properties.dither_pattern = 0
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)

    north = STUB_PX + 3 + RISE_PX + 4 * LINE_PX + 10
    rows = (len(entries) + LEGEND_COLUMNS) // LEGEND_COLUMNS
    south = LEGEND_PX + rows * (LINE_PX + 4) + 4
    box = db.DBox(die_box.left - dbu(margin["W"]), die_box.bottom - dbu(south),
                  die_box.right + dbu(margin["E"]), die_box.top + dbu(north)) * 0.001
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, box, False)
    png_comment(args.out, "Generated by flow/readme_picture.py from %s" % args.def_file)
    print("Wrote %s (%d x %d)" % (args.out, args.width, height))


if __name__ == "__main__":
    main()
