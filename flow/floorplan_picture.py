# Floorplan picture of duc
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

MACROS = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64"]
WIDTH = 800
BIN = 1.08
MIN_SHARE = 0.15

# Units by instance name
LANE = re.compile(r"gen_lane\[(\d+)\]\.")
EAST = re.compile(r"u_(combiner|halfband3|out_buffer|jesd_tx)\.")
SHARED = re.compile(r"u_(fh_deframer|ring_node|clock_reset|reg_access|frame_timer|ramp_tables)\.")
LANE_COLOURS = [0x2f6fd0, 0xe07b1a, 0x2aa198, 0xc03b8c]
EAST_COLOUR = 0x7a3fc0
SHARED_COLOUR = 0x3e9b3e
NEUTRAL_COLOUR = 0xd9d9d9

# Cells of no unit, by instance name
INFRASTRUCTURE = re.compile(r"(clkbuf|hold|rebuffer|fanout|load_slew|input|output|scan_out_driver|PHY_EDGE)")
INFRASTRUCTURE_MASTER = re.compile(r"(TAPCELL|TIEHI|TIELO|DECAP)")
FILL_MASTER = re.compile(r"FILLER")

# Macro labels by instance name
MACRO_LABELS = [
    (re.compile(r"u_input\.buffer_(high|low)\."), ["input"]),
    (re.compile(r"u_synth\.main_pulse\."), ["main pulse"]),
    (re.compile(r"u_synth\.second_pulse\."), ["second pulse"]),
    (re.compile(r"u_synth\.hop_list\."), ["hop list"]),
    (re.compile(r"u_queue\.queue_memory\."), ["burst", "queue"]),
    (re.compile(r"u_ramp_tables\.u_(rise|fall)\."), ["ramp {0}"]),
    (re.compile(r"u_out_buffer\.gen_antenna\[(\d+)\]\."), ["output {0}"]),
]

# Nets left out when units are spread over the netlist
# Scan, clock and other wide nets join cells of different units, so only
# functional nets of a few pins carry a unit from a register to its logic.
SKIPPED_PINS = {"SI", "SE", "CLK"}
MAX_NET_PINS = 24

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_sizes():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    paths = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    paths += [os.path.join(platform, f"{name}.lef") for name in MACROS]
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    components = {}
    nets = []
    die = None
    dbu = 1000
    section = None
    pins = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    die = db.Box(*numbers[:4])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y), orient)
                continue

            # Collect each net's pins up to its first '+' or ';'
            stripped = line.lstrip()
            if stripped.startswith("- "):
                pins = []
                nets.append(pins)
                parts = stripped[2:].split(None, 1)
                stripped = parts[1] if len(parts) > 1 else ""
            if pins is None:
                continue
            head = re.split(r"[+;]", stripped, maxsplit=1)
            for instance, pin in CONNECTION.findall(head[0]):
                pins.append((instance.replace("\\", ""), pin))
            if len(head) > 1:
                pins = None
    return dbu, die, components, nets


def classify(name, master):
    if FILL_MASTER.match(master):
        return "fill"
    match = LANE.match(name)
    if match:
        return f"lane {match.group(1)}"
    if EAST.match(name):
        return "east"
    if SHARED.match(name):
        return "shared"
    if INFRASTRUCTURE.match(name) or INFRASTRUCTURE_MASTER.match(master):
        return "none"
    return None


def spread_units(units, nets):
    # Link cells over the short functional nets
    neighbours = collections.defaultdict(list)
    for pins in nets:
        cells = [instance for instance, pin in pins if pin not in SKIPPED_PINS and instance != "PIN"]
        if len(cells) < 2 or len(cells) > MAX_NET_PINS:
            continue
        for cell in cells:
            neighbours[cell].extend(other for other in cells if other != cell)

    # Give each unnamed cell the commonest unit among its nearest named cells
    # Synthesis keeps the hierarchy only in register and macro names, so the
    # logic between them takes the unit of the registers it joins. Buffers of
    # no unit pass a unit on but keep their neutral shade.
    known = {name: unit for name, unit in units.items() if unit not in (None, "fill", "none")}
    carried = dict(known)
    frontier = set(known)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in sorted(frontier):
            for other in neighbours.get(cell, ()):
                if other not in carried and other in units:
                    votes[other][carried[cell]] += 1
        for cell, counter in votes.items():
            carried[cell] = max(sorted(counter), key=counter.get)
        frontier = set(votes)
    for name, unit in units.items():
        if unit is None:
            units[name] = carried.get(name, "none")


def cell_box(master, x, y, orient, sizes, dbu):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * dbu), y + round(height * dbu))


def macro_label(name):
    for pattern, lines in MACRO_LABELS:
        match = pattern.search(name)
        if match:
            return [line.format(*match.groups()) for line in lines]
    return [name.split(".")[0]]


def text_lines(lines, dbu, height):
    generator = db.TextGenerator.default_generator()
    region = db.Region()
    for index, line in enumerate(lines):
        part = generator.text(line.upper(), 1.0 / dbu, height)
        region += part.moved(-part.bbox().center().x, -round(index * 1.1 * height * dbu))
    return region


def label_region(lines, box, dbu, max_height):
    region = text_lines(lines, dbu, 1.0)
    bbox = region.bbox()
    vertical = box.height() > box.width() * 1.5
    along = (box.height() if vertical else box.width()) * 0.88
    across = (box.width() if vertical else box.height()) * 0.7
    scale = min(along / bbox.width(), across / bbox.height(), max_height * dbu * len(lines) / bbox.height())
    centre = bbox.center()
    region = region.transformed(db.ICplxTrans(scale, 0, False, -round(centre.x * scale), -round(centre.y * scale)))
    return region.transformed(db.ICplxTrans(1.0, 90 if vertical else 0, False, box.center().x, box.center().y))


