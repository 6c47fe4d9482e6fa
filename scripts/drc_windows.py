#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

WINDOW_UM = 10
DIE_AREA = (235, 0)

# The drc check copies every shape within 0.6 um of its window whole, and the
# tap cell nearest to it, so a clip is placed by the window whose margin holds
# most of its shapes.
MARGIN_UM = 0.6

# Every window with layout holds thousands of shapes. Fewer than this means the
# clip holds only the copied tap cell and the notch edge.
EMPTY_SHAPES = 500


def fail(message):
    print(f"drc_windows.py: {message}", file=sys.stderr)
    sys.exit(1)


def clips_in(folder):
    if not folder.is_dir():
        fail(f"{folder} is not a folder")
    if (folder / "drc").is_dir():
        folder = folder / "drc"
    clips = [path for path in folder.glob("window*.gds") if re.fullmatch(r"window\d+\.gds", path.name)]
    if not clips:
        fail(f"no window*.gds clips in {folder}")
    return sorted(clips, key=lambda path: int(path.stem[6:]))


def read_clip(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, not one")
    return layout


def shape_boxes(layout):
    top = layout.top_cell()
    die, boxes = None, []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = top.begin_shapes_rec(index)
        while not found.at_end():
            box = found.shape().bbox().transformed(found.trans())
            if (info.layer, info.datatype) == DIE_AREA:
                die = box if die is None else die + box
            else:
                boxes.append((box.left, box.bottom, box.right, box.top))
            found.next()
    scale = layout.dbu
    die = die and db.DBox(die.left * scale, die.bottom * scale, die.right * scale, die.top * scale)
    return die, np.array(boxes, dtype=float).reshape(-1, 4) * scale


class Grid:
    def __init__(self, die):
        self.die = die
        self.columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
        self.rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
        self.width = die.width() / self.columns
        self.height = die.height() / self.rows

    def box(self, column, row):
        left, bottom = self.die.left + column * self.width, self.die.bottom + row * self.height
        return left, bottom, left + self.width, bottom + self.height

    def counts(self, boxes):
        """Shapes of one window's size or less that touch each window's margin."""
        counts = np.zeros((self.columns, self.rows), dtype=int)
        local = boxes[(boxes[:, 2] - boxes[:, 0] <= self.width) & (boxes[:, 3] - boxes[:, 1] <= self.height)]
        if not len(local):
            return counts
        first_column = np.ceil((local[:, 0] - self.die.left - MARGIN_UM) / self.width - 1).astype(int)
        last_column = np.floor((local[:, 2] - self.die.left + MARGIN_UM) / self.width).astype(int)
        first_row = np.ceil((local[:, 1] - self.die.bottom - MARGIN_UM) / self.height - 1).astype(int)
        last_row = np.floor((local[:, 3] - self.die.bottom + MARGIN_UM) / self.height).astype(int)
        for step_column in range(3):
            for step_row in range(3):
                column, row = first_column + step_column, first_row + step_row
                inside = (column <= last_column) & (row <= last_row)
                inside &= (column >= 0) & (column < self.columns) & (row >= 0) & (row < self.rows)
                np.add.at(counts, (column[inside], row[inside]), 1)
        return counts


def cover(paths, notch):
    """Windows with layout that no listing judged; the notch holds none."""
    judged, grid = set(), None
    for path in paths:
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        header = re.match(r"die ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) um, (\d+) x (\d+) = \d+ windows of ([\d.]+) x ([\d.]+) um",
                          lines[0] if lines else "")
        if not header:
            fail(f"{path} does not begin with the die and its windows")
        if grid is None:
            grid = header.groups()
        elif header.groups() != grid:
            fail(f"{path} has another die or grid than {paths[0]}")
        if not lines[-1].endswith("not told apart"):
            fail(f"{path} has no closing count")
        for line in lines[2:-1]:
            fields = line.split()
            if len(fields) < 3:
                fail(f"{path}: cannot read '{line}'")
            if fields[1] != "-":
                judged.add((int(fields[1]), int(fields[2])))
    left, bottom, right, top, columns, rows, width, height = grid
    columns, rows = int(columns), int(rows)
    width, height = float(width), float(height)
    with_layout = [(column, row) for column in range(columns) for row in range(rows)
                   if not (float(left) + column * width >= notch[0] - 1e-3 and float(bottom) + row * height >= notch[1] - 1e-3)]
    missing = [window for window in with_layout if window not in judged]
    print(f"windows with layout judged: {len(with_layout) - len(missing)} of {len(with_layout)}, "
          f"{columns * rows - len(with_layout)} windows lie in the notch")
    if missing:
        print("not judged: " + " ".join(f"{column}/{row}" for column, row in missing))
        sys.exit(1)


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--cover":
        parser = argparse.ArgumentParser(description="Check that listings of judged windows cover every window with layout.")
        parser.add_argument("--cover", action="store_true")
        parser.add_argument("--notch", nargs=2, type=float, required=True, metavar=("X", "Y"),
                            help="lower left corner of the notch in um")
        parser.add_argument("listings", nargs="+", type=Path, help="outputs of this script, one for each run")
        args = parser.parse_args()
        cover(args.listings, args.notch)
        return

    parser = argparse.ArgumentParser(description="List the windows that a signoff drc run clipped out and judged.")
    parser.add_argument("folder", type=Path, help="a signoff output folder, or its drc folder")
    parser.add_argument("--die", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="die box in um, for clips without the die area layer")
    args = parser.parse_args()

    clips = clips_in(args.folder)
    grid, rows, notch = None, [], 0
    for path in clips:
        die, boxes = shape_boxes(read_clip(path))
        if args.die:
            die = db.DBox(*args.die)
        if die is None:
            fail(f"{path} has no die area shape on layer {DIE_AREA[0]}/{DIE_AREA[1]}; give --die")
        if grid is None:
            grid = Grid(die)
        elif die != grid.die:
            fail(f"{path} has the die {die}, not {grid.die} as in {clips[0].name}")

        counts = grid.counts(boxes)
        column, row = np.unravel_index(np.argmax(counts), counts.shape)
        if counts[column, row] < EMPTY_SHAPES:
            notch += 1
            rows.append((path.name, "-", "-", f"no layout ({counts[column, row]} shapes), a window in the notch"))
            continue
        second = np.sort(counts, axis=None)[-2]
        if second >= counts[column, row]:
            fail(f"{path} fits two windows equally well")
        box = " ".join(f"{value:8.3f}" for value in grid.box(column, row))
        rows.append((path.name, str(column), str(row), box))

    print(f"die {grid.die.left:.3f} {grid.die.bottom:.3f} {grid.die.right:.3f} {grid.die.top:.3f} um, "
          f"{grid.columns} x {grid.rows} = {grid.columns * grid.rows} windows of {grid.width:.3f} x {grid.height:.3f} um")
    print(f"{'clip':<14} {'column':>6} {'row':>4}  {'x0':>8} {'y0':>8} {'x1':>8} {'y1':>8}")
    for name, column, row, box in rows:
        print(f"{name:<14} {column:>6} {row:>4}  {box}")
    print(f"{len(clips)} clips, {len(clips) - notch} placed, {notch} in the notch and not told apart")


if __name__ == "__main__":
    main()
