"""Picture of the assembled ssc_top from the rectangles of layout_dump.tcl with LAYOUT_PART_ODB.

python3 block_picture.py BOXES PNG [WIDTH]
"""
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# kind: fill colour, frame colour, dither pattern (0 solid, 1 hollow), legend text
STYLE = {
    "die": (0xffffff, 0x606060, 1, None),
    "partition": (0xe3ebf5, 0x3d5f8f, 0, "ssc_part partition"),
    "macro": (0x8fa9cc, 0x2f4f7f, 0, "SRAM 2048x64"),
    "cell": (0xe6cf8f, 0xe6cf8f, 0, "top logic cells"),
    "clock_wire": (0xd02020, 0xd02020, 0, "clock H-tree wire"),
    "clock_buffer": (0xd02020, 0x600000, 0, "clock H-tree buffer"),
    "pin": (0x303030, 0x303030, 0, "signal pins"),
    "clock_pin": (0xd02020, 0xd02020, 0, None),
    "text": (0x1c2f4f, 0x1c2f4f, 1, None),
}
IGNORED = {"keepout"}
REQUIRED = {"partition": "partition", "macro": "SRAM", "clock_wire": "H-tree wire", "pin": "pin"}

# sizes in um on a die of about 3,750 um, drawn at about 3.7 um a pixel
WIRE_WIDTH = 9.0
BUFFER_SIZE = 34.0
PIN_LENGTH = 45.0
LABEL_SIZE = 90.0
LEGEND_SIZE = 58.0


def widen(x1, y1, x2, y2, size):
    """Grows a box about its centre to at least size in both directions."""
    if x2 - x1 < size:
        x1, x2 = (x1 + x2 - size) / 2, (x1 + x2 + size) / 2
    if y2 - y1 < size:
        y1, y2 = (y1 + y2 - size) / 2, (y1 + y2 + size) / 2
    return x1, y1, x2, y2


def main(boxes_path, image_path, width):
    boxes = defaultdict(list)
    with open(boxes_path) as boxes_file:
        for number, line in enumerate(boxes_file, 1):
            fields = line.split()
            try:
                coordinates = [float(value) for value in fields[1:5]]
            except ValueError:
                coordinates = []
            if len(coordinates) != 4:
                sys.exit(f"block picture: {boxes_path}:{number}: unparsed line")
            kind, name = fields[0], " ".join(fields[5:])
            if kind not in STYLE and kind != "label" and kind not in IGNORED:
                sys.exit(f"block picture: {boxes_path}:{number}: unknown kind {kind}")
            boxes[kind].append((*coordinates, name))

    missing = [what for kind, what in REQUIRED.items() if not boxes[kind]]
    if missing:
        sys.exit(f"block picture: no {', no '.join(missing)} in {boxes_path}")
    if len(boxes["die"]) != 1:
        sys.exit(f"block picture: {len(boxes['die'])} die areas in {boxes_path}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ssc_top")
    layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(STYLE)}

    def draw(kind, x1, y1, x2, y2):
        top.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))

    def write(text, x, y, size, halign):
        label = db.DText(text, db.DTrans(db.DVector(x, y)))
        label.size = size
        label.halign = halign
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(label)

    # block
    die_x1, die_y1, die_x2, die_y2, _ = boxes["die"][0]
    draw("die", die_x1, die_y1, die_x2, die_y2)
    for kind in ("partition", "macro", "cell"):
        for x1, y1, x2, y2, _ in boxes[kind]:
            draw(kind, x1, y1, x2, y2)
    for x1, y1, x2, y2, name in boxes["label"]:
        write(name, (x1 + x2) / 2, (y1 + y2) / 2, LABEL_SIZE, db.HAlign.HAlignCenter)

    # Pins and the clock tree are far below a pixel wide, so they are drawn oversize:
    # the pins as ticks out of the die's edge, the buffers as squares.
    for x1, y1, x2, y2, _ in boxes["pin"]:
        draw("pin", x1, min(y1, die_y1 - PIN_LENGTH), x2, y2)
    for x1, y1, x2, y2, _ in boxes["clock_pin"]:
        x1, _, x2, _ = widen(x1, y1, x2, y2, WIRE_WIDTH)
        draw("clock_pin", x1, die_y1 - 1.6 * PIN_LENGTH, x2, y2)
    for x1, y1, x2, y2, _ in boxes["clock_wire"]:
        draw("clock_wire", *widen(x1, y1, x2, y2, WIRE_WIDTH))
    for x1, y1, x2, y2, _ in boxes["clock_buffer"]:
        draw("clock_buffer", *widen(x1, y1, x2, y2, BUFFER_SIZE))

    # legend, two rows of three under the die
    entries = [(kind, style[3]) for kind, style in STYLE.items() if style[3]]
    column = (die_x2 - die_x1) / 3
    for index, (kind, text) in enumerate(entries):
        x = die_x1 + (index % 3) * column
        y = die_y1 - 2.0 * PIN_LENGTH - (1.2 + 1.8 * (index // 3)) * LEGEND_SIZE
        swatch = (x, y - LEGEND_SIZE / 2, x + LEGEND_SIZE, y + LEGEND_SIZE / 2)
        if kind == "clock_wire":
            swatch = widen(x, y, x + LEGEND_SIZE, y, WIRE_WIDTH)
        draw(kind, *swatch)
        write(text, x + 1.5 * LEGEND_SIZE, y, LEGEND_SIZE, db.HAlign.HAlignLeft)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    # font 2 is the sans-serif stroke font, which scales with the text size
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, (fill, frame, dither, _) in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(STYLE).index(kind)}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = 40.0
    extent = top.dbbox().enlarged(margin, margin)
    height = round(width * extent.height() / extent.width())
    view.save_image_with_options(image_path, width, height, 0, 2, 0, extent, False)
    counts = ", ".join(f"{len(boxes[kind])} {kind}" for kind in ("partition", "macro", "cell",
                                                                 "clock_wire", "clock_buffer", "pin"))
    print(f"block picture: {image_path} ({width} x {height}), {counts}")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip())
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) == 4 else 1000)
