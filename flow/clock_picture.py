"""Draw the clock structure that flow/clock_structure.tcl lists as a PNG, with core_clk's trunk
highlighted over the lighter trees."""

import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# style name, fill, frame, dither pattern (0 solid, 1 hollow), frame width in pixels
STYLES = [
    ("die", 0xffffff, 0x000000, 1, 1),
    ("partition", 0xffffff, 0x37474f, 1, 2),
    ("macro", 0xffffff, 0x78909c, 1, 1),
    ("other clocks", 0xbdbdbd, 0xbdbdbd, 0, 1),
    ("core_clk tree", 0xffcc80, 0xffcc80, 0, 1),
    ("enable", 0x8e24aa, 0x8e24aa, 0, 2),
    ("chain", 0x2e7d32, 0x1b5e20, 0, 3),
    ("root", 0xffffff, 0x1b5e20, 1, 3),
    ("trunk", 0xd50000, 0xb71c1c, 0, 4),
    ("trunk buffer", 0xd50000, 0x5d0000, 0, 2),
    ("gate", 0x1565c0, 0x0d47a1, 0, 2),
    ("pin", 0xffffff, 0xd50000, 1, 3),
    ("text", 0x000000, 0x000000, 0, 2),
]

# marker sizes in um; the cells themselves are too small to see at the scale of the die
MARKER = {"trunk buffer": 4.0, "gate": 3.5, "chain": 3.0, "root": 4.5, "enable": 2.5, "pin": 5.0,
          "tree": 1.5}
TEXT_HEIGHT = 3.2
LEGEND_WIDTH = 112
SANS_FONT = 2


def read_structure(path):
    structure = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                structure[fields[0]].append(fields[1:])
    return structure


