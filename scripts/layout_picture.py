import os
import sys

import klayout.db as db
import klayout.lay as lay

# Legend colours in the order that layout_units.py lists the units
PALETTE = (0xd62728, 0xff7f0e, 0xe6b800, 0x1f77b4, 0x17becf, 0x2ca02c,
           0x9467bd, 0xe377c2, 0x8c564b)
CLOCK_TREE = "clock tree"
SPARES = "spare cells"
USED_SPARES = "spare cells used by an ECO"
OTHER = "buffers of wide nets, tie cells"
PIN_TICK_UM = 2.5
USED_MARK_UM = 4.0
DBU = 0.001


def fail(message):
    sys.exit(f"FAIL {message}")


# PLACEMENT TABLE
def read_table(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    table = {"outline": None, "group": [], "macro": [], "cell": [], "pin": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "outline":
                    values = [float(value) for value in fields[1:]]
                    table["outline"] = list(zip(values[0::2], values[1::2]))
                elif kind == "group":
                    table["group"].append(fields[1])
                elif kind in ("macro", "cell", "pin"):
                    table[kind].append((fields[1], *(float(value) for value in fields[2:6])))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                fail(f"{path} line {number}: cannot read {line.strip()!r}")
    if not table["outline"] or not table["macro"] or not table["cell"]:
        fail(f"{path}: no outline, macros or cells")
    return table


def main():
    if len(sys.argv) != 3:
        fail("usage: layout_picture.py UNITS_TSV OUT_PNG")
    table_path, png_path = sys.argv[1:]
    table = read_table(table_path)

    # Drop any older picture first, so that a failed run leaves none behind
    if os.path.exists(png_path):
        os.remove(png_path)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = DBU
    top = layout.create_cell("dxu")
    view.select_cell(top.cell_index(), index)

    # Layers listed last are drawn on top
    numbers = iter(range(1, 100))

    def layer(fill, frame, hollow=False, width=1):
        number = next(numbers)
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
        return top.shapes(layout.layer(number, 0))

    groups = [name for name in table["group"] if name not in (CLOCK_TREE, SPARES, USED_SPARES)]
    specials = [CLOCK_TREE, SPARES] + ([USED_SPARES] if USED_SPARES in table["group"] else []) + [OTHER]
    if len(groups) > len(PALETTE):
        fail(f"{len(groups)} units and only {len(PALETTE)} colours")
    macro_fill = layer(0xeeeeee, 0xeeeeee)
    other = layer(0xb0b0b0, 0xb0b0b0)
    units = {name: layer(colour, colour) for name, colour in zip(groups, PALETTE)}
    units[OTHER] = other
    units[CLOCK_TREE] = layer(0x000000, 0x000000)
    # Spare groups are white boxes in magenta, so that their lattice shows over
    # the units
    units[SPARES] = layer(0xffffff, 0xff00ff, width=2)
    # Used spares are green markers in black, over the spares left
    units[USED_SPARES] = layer(0x00e000, 0x000000, width=2)
    pins = layer(0x404040, 0x404040)
    frames = layer(0x000000, 0x000000, hollow=True, width=2)
    text = layer(0x000000, 0x000000)

    def label(string, x, y, size, centre=False):
        line = db.DText(string, db.DTrans(db.DVector(x, y)))
        line.size = size
        if centre:
            line.halign = db.HAlign.HAlignCenter
            line.valign = db.VAlign.VAlignCenter
        text.insert(line)

    # CELLS
    # Cells are drawn without frames, so that a unit reads as one patch
    for group, x0, y0, x1, y1 in table["cell"]:
        if group not in units:
            fail(f"{table_path}: cell of unknown unit {group!r}")
        if group == USED_SPARES:
            # A single cell is below a pixel, so a used spare is drawn as a
            # marker at least USED_MARK_UM wide
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            half = max(USED_MARK_UM, x1 - x0, y1 - y0) / 2
            x0, y0, x1, y1 = x - half, y - half, x + half, y + half
        units[group].insert(db.DBox(x0, y0, x1, y1))

    # MACROS
    for name, x0, y0, x1, y1 in table["macro"]:
        macro_fill.insert(db.DBox(x0, y0, x1, y1))
        frames.insert(db.DBox(x0, y0, x1, y1))
        label(name, (x0 + x1) / 2, (y0 + y1) / 2, 3.5, centre=True)

    # OUTLINE AND PINS
    outline = db.DPolygon([db.DPoint(x, y) for x, y in table["outline"]])
    frames.insert(outline)
    box = outline.bbox()
    for name, x0, y0, x1, y1 in table["pin"]:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if x0 <= box.left:
            tick = db.DBox(box.left - PIN_TICK_UM, y - 0.1, box.left, y + 0.1)
        elif x1 >= box.right:
            tick = db.DBox(box.right, y - 0.1, box.right + PIN_TICK_UM, y + 0.1)
        elif y0 <= box.bottom:
            tick = db.DBox(x - 0.1, box.bottom - PIN_TICK_UM, x + 0.1, box.bottom)
        else:
            fail(f"pin {name} at ({x}, {y}) um lies on no edge that carries pins")
        pins.insert(tick)

    # LEGEND
    left = box.right + 8
    row = box.top - 4
    for name in groups + specials:
        units[name].insert(db.DBox(left, row - 1.6, left + 4, row + 1.6))
        label(name, left + 6, row - 1.4, 3.0)
        row -= 6
    macro_fill.insert(db.DBox(left, row - 1.6, left + 4, row + 1.6))
    frames.insert(db.DBox(left, row - 1.6, left + 4, row + 1.6))
    label("SRAM macro", left + 6, row - 1.4, 3.0)
    row -= 6
    pins.insert(db.DBox(left, row - 0.1, left + 4, row + 0.1))
    label("pins", left + 6, row - 1.4, 3.0)
    row -= 8
    text.insert(db.DBox(left, row - 0.3, left + 20, row + 0.3))
    label("20 um", left + 22, row - 1.4, 3.0)

    # Texts do not count in the view's extent, so the picture frame is set here
    view.max_hier()
    frame = db.DBox(box.left - 4, box.bottom - 4, left + 84, box.top + 4)
    view.zoom_box(frame)
    width = 1000
    view.save_image(png_path, width, round(width * frame.height() / frame.width()))
    print(f"{len(table['cell'])} cells of {len(groups) + len(specials) - 1} units and {len(table['macro'])} macros in {png_path}")


main()
