# Spare groups, Rx spare pairs and decap of a level with spares on the whole die

import argparse
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from eco_picture import PictureError, label, nice_step, read_def, read_lines, read_sizes

GROUP_CELL = re.compile(r"(spare_(\w+)_g\d+)_[a-z0-9]+$")
RX_CELL = re.compile(r"spare_(\w+)_rx_(?:flop\d+|tie)$")
CORNER = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")

WIDTH_PIXELS = 2000
MARK_PIXELS = 9.0
# The view's own font is drawn three times its screen size, which makes a
# character about 11 by 18 pixels
RESOLUTION = 1 / 3
TEXT_PIXELS = (11.0, 18.0)


# Fences of the REGIONS section in um, read up to COMPONENTS
def read_fences(path):
    units = None
    fences = {}
    for number, line in read_lines(path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["COMPONENTS"]:
            return fences
        elif words[:1] == ["-"] and "FENCE" in words and units:
            corners = [int(value) / units for pair in CORNER.findall(line) for value in pair]
            if len(corners) < 4 or len(corners) % 4:
                raise PictureError(f"{path} line {number}: cannot read the fence {words[1]}")
            box = db.DBox()
            for start in range(0, len(corners), 4):
                box += db.DBox(*corners[start:start + 4])
            fences[words[1]] = box
    raise PictureError(f"{path}: no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="level's final DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # A failed run leaves no picture behind, not even an older one
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    sizes = read_sizes(arguments.lef)
    die, components = read_def(arguments.layout, sizes)
    fences = read_fences(arguments.layout)

    # Spares by group and by fence
    groups = {}
    rx_pairs = {}
    strays = []
    spare_count = 0
    for name, (master, box) in components.items():
        if not name.startswith("spare_"):
            continue
        spare_count += 1
        rx = RX_CELL.match(name)
        group = GROUP_CELL.match(name)
        if rx:
            rx_pairs.setdefault(rx.group(1), []).append(box)
        elif group:
            groups.setdefault(group.group(1), []).append(box)
        else:
            strays.append(name)
    if not groups:
        raise PictureError(f"{arguments.layout}: no spare group (spare_<region>_g<n>_<cell>)")
    for name in strays:
        print(f"spare_picture: {name} belongs to no group and gets no mark")
    for fence in rx_pairs:
        if fence not in fences:
            print(f"spare_picture: Rx spares of {fence} stand beside no fence of that name")

    def center(boxes):
        return db.DPoint(sum(box.center().x for box in boxes) / len(boxes),
                         sum(box.center().y for box in boxes) / len(boxes))

    group_places = {name: center(boxes) for name, boxes in groups.items()}
    rx_places = {name: center(boxes) for name, boxes in rx_pairs.items()}
    group_cells = sum(len(boxes) for boxes in groups.values())
    rx_cells = sum(len(boxes) for boxes in rx_pairs.values())
    decap_count = sum(1 for master, _ in components.values() if master.startswith("DECAP"))
    outside = [name for name, place in {**group_places, **rx_places}.items() if not die.contains(place)]
    if outside:
        raise PictureError(f"{len(outside)} spare groups or pairs lie outside the die, such as {outside[0]}")

    # Canvas in um: the die at its own place, the legend below
    left = die.left - 0.08 * die.width()
    right = die.right + 0.03 * die.width()
    pixel = (right - left) / WIDTH_PIXELS
    char_width, char_height = (size * pixel for size in TEXT_PIXELS)
    legend_rows = 4
    bottom = die.bottom - char_height * (5.2 + 2.0 * legend_rows)
    top = die.top + char_height * 3.6
    canvas = db.DBox(left, bottom, right, top)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("SPARES")
    styles = []

    def layer(fill, frame, pattern=0, width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, frame, pattern, width))
        return cell.shapes(index)

    # Layers from the top of the drawing down. Texts take the view's text
    # colour, and the text layer's frame is white because the view marks each
    # text origin with a dot in that colour.
    text = layer(0xffffff, 0xffffff)
    lines = layer(0x000000, 0x000000)
    group_marks = layer(0xd62728, 0x5c0f10, 0, 1)
    rx_marks = layer(0x1f77b4, 0x0b2f4f, 0, 1)
    fence_lines = layer(0x7b3294, 0x7b3294, 1, 3)
    outline = layer(0x000000, 0x000000, 1, 2)
    macros = layer(0xa6c8e4, 0x3a6e9c, 0, 1)
    decaps = layer(0x9ed79e, 0x9ed79e, 0, 0)
    die_cells = layer(0xe0e0e0, 0xe0e0e0, 0, 0)

    def write(string, x, y, horizontal=db.HAlign.HAlignLeft, vertical=db.VAlign.VAlignBottom):
        item = db.DText(string, db.DTrans(db.DVector(x, y)))
        item.halign = horizontal
        item.valign = vertical
        text.insert(item)

    def line(points, width_pixels=1.5):
        lines.insert(db.DPath(points, width_pixels * pixel))

    def group_mark(place):
        size = MARK_PIXELS * pixel
        group_marks.insert(db.DPolygon.ellipse(db.DBox(place, place).enlarged(size, size), 24))

    def rx_mark(place):
        size = 1.3 * MARK_PIXELS * pixel
        x, y = place.x, place.y
        rx_marks.insert(db.DPolygon([db.DPoint(x - size, y), db.DPoint(x, y + size),
                                   db.DPoint(x + size, y), db.DPoint(x, y - size)]))

    # Die, macros, standard cells and decap
    outline.insert(die)
    for master, box in components.values():
        if master.startswith("FILLER"):
            continue
        if master.startswith("fake"):
            macros.insert(box)
        elif master.startswith("DECAP"):
            decaps.insert(box)
        else:
            die_cells.insert(box)

    # Fences, each named on the side that faces the middle of the die
    for name, box in sorted(fences.items()):
        fence_lines.insert(box)
        if box.center().y < die.center().y:
            write(name, box.left, box.top + 0.4 * char_height)
        else:
            write(name, box.left, box.bottom - 0.4 * char_height, vertical=db.VAlign.VAlignTop)

    for place in group_places.values():
        group_mark(place)
    for place in rx_places.values():
        rx_mark(place)

    # Ticks and their labels in um
    tick = 0.6 * char_height
    step = nice_step(die.width(), 8)
    value = math.ceil(die.left / step) * step
    while value <= die.right + 1e-9:
        line([db.DPoint(value, die.bottom), db.DPoint(value, die.bottom - tick)])
        write(label(value), value, die.bottom - tick, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
        value += step
    step = nice_step(die.height(), 8)
    value = math.ceil(die.bottom / step) * step
    while value <= die.top + 1e-9:
        line([db.DPoint(die.left, value), db.DPoint(die.left - tick, value)])
        write(label(value), die.left - tick - 0.5 * char_width, value, db.HAlign.HAlignRight, db.VAlign.VAlignCenter)
        value += step
    write("x (um)", die.center().x, die.bottom - tick - 1.5 * char_height, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
    write("y (um)", die.left - 0.5 * char_width, die.top + 0.4 * char_height, db.HAlign.HAlignRight)

    # Scale bar under the die's right end
    length = nice_step(die.width(), 5)
    y = die.bottom - 4.6 * char_height
    line([db.DPoint(die.right - length, y), db.DPoint(die.right, y)], 4)
    write(f"{label(length)} um", die.right - length / 2, y + 0.3 * char_height, db.HAlign.HAlignCenter)

    # Title and legend
    write(f"{arguments.level}: {spare_count:,} spare cells in {len(groups)} groups and {len(rx_pairs)} Rx pairs, "
          f"{decap_count:,} decap cells", die.left, die.top + 1.6 * char_height)
    entries = [
        (group_mark, f"spare group, at its cells' centre ({len(groups)} groups, {group_cells:,} cells)"),
        (rx_mark, f"Rx spare pair and tie beside a fence ({len(rx_pairs)} pairs, {rx_cells} cells)"),
        (decaps, f"decap cell ({decap_count:,})"),
        (None, f"{spare_count:,} spare cells in all"),
        (die_cells, "standard cell"),
        (macros, "macro"),
        (fence_lines, "passthrough fence"),
    ]
    column_width = 0.45 * die.width()
    for number, (key, words) in enumerate(entries):
        x = die.left + (number // legend_rows) * column_width
        y = die.bottom - char_height * (6.2 + 2.0 * (number % legend_rows))
        if callable(key):
            key(db.DPoint(x + char_width, y))
        elif key is not None:
            key.insert(db.DBox(x, y - 0.4 * char_height, x + 2 * char_width, y + 0.4 * char_height))
        write(words, x + 3 * char_width, y, vertical=db.VAlign.VAlignCenter)

    print(f"spare_picture: {len(groups)} groups with {group_cells} cells, {len(rx_pairs)} Rx pairs with {rx_cells} "
          f"cells, {spare_count} spare cells, {decap_count} decap cells, {len(fences)} fences")

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, False)
    view.clear_layers()
    # The view draws later layers over earlier ones
    for index, fill, frame, pattern, width in reversed(styles):
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(index)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height_pixels = round(WIDTH_PIXELS * canvas.height() / canvas.width())
    view.save_image_with_options(arguments.out, WIDTH_PIXELS, height_pixels, 0, 2, RESOLUTION, canvas, False)
    if not os.path.isfile(arguments.out):
        raise PictureError(f"{arguments.out} was not written")
    print(f"spare_picture: PASS {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (PictureError, ValueError) as error:
        print(f"spare_picture: FAIL {error}")
        sys.exit(1)
