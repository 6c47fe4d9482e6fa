import csv
import math
import os
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay

COLUMNS = ("Instance", "Terminal", "X location", "Y location", "Voltage")
GROUND_NETS = ("VSS",)
BIN_UM = 2.0
STEPS = 10
OVER_LIMIT = 0xc000c0
DBU = 0.001


def fail(message):
    sys.exit(f"FAIL {message}")


# VOLTAGE FILE
def read_pins(path, net, nominal):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    if os.path.getsize(path) == 0:
        fail(f"{path}: empty file")
    pins = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader)
            missing = [name for name in COLUMNS if name not in header]
            if missing:
                fail(f"{path}: header has no column {', '.join(missing)}")
            column = {name: header.index(name) for name in COLUMNS}
            for row in reader:
                where = f"{path} line {reader.line_num}"
                if len(row) != len(header):
                    fail(f"{where}: {len(row)} fields where the header has {len(header)}")
                try:
                    x, y, volts = (float(row[column[name]]) for name in COLUMNS[2:])
                except ValueError:
                    fail(f"{where}: cannot read {','.join(row)!r}")
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    fail(f"{where}: not a finite number in {','.join(row)!r}")
                pins.append((abs(volts - nominal), x, y, row[column["Instance"]], row[column["Terminal"]]))
    except (csv.Error, UnicodeDecodeError) as error:
        fail(f"{path}: {error}")
    if not any(pin[4] == net for pin in pins):
        fail(f"{path}: no {net} pin among its {len(pins)} rows")
    return pins


