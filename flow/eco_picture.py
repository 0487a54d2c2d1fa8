# Every change of a functional ECO level on the whole die, with an inset of the changed area

import argparse
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|COVER)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\s*;\s*$")
SUMMARY = re.compile(r"eco_changes: ([\d,]+ of [\d,]+ instances changed \([\d.]+%\)): ([\d,]+) added, "
                     r"([\d,]+) removed, ([\d,]+) resized, ([\d,]+) moved;")

# Kinds in the change list, with the layout that places each and the legend's words
KINDS = {
    "added": ("after", "added"),
    "removed": ("before", "removed, at its old place"),
    "resized": ("after", "resized"),
    "moved": ("after", "moved, at its new place"),
    "fill_removed": ("before", "fill moved or removed"),
    "decap_removed": ("before", "decap moved or removed"),
    "spare": ("after", "spare or tie cell used"),
}

WIDTH_PIXELS = 2000
MARK_PIXELS = 10.0
# The view's own font is drawn three times its screen size, which makes a
# character about 11 by 18 pixels
RESOLUTION = 1 / 3
TEXT_PIXELS = (11.0, 18.0)


class PictureError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, encoding="latin-1") as handle:
            yield from enumerate(handle, 1)
    except OSError as error:
        raise PictureError(f"{path}: {error.strerror}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for _, line in read_lines(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    if not sizes:
        raise PictureError(f"no MACRO with a SIZE in {' '.join(paths)}")
    return sizes


# Die box and placed components in um, read up to END COMPONENTS
def read_def(path, sizes):
    try:
        with open(path, "rb") as handle:
            handle.seek(max(0, handle.seek(0, os.SEEK_END) - 200))
            ending = handle.read().split()
    except OSError as error:
        raise PictureError(f"{path}: {error.strerror}")
    if ending[-2:] != [b"END", b"DESIGN"]:
        raise PictureError(f"{path}: no END DESIGN at its end, so the file may be cut short")

    units = None
    die = None
    declared = None
    components = {}
    for number, line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if declared is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4 or units is None:
                    raise PictureError(f"{path} line {number}: cannot read the die area")
                die = db.DBox(*(value / units for value in numbers))
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise PictureError(f"{path} line {number}: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        components[name] = (master, db.DBox(left, bottom, left + width, bottom + height))
    else:
        raise PictureError(f"{path}: no END COMPONENTS, so the file may be cut short")
    if die is None:
        raise PictureError(f"{path}: no DIEAREA")
    if declared != len(components):
        raise PictureError(f"{path}: COMPONENTS header says {declared:,}, {len(components):,} placed components read")
    return die, components


# The cells on each named net, from the NETS section
def read_net_cells(path, names_path):
    names = [line.split()[0] for _, line in read_lines(names_path) if line.split()]
    wanted = set(names)
    found = {}
    inside = False
    current = None
    for _, line in read_lines(path):
        words = line.split()
        if not inside:
            inside = bool(words) and words[0] == "NETS"
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if words and words[0] == "-":
            current = words[1] if words[1] in wanted else None
            if current:
                found[current] = []
        if current:
            head = line.split("+", 1)[0]
            found[current] += [cell for cell, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if cell != "PIN"]
            if "+" in line or ";" in line:
                current = None
    missing = [name for name in names if name not in found]
    if missing:
        raise PictureError(f"{path} has no net {missing[0]} of {names_path}")
    return found


def read_changes(path):
    changes = {kind: [] for kind in KINDS}
    summary = None
    for number, line in read_lines(path):
        words = line.split()
        if number == 1:
            summary = SUMMARY.match(line)
        elif words and words[0] in KINDS and len(words) >= 3:
            changes[words[0]].append(words[1])
        elif not (line.startswith(("PASS", "FAIL", "Fill cells", "tap or macro")) or not words):
            raise PictureError(f"{path} line {number}: cannot read '{line.strip()[:60]}'")
    if summary is None:
        raise PictureError(f"{path}: the first line holds no change count")

    # The first line counts a resized cell once, even where it also moved
    counted = [int(group.replace(",", "")) for group in summary.groups()[1:]]
    resized = set(changes["resized"])
    listed = [len(changes["added"]), len(changes["removed"]), len(resized),
              len([name for name in changes["moved"] if name not in resized])]
    if counted != listed:
        raise PictureError(f"{path}: the first line counts {counted} added, removed, resized and moved, "
                           f"the list names {listed}")
    return summary.group(1), changes


# Single-linkage groups of nearby changes, largest first
def clusters(boxes, reach):
    parent = list(range(len(boxes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first, box in enumerate(boxes):
        for second in range(first):
            if box.enlarged(reach, reach).overlaps(boxes[second]):
                parent[root(first)] = root(second)
    groups = {}
    for index in range(len(boxes)):
        groups.setdefault(root(index), []).append(index)
    return sorted(groups.values(), key=len, reverse=True)


def nice_step(span, ticks):
    raw = span / ticks
    power = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def label(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="name of the start level")
    parser.add_argument("--before", required=True, help="start level's final DEF")
    parser.add_argument("--after", required=True, help="ECO level's final DEF")
    parser.add_argument("--changes", required=True, help="change list of eco_changes.py --list")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--nets", help="rerouted nets, one to a line, drawn as lines to their cells")
    parser.add_argument("--spares", help="the stage's list of spares and ties it used")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # A failed run leaves no picture behind, not even an older one
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    sizes = read_sizes(arguments.lef)
    counted, changes = read_changes(arguments.changes)
    die, before = read_def(arguments.before, sizes)
    after_die, after = read_def(arguments.after, sizes)
    if after_die != die:
        raise PictureError(f"the die is {die} before and {after_die} after")
    layouts = {"before": before, "after": after}

    # Where each change is drawn
    places = {kind: [] for kind in KINDS}
    missing = []
    for kind, names in changes.items():
        for name in names:
            component = layouts[KINDS[kind][0]].get(name)
            if component is None or not die.contains(component[1].center()):
                missing.append(f"{kind} {name}")
                continue
            start = before[name][1].center() if kind == "moved" and name in before else None
            places[kind].append((component[1], start))
    for entry in missing:
        print(f"eco_picture: {entry} is not placed inside the die of its layout")

    # Rerouted nets as their cells, and the spares and tie cells used
    net_cells = read_net_cells(arguments.after, arguments.nets) if arguments.nets else {}
    used = []
    if arguments.spares:
        for number, line in read_lines(arguments.spares):
            words = line.split()
            if words and words[0] == "spare":
                used.append(words[1])
            elif words and words[0] == "tie":
                used.append(re.sub(r"_low$", "_tie", words[3]))
            elif words and words[0] not in ("new", "move", "#"):
                raise PictureError(f"{arguments.spares} line {number}: cannot read '{line.strip()[:60]}'")
        for name in sorted(set(used)):
            if name not in after:
                raise PictureError(f"{arguments.spares} names {name}, which {arguments.after} does not place")
            places["spare"].append((after[name][1], None))
    changes["spare"] = sorted(set(used))

    # The inset shows the largest group of cell changes, fill left out
    cell_boxes = [box for kind in ("added", "removed", "resized", "moved") for box, _ in places[kind]]
    if not cell_boxes:
        raise PictureError(f"{arguments.changes} places no changed cell")
    group = clusters(cell_boxes, 2.0)[0]
    window = db.DBox()
    for index in group:
        window += cell_boxes[index]
    window = window.enlarged(1.0, 1.0)
    grow = max(0.0, 6.0 - window.width()) / 2, max(0.0, 6.0 - window.height()) / 2
    window = window.enlarged(*grow) & die

    # Canvas in um: the die at its own place, the inset to its east, the legend below
    gap = 0.12 * die.width()
    zoom = min(die.height() / window.height(), 0.8 * die.width() / window.width())
    inset_origin = db.DPoint(die.right + gap, die.top - window.height() * zoom)
    inset = db.DBox(inset_origin, inset_origin + db.DVector(window.width() * zoom, window.height() * zoom))
    left = die.left - 0.09 * die.width()
    right = inset.right + 0.03 * die.width()
    pixel = (right - left) / WIDTH_PIXELS
    char_width, char_height = (size * pixel for size in TEXT_PIXELS)
    legend_rows = 4
    bottom = die.bottom - char_height * (5.2 + 2.0 * legend_rows)
    top = die.top + char_height * 3.6
    canvas = db.DBox(left, bottom, right, top)

    def to_inset(point):
        return inset_origin + (point - window.p1) * zoom

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ECO")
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
    mark_layers = {
        "moved": layer(0xff7f0e, 0xa04000, 0, 1),
        "removed": layer(0xd62728, 0x7f1010, 0, 1),
        "resized": layer(0x1f77b4, 0x0b3d66, 0, 1),
        "added": layer(0x2ca02c, 0x145214, 0, 1),
        "fill_removed": layer(0x7f7f7f, 0x7f7f7f, 0, 1),
        "decap_removed": layer(0x8c564b, 0x5a3530, 0, 1),
        "spare": layer(0x9467bd, 0x4b2d6b, 0, 1),
    }
    net_lines = layer(0x9467bd, 0x9467bd, 0, 1)
    outline = layer(0x000000, 0x000000, 1, 2)
    macros = layer(0xa6c8e4, 0x3a6e9c, 0, 1)
    inset_cells = layer(0xe8e8e8, 0xa8a8a8, 0, 1)
    die_cells = layer(0xc8c8c8, 0xc8c8c8, 0, 0)

    def write(string, x, y, horizontal=db.HAlign.HAlignLeft, vertical=db.VAlign.VAlignBottom):
        item = db.DText(string, db.DTrans(db.DVector(x, y)))
        item.halign = horizontal
        item.valign = vertical
        text.insert(item)

    def line(points, width_pixels=1.5):
        lines.insert(db.DPath(points, width_pixels * pixel))

    # Marks are sized in pixels, so they read the same on the die and in the inset
    def mark(kind, center):
        shapes = mark_layers[kind]
        size = MARK_PIXELS * pixel
        x, y = center.x, center.y
        if kind == "added":
            shapes.insert(db.DPolygon.ellipse(db.DBox(x - size, y - size, x + size, y + size), 24))
        elif kind == "removed":
            arm = db.DBox(-size * 1.2, -size * 0.28, size * 1.2, size * 0.28)
            for angle in (45, 135):
                shapes.insert(db.DPolygon(arm).transformed(db.DCplxTrans(1, angle, False, x, y)))
        elif kind == "resized":
            shapes.insert(db.DPolygon([db.DPoint(x - size, y), db.DPoint(x, y + size),
                                       db.DPoint(x + size, y), db.DPoint(x, y - size)]))
        elif kind == "spare":
            shapes.insert(db.DBox(x - size, y - size, x + size, y + size))
        elif kind == "moved":
            def corners(radius):
                angles = [math.radians(angle) for angle in (90, 210, 330)]
                return [db.DPoint(x + radius * math.cos(angle), y + radius * math.sin(angle)) for angle in angles]
            triangle = db.DPolygon(corners(1.6 * size))
            triangle.insert_hole(corners(0.8 * size))
            shapes.insert(triangle)
        else:
            small = 0.4 * size
            shapes.insert(db.DBox(x - small, y - small, x + small, y + small))

    # Die, macros and standard cells
    outline.insert(die)
    for master, box in after.values():
        if master.startswith("FILLER"):
            continue
        if master.startswith("fake"):
            macros.insert(box)
        else:
            die_cells.insert(box)
        if box.overlaps(window):
            clipped = box & window
            shapes = macros if master.startswith("fake") else inset_cells
            shapes.insert(db.DBox(to_inset(clipped.p1), to_inset(clipped.p2)))

    # Rerouted nets as lines from the middle of their cells to each one
    for name, cells in net_cells.items():
        centers = [after[cell][1].center() for cell in cells if cell in after]
        if not centers:
            raise PictureError(f"net {name} joins no placed cell")
        middle = db.DPoint(sum(point.x for point in centers) / len(centers), sum(point.y for point in centers) / len(centers))
        for point in centers:
            net_lines.insert(db.DPath([middle, point], 2 * pixel))
            if window.contains(point) and window.contains(middle):
                net_lines.insert(db.DPath([to_inset(middle), to_inset(point)], 2 * pixel))

    # Every change on the die, and those in the window again in the inset
    drawn = {kind: 0 for kind in KINDS}
    in_inset = 0
    die_marks = []
    for kind in ("fill_removed", "decap_removed", "spare", "added", "removed", "resized", "moved"):
        for box, start in places[kind]:
            mark(kind, box.center())
            drawn[kind] += 1
            if start is not None and start.distance(box.center()) > 2 * pixel:
                line([start, box.center()])
            if window.contains(box.center()):
                mark(kind, to_inset(box.center()))
                in_inset += 1
                if start is not None and start.distance(box.center()) * zoom > 2 * pixel:
                    line([to_inset(start), to_inset(box.center())])
            else:
                die_marks.append((kind, box.center()))

    # Marks that cover each other on the die get their counts beside them, on
    # the first side that keeps clear of other marks and labels
    size = MARK_PIXELS * pixel
    boxes = [db.DBox(center, center).enlarged(size, size) for _, center in die_marks]
    taken = boxes + [window]
    for group in clusters(boxes, 0.0):
        if len(group) < 2:
            continue
        extent = db.DBox()
        for index in group:
            extent += boxes[index]
        kinds = [die_marks[index][0] for index in group]
        counts = ", ".join(f"{kinds.count(kind)} {kind.replace('_removed', '')}" for kind in KINDS if kind in kinds)
        width = (len(counts) + 1) * char_width
        middle = extent.center().y
        sides = [db.DBox(extent.right, middle - 0.6 * char_height, extent.right + width, middle + 0.6 * char_height),
                 db.DBox(extent.left - width, middle - 0.6 * char_height, extent.left, middle + 0.6 * char_height),
                 db.DBox(extent.left, extent.top, extent.left + width, extent.top + 1.2 * char_height),
                 db.DBox(extent.left, extent.bottom - 1.2 * char_height, extent.left + width, extent.bottom)]
        spot = next((side for side in sides if not any(side.overlaps(box) for box in taken)), sides[0])
        taken.append(spot)
        if spot.right <= extent.left:
            write(counts, spot.right - 0.5 * char_width, spot.center().y, db.HAlign.HAlignRight, db.VAlign.VAlignCenter)
        else:
            write(counts, spot.left + 0.5 * char_width, spot.center().y, vertical=db.VAlign.VAlignCenter)

    # The window on the die and its lines to the inset
    outline.insert(window)
    outline.insert(inset)
    line([db.DPoint(window.right, window.top), db.DPoint(inset.left, inset.top)], 1)
    line([db.DPoint(window.right, window.bottom), db.DPoint(inset.left, inset.bottom)], 1)

    # Ticks and their labels in um
    def axes(box, low_x, high_x, low_y, high_y, place, steps):
        tick = 0.6 * char_height
        step = nice_step(high_x - low_x, steps)
        value = math.ceil(low_x / step) * step
        while value <= high_x + 1e-9:
            x = place(db.DPoint(value, low_y)).x
            line([db.DPoint(x, box.bottom), db.DPoint(x, box.bottom - tick)])
            write(label(value), x, box.bottom - tick, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
            value += step
        step = nice_step(high_y - low_y, steps)
        value = math.ceil(low_y / step) * step
        while value <= high_y + 1e-9:
            y = place(db.DPoint(low_x, value)).y
            line([db.DPoint(box.left, y), db.DPoint(box.left - tick, y)])
            write(label(value), box.left - tick - 0.5 * char_width, y, db.HAlign.HAlignRight, db.VAlign.VAlignCenter)
            value += step
        write("x (um)", box.center().x, box.bottom - tick - 1.5 * char_height, db.HAlign.HAlignCenter,
              db.VAlign.VAlignTop)

    axes(die, die.left, die.right, die.bottom, die.top, lambda point: point, 8)
    axes(inset, window.left, window.right, window.bottom, window.top, to_inset, 5)
    write("y (um)", die.left - 0.5 * char_width, die.top + 0.4 * char_height, db.HAlign.HAlignRight)

    # Scale bars under the right end of each panel
    def scale_bar(box, length, factor):
        y = box.bottom - 4.6 * char_height
        line([db.DPoint(box.right - length * factor, y), db.DPoint(box.right, y)], 4)
        write(f"{label(length)} um", box.right - length * factor / 2, y + 0.3 * char_height, db.HAlign.HAlignCenter)

    scale_bar(die, nice_step(die.width(), 5), 1)
    scale_bar(inset, nice_step(window.width(), 3), zoom)

    # Title, panel names and legend
    write(f"{arguments.level} against {arguments.start}: {counted}", die.left, die.top + 1.6 * char_height)
    marks = sum(drawn.values())
    write(f"inset at {zoom:.1f}x: {in_inset} of {marks} marks", inset.left, inset.top + 0.4 * char_height)
    moved_and_resized = len(set(changes["moved"]) & set(changes["resized"]))
    notes = {"moved": f", {moved_and_resized} also resized" if moved_and_resized else ""}
    entries = [(kind, f"{KINDS[kind][1]} ({drawn[kind]} of {len(changes[kind])}{notes.get(kind, '')})")
               for kind in KINDS]
    entries += [(die_cells, "standard cell"), (macros, "macro"), (outline, "die, inset window")]
    if net_cells:
        entries.append((net_lines, f"rerouted net, lines to its cells ({len(net_cells)})"))
    column_width = (canvas.width() - 2 * char_width) / 3
    for number, (key, words) in enumerate(entries):
        x = die.left + (number // legend_rows) * column_width
        y = die.bottom - char_height * (6.2 + 2.0 * (number % legend_rows))
        if key in KINDS:
            mark(key, db.DPoint(x + char_width, y))
        else:
            key.insert(db.DBox(x, y - 0.4 * char_height, x + 2 * char_width, y + 0.4 * char_height))
        write(words, x + 3 * char_width, y, vertical=db.VAlign.VAlignCenter)

    # Every listed change must have its mark, or no picture is written
    for kind in KINDS:
        print(f"eco_picture: {kind} {drawn[kind]} marks, {len(changes[kind])} listed")
    print(f"eco_picture: inset x {label(window.left)} to {label(window.right)} um, "
          f"y {label(window.bottom)} to {label(window.top)} um, {in_inset} marks")
    if any(drawn[kind] != len(changes[kind]) for kind in KINDS):
        raise PictureError(f"{arguments.changes} lists changes that have no mark")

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
    print(f"eco_picture: PASS {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (PictureError, ValueError) as error:
        print(f"eco_picture: FAIL {error}")
        sys.exit(1)