def main():
    structure_file, png_file = sys.argv[1:3]
    structure = read_structure(structure_file)
    design, database = structure["design"][0]
    die = [float(value) for value in structure["die"][0]]
    kinds = {kind for kind, *_ in structure["cell"]}
    if not {"trunk", "gate"} <= kinds or not structure["pin"]:
        sys.exit(f"clock_picture: {structure_file} lists no core_clk trunk, gate or partition clock pin")

    picture = db.Layout()
    picture.dbu = 0.001
    sheet = picture.create_cell(design)
    layers = {name: picture.layer(number + 1, 0) for number, (name, *_) in enumerate(STYLES)}

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    def marker(style, x, y, size):
        sheet.shapes(layers[style]).insert(box(x - size / 2, y - size / 2, x + size / 2, y + size / 2))

    def line(style, points, width):
        sheet.shapes(layers[style]).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def text(string, x, y, height=TEXT_HEIGHT, align="left"):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.size = height
        label.font = SANS_FONT
        label.halign = {"left": 0, "centre": 1, "right": 2}[align]
        label.valign = 1
        sheet.shapes(layers["text"]).insert(label)

    def centre(values):
        x0, y0, x1, y1 = [float(value) for value in values]
        return (x0 + x1) / 2, (y0 + y1) / 2

    sheet.shapes(layers["die"]).insert(box(*die))

    # partitions and SRAMs as outlines, told apart by whether the trunk reaches their clock pin
    tapped = {pin.split("/")[0] for role, clock, pin, *_ in structure["pin"] if role == "trunk"}
    for name, master, *coordinates in structure["block"]:
        x0, y0, x1, y1 = [float(value) for value in coordinates]
        style = "partition" if name in tapped else "macro"
        sheet.shapes(layers[style]).insert(box(x0, y0, x1, y1))
        if style == "partition":
            text(name, (x0 + x1) / 2, (y0 + y1) / 2, 4.5, "centre")
        else:
            text(name.split(".")[0], (x0 + x1) / 2, y1 - 6.0, 2.8, "centre")

    # wires by the part of the structure that their net belongs to
    net_role = {}
    for role, clock, name in structure["net"]:
        if role == "tree":
            role = "core_clk tree" if clock == "core_clk" else "other clocks"
        net_role[name] = role
    for name, layer, *coordinates in structure["wire"]:
        role = net_role.get(name, "other clocks")
        sheet.shapes(layers[role]).insert(box(*[float(value) for value in coordinates]))

    # cells
    port_y = {clock: float(y) for clock, x, y in structure["port"]}
    pins = {net: (float(x), float(y)) for role, clock, pin, x, y, net in structure["pin"] if role == "trunk"}
    gates = {}
    roots = []
    chains = defaultdict(int)
    for kind, clock, name, *coordinates, output, length in structure["cell"]:
        x, y = centre(coordinates)
        if kind == "tree":
            marker("core_clk tree" if clock == "core_clk" else "other clocks", x, y, MARKER["tree"])
            continue
        style = "trunk buffer" if kind == "trunk" else kind
        marker(style, x, y, MARKER[style])
        if kind == "chain":
            chains[clock] += 1
        elif kind == "gate":
            gates[name] = (x, y)
            # each gate is named above it, on the side of its partition pin
            pin_x, _ = pins.get(output, (die[0], y))
            west = pin_x < x
            text(name.split(".")[0], x + (-2.5 if west else 2.5), y + 5.0, 3.0, align="right" if west else "left")
        elif kind == "root":
            roots.append((x, y, clock, name, length))

    # root names alternate between two lines below the trunk so that neighbours do not overlap
    for row, (x, y, clock, name, length) in enumerate(sorted(roots)):
        if y > port_y[clock] + 2.0:
            text(f"{name}, chain of {length}", x + 3.0, y + 3.0, 2.6)
        else:
            text(f"{name}, chain of {length}", x, y - 5.0 - 3.5 * (row % 2), 2.6, "centre")

    # each gate's enable net, gate to inverter to flop, as straight lines
    enables = defaultdict(list)
    for gate, name, *coordinates in structure["enable"]:
        enables[gate].append(centre(coordinates))
    for gate, points in enables.items():
        line("enable", [gates[gate]] + points, 0.4)
        marker("enable", *points[-1], MARKER["enable"])

    for role, clock, pin, x, y, net in structure["pin"]:
        if role == "trunk":
            marker("pin", float(x), float(y), MARKER["pin"])
    for clock, x, y in structure["port"]:
        if clock == "core_clk":
            marker("pin", float(x), float(y), MARKER["pin"])
            text(clock, float(x) + 3.5, float(y) + 3.0)

    # legend to the east of the die
    legend_x = die[2] + 12
    legend_y = die[3] - 8
    text(f"{design} clock structure", legend_x, legend_y + 2, 4.5)
    text(database, legend_x, legend_y - 4, 2.6)
    entries = [
        ("trunk", "line", "core_clk trunk, gates to partition pins"),
        ("trunk buffer", "marker", "trunk buffer"),
        ("gate", "marker", "regional clock gate"),
        ("pin", "marker", "core_clk port, partition clock pin"),
        ("chain", "marker", "delay chain buffer and its nets"),
        ("root", "marker", "tree root behind a chain"),
        ("enable", "line", "gate enable flop, inverter, gate"),
        ("core_clk tree", "line", "core_clk tree below roots and gates"),
        ("other clocks", "line", "cfg_clk, evt_clk_n, evt_clk_s, out_clk trees"),
        ("partition", "box", "partition"),
        ("macro", "box", "frame-buffer SRAM"),
    ]
    for row, (style, shape, label) in enumerate(entries):
        y = legend_y - 14 - row * 8
        if shape == "line":
            line(style, [(legend_x, y), (legend_x + 8, y)], 0.6)
            if style == "enable":
                marker(style, legend_x + 8, y, MARKER["enable"])
        elif shape == "marker":
            marker(style, legend_x + 4, y, MARKER.get(style, 4.0))
        else:
            sheet.shapes(layers[style]).insert(box(legend_x, y - 2.5, legend_x + 8, y + 2.5))
        text(label, legend_x + 12, y - 1.3, 2.8)
    chain_text = ", ".join(f"{clock} {count}" for clock, count in sorted(chains.items()))
    text(f"chain buffers: {chain_text}", legend_x, legend_y - 14 - len(entries) * 8, 2.8)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", str(SANS_FONT))
    view.set_config("apply-text-trans", "true")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for number, (name, fill, frame, pattern, width) in enumerate(STYLES):
        node = lay.LayerProperties()
        node.source = f"{number + 1}/0"
        node.name = name
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 4, die[1] - 4, legend_x + LEGEND_WIDTH, die[3] + 4))
    view.save_image(png_file, 2400, 1300)


main()