# DIE OUTLINE
# Only the header is read, so a routed DEF costs no more than a placed one
def read_outline(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    units = None
    area = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] or area is not None:
                area = (area or []) + words
                if ";" in words:
                    break
            elif words[:1] == ["COMPONENTS"]:
                break
    if units is None or area is None or ";" not in area:
        fail(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA in the header")
    numbers = [int(word) for word in area if word.lstrip("-").isdigit()]
    corners = list(zip(numbers[0::2], numbers[1::2]))
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(corners) < 3:
        fail(f"{path}: cannot read DIEAREA {' '.join(area)}")
    return db.DPolygon([db.DPoint(x / units, y / units) for x, y in corners])


# BUMPS AND LIMIT
# Bumps and the limit come from the configuration or the files that it includes
def read_toml(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file (run from the project's root)")
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")


def read_config(path, net):
    config = read_toml(path)
    includes = config.get("include", [])
    tables = [config] + [read_toml(include) for include in ([includes] if isinstance(includes, str) else includes)]
    sources = [table["power"]["sources"][net] for table in tables if net in table.get("power", {}).get("sources", {})]
    if len(sources) != 1:
        fail(f"{path}: {len(sources)} [power] source lists for {net} in it and its includes, expected one")
    feeds = []
    for source in sources[0]:
        if len(source) != 3 or not all(isinstance(value, (int, float)) for value in source[1:]):
            fail(f"{path}: cannot read the {net} source {source!r}")
        feeds.append((float(source[1]), float(source[2])))
    limits = [table["limits"]["ir_drop_pct"] for table in tables if "ir_drop_pct" in table.get("limits", {})]
    if not limits:
        fail(f"{path}: no [limits] ir_drop_pct in it or its includes")
    return feeds, float(min(limits))


# COLOUR RAMP
# Blue to red in equal steps of hue, with magenta kept for bins over the limit
def ramp_colour(step):
    hue = 240.0 * (1 - step / (STEPS - 1))
    sector = hue / 60
    rising = round(255 * (1 - abs(sector % 2 - 1)))
    red, green, blue = [(255, rising, 0), (rising, 255, 0), (0, 255, rising),
                        (0, rising, 255), (rising, 0, 255)][min(int(sector), 4)]
    return (red << 16) | (green << 8) | blue


def main():
    if len(sys.argv) != 7:
        fail("usage: ir_map.py VOLTAGE_CSV NET SUPPLY_V DEF CONFIG_TOML OUT_PNG")
    csv_path, net, supply, def_path, config_path, png_path = sys.argv[1:]
    try:
        supply = float(supply)
    except ValueError:
        fail(f"supply {supply!r} is not a voltage")

    # Drop any older map first, so that a failed run leaves no picture behind
    if os.path.exists(png_path):
        os.remove(png_path)

    nominal = 0.0 if net in GROUND_NETS else supply
    pins = read_pins(csv_path, net, nominal)
    outline = read_outline(def_path)
    feeds, limit_pct = read_config(config_path, net)
    limit = supply * limit_pct / 100

    # PINS ON THE DIE
    box = outline.bbox()
    die = outline.to_itype(DBU)
    for drop, x, y, instance, terminal in pins:
        if not die.inside(db.Point(round(x / DBU), round(y / DBU))):
            fail(f"{csv_path}: {instance}/{terminal} at ({x}, {y}) um lies off the die of {def_path}")

    # WORST DROP PER BIN
    bins = {}
    for drop, x, y, instance, terminal in pins:
        key = (int((x - box.left) // BIN_UM), int((y - box.bottom) // BIN_UM))
        bins[key] = max(bins.get(key, 0.0), drop)

    # LAYOUT
    # Text font 2 is a scalable stroke font with lower case, so that mV reads
    # as mV. The default font is a fixed-size bitmap.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = DBU
    top = layout.create_cell("ir_map")
    view.select_cell(top.cell_index(), index)

    # Layers listed last are drawn on top
    def layer(number, fill, frame, hollow=False):
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 2 if hollow else 1
        view.insert_layer(view.end_layers(), properties)
        return top.shapes(layout.layer(number, 0))

    steps = [layer(10 + step, ramp_colour(step), ramp_colour(step)) for step in range(STEPS)]
    over = layer(4, OVER_LIMIT, OVER_LIMIT)
    bumps = layer(3, 0xffffff, 0x000000)
    frames = layer(2, 0x000000, 0x000000, hollow=True)
    text = layer(1, 0x000000, 0x000000)

    def label(string, x, y, size):
        line = db.DText(string, db.DTrans(db.DVector(x, y)))
        line.size = size
        text.insert(line)

    # BINS
    for (column, row), drop in bins.items():
        cell = db.DBox(box.left + column * BIN_UM, box.bottom + row * BIN_UM,
                       box.left + (column + 1) * BIN_UM, box.bottom + (row + 1) * BIN_UM)
        if drop > limit:
            over.insert(cell)
        else:
            steps[min(int(drop / limit * STEPS), STEPS - 1)].insert(cell)

    # OUTLINE, BUMPS AND WORST PIN
    frames.insert(outline)
    for x, y in feeds:
        bumps.insert(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
    drop, x, y, instance, terminal = max(pins)
    frames.insert(db.DBox(x - 4, y - 4, x + 4, y + 4))

    # TITLE
    worst = f"worst {drop * 1000:.2f} mV ({drop / supply * 100:.2f}% of {supply:g} V)"
    place = f"at {instance} ({x:.2f}, {y:.2f}) um"
    label(f"{net} static IR drop, {worst}", box.left, box.top + 15, 4.0)
    label(f"{place}, framed", box.left, box.top + 9, 3.0)
    label(f"Worst pin of each {BIN_UM:g} um bin, with the {net} bump feed points in white",
          box.left, box.top + 3, 3.0)

    # SCALE
    width = box.width() / (STEPS + 3)
    for step in range(STEPS + 1):
        left = box.left + step * width
        swatch = db.DBox(left, box.bottom - 12, left + width, box.bottom - 5)
        (over if step == STEPS else steps[step]).insert(swatch)
        frames.insert(swatch)
        label(f"{step * limit / STEPS * 1000:.1f}", left, box.bottom - 17, 2.8)
    label(f"mV, magenta over the limit of {limit * 1000:.1f} mV ({limit_pct:g}% of {supply:g} V)",
          box.left, box.bottom - 24, 2.8)

    # Texts do not count in the view's extent, so the picture frame is set here
    view.max_hier()
    view.zoom_box(db.DBox(box.left - 5, box.bottom - 30, box.right + 5, box.top + 22))
    view.save_image(png_path, 1400, 1200)

    over_count = sum(1 for drop in bins.values() if drop > limit)
    print(f"{net}: {worst} {place}, {over_count} of {len(bins)} bins over {limit * 1000:.1f} mV, map in {png_path}")


main()