def shade_bins(cells, units, shaded, die, dbu):
    step = round(BIN * dbu)
    columns = -(-die.width() // step)
    rows = -(-die.height() // step)
    area = numpy.zeros((len(shaded), rows, columns))
    occupied = numpy.zeros((rows, columns))

    # Add each cell's area to the bin of its centre
    index = {unit: number for number, unit in enumerate(shaded)}
    for name, box in cells:
        column = (box.center().x - die.left) // step
        row = (box.center().y - die.bottom) // step
        occupied[row, column] += box.area()
        unit = units[name]
        if unit in index:
            area[index[unit], row, column] += box.area()

    # Take the unit that holds the most of each bin
    dominant = area.argmax(axis=0)
    share = area.max(axis=0) / (step * step)
    regions = {unit: db.Region() for unit in shaded}
    regions["none"] = db.Region()
    for row, column in zip(*(axis.tolist() for axis in numpy.nonzero(occupied > 0.3 * step * step))):
        x = die.left + column * step
        y = die.bottom + row * step
        box = db.Box(x, y, min(x + step, die.right), min(y + step, die.top))
        if share[row, column] >= MIN_SHARE:
            regions[shaded[dominant[row, column]]].insert(box)
        else:
            regions["none"].insert(box)
    return {unit: region.merged() for unit, region in regions.items()}


def main(def_path, png_path):
    sizes = read_sizes()
    print(f"picture: reading {def_path}")
    dbu, die, components, nets = read_def(def_path)
    print(f"picture: {len(components)} components, {len(nets)} nets")

    # Name units, then spread them over the logic
    units = {name: classify(name, master) for name, (master, *_) in components.items()}
    named = sum(1 for unit in units.values() if unit not in (None, "fill", "none"))
    unnamed = sum(1 for unit in units.values() if unit is None)
    spread_units(units, nets)
    print(f"picture: {named} cells named by unit, {unnamed} placed in a unit through their nets")
    counts = collections.Counter(units.values())
    for unit in sorted(counts):
        print(f"picture:   {unit:8s} {counts[unit]}")

    # Split macros from cells
    cells = []
    macros = []
    for name, (master, x, y, orient) in components.items():
        box = cell_box(master, x, y, orient, sizes, dbu)
        if master in MACROS:
            macros.append((name, box))
        else:
            cells.append((name, box))

    # Shade the rows by the unit that fills them
    lanes = sorted({unit for unit in units.values() if unit.startswith("lane ")}, key=lambda unit: int(unit.split()[1]))
    colours = {lane: LANE_COLOURS[number % len(LANE_COLOURS)] for number, lane in enumerate(lanes)}
    colours.update({"east": EAST_COLOUR, "shared": SHARED_COLOUR, "none": NEUTRAL_COLOUR})
    shaded = lanes + ["east", "shared"]
    regions = shade_bins(cells, units, shaded, die, dbu)

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("duc")
    layers = {}
    for unit in ["none"] + shaded:
        layers[unit] = layout.layer(len(layers) + 1, 0)
        top.shapes(layers[unit]).insert(regions[unit])

    # Outline and label the macros in their unit's colour
    outline_layers = {unit: layout.layer(100 + number, 0) for number, unit in enumerate(colours)}
    text_layer = layout.layer(200, 0)
    frame_layer = layout.layer(201, 0)
    for name, box in macros:
        unit = classify(name, "")
        top.shapes(outline_layers[unit if unit in colours else "none"]).insert(box)
        top.shapes(text_layer).insert(label_region(macro_label(name), box, dbu, 5.0))
    top.shapes(frame_layer).insert(db.Region(die) - db.Region(die.enlarged(-round(0.3 * dbu))))

    # Draw the legend below the die
    pixel = die.width() / (WIDTH * 0.96)
    margin = round(die.width() * 0.02)
    line_height = round(34 * pixel)
    swatch = round(22 * pixel)
    legend = [(lane, lane) for lane in lanes] + [
        ("east", "east column: combiner, halfband3, output buffers, jesd_tx"),
        ("shared", "shared: deframer, ring node, clocks, registers, frame timer"),
        ("none", "no unit: clock and repair buffers, taps, fill"),
    ]
    for number, (unit, text) in enumerate(legend):
        y = die.bottom - margin - (number + 1) * line_height
        square = db.Box(die.left, y, die.left + swatch, y + swatch)
        top.shapes(layers[unit]).insert(square)
        words = text_lines([text], dbu, 20 * pixel / dbu)
        words.move(die.left + round(swatch * 1.5) - words.bbox().left, y + swatch // 2 - words.bbox().center().y)
        top.shapes(text_layer).insert(words)
    bottom = die.bottom - margin - len(legend) * line_height - margin // 2

    # Draw the layers, labels last
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def add_layer(layer, fill, frame, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for unit in ["none"] + shaded:
        add_layer(layers[unit], colours[unit], colours[unit])
    for unit, layer in outline_layers.items():
        add_layer(layer, 0xffffff, colours[unit] if unit != "none" else 0x606060, 3)
    add_layer(text_layer, 0x202020, 0x202020)
    add_layer(frame_layer, 0x202020, 0x202020)

    area = db.Box(die.left - margin, bottom, die.right + margin, die.top + margin).to_dtype(1.0 / dbu)
    height = round(WIDTH * area.height() / area.width())
    view.save_image_with_options(png_path, WIDTH, height, 0, 2, 0, area, False)
    print(f"picture: wrote {png_path}, {WIDTH} x {height} px")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: floorplan_picture.py DEF PNG")
    main(sys.argv[1], sys.argv[2])
