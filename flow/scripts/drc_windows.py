import collections
import glob
import math
import os
import sys

import klayout.db as db


VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


class Grid:
    # The check cuts the die into windows of about 10 um: as many columns and rows as 10 um steps
    # need, each of an equal share of the die.
    def __init__(self, die):
        self.columns = int(math.ceil(die.width() / 10.0 - 1e-9))
        self.rows = int(math.ceil(die.height() / 10.0 - 1e-9))
        self.width = die.width() / self.columns
        self.height = die.height() / self.rows

    def window(self, x, y):
        return (min(int(x // self.width), self.columns - 1), min(int(y // self.height), self.rows - 1))


def changed_shapes(base_path, changed_path):
    # Shapes and via instances of the top cell that only one of the two GDS has, as boxes in um.
    boxes = []
    contents = []
    for path in (base_path, changed_path):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        found = collections.Counter()
        for index in layout.layer_indexes():
            for shape in top.shapes(index).each():
                found[(index, str(shape.dbbox()))] += 1
        for instance in top.each_inst():
            if instance.cell.name.upper().startswith("VIA") or "_VIA" in instance.cell.name.upper():
                found[(-1, str(instance.dbbox()))] += 1
        contents.append(found)
    for key in (contents[1] - contents[0]) + (contents[0] - contents[1]):
        boxes.append(db.DBox.from_s(key[1]))
    return boxes


def drawn_windows(folders, grid):
    # Each window that the DRC check drew is clipped into windowN.gds in its drc folder, with the
    # shapes that touch it kept whole and the die's outline. Vias are short, so the layer with the
    # via layers together give its centre, or else the layer of the smallest extent.
    drawn = set()
    unplaced = []
    for folder in folders:
        windows = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if not windows:
            raise SystemExit("no drawn window in %s/drc" % folder)
        for path in windows:
            layout = db.Layout()
            layout.read(path)
            top = layout.top_cell()
            vias = db.DBox()
            boxes = []
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                box = top.dbbox_per_layer(index)
                if box.empty() or box.width() > 1.3 * grid.width or box.height() > 1.3 * grid.height:
                    continue
                if info.datatype == 0 and info.layer in VIA_LAYERS:
                    vias += box
                boxes.append(box)
            if not vias.empty():
                centre = vias.center()
            elif boxes:
                centre = min(boxes, key=lambda box: box.area()).center()
            else:
                unplaced.append(path)
                continue
            drawn.add(grid.window(centre.x, centre.y))
    return drawn, unplaced


def whole_layout(path, folders):
    # A new implementation has no base to compare with, so every window of its die counts.
    layout = db.Layout()
    layout.read(path)
    grid = Grid(layout.top_cell().dbbox())
    drawn, unplaced = drawn_windows(folders, grid)
    windows = [(column, row) for column in range(grid.columns) for row in range(grid.rows)]
    missed = [key for key in windows if key not in drawn]
    print("die in %d by %d windows of %.3f by %.3f um" % (grid.columns, grid.rows, grid.width, grid.height))
    print("whole layout in %d windows; %d windows drawn in %d runs" % (len(windows), len(drawn), len(folders)))
    print("window (column, row, lower left in um) never drawn")
    for key in missed:
        print("  %2d %2d  (%6.1f, %6.1f)" % (key[0], key[1], key[0] * grid.width, key[1] * grid.height))
    print("windows not drawn: %d of %d" % (len(missed), len(windows)))
    print("drawn windows that could not be placed (no wire to place them by): %d" % len(unplaced))
    for path in unplaced:
        print("  %s" % path)


def main(base_path, changed_path, *folders):
    if base_path == "-":
        whole_layout(changed_path, folders)
        return
    boxes = changed_shapes(base_path, changed_path)
    if not boxes:
        raise SystemExit("no shape differs between %s and %s" % (base_path, changed_path))
    layout = db.Layout()
    layout.read(changed_path)
    grid = Grid(layout.top_cell().dbbox())
    holding = collections.Counter()
    for box in boxes:
        first = grid.window(box.left, box.bottom)
        last = grid.window(box.right, box.top)
        for column in range(first[0], last[0] + 1):
            for row in range(first[1], last[1] + 1):
                holding[(column, row)] += 1
    drawn, unplaced = drawn_windows(folders, grid)
    print("die in %d by %d windows of %.3f by %.3f um" % (grid.columns, grid.rows, grid.width, grid.height))
    print("changed shapes %d in %d windows; %d windows drawn in %d runs"
          % (len(boxes), len(holding), len(drawn), len(folders)))
    print("window (column, row, lower left in um), changed shapes, drawn")
    for key in sorted(holding):
        print("  %2d %2d  (%6.1f, %6.1f)  %5d  %s" % (key[0], key[1], key[0] * grid.width, key[1] * grid.height,
                                                    holding[key], "yes" if key in drawn else "no"))
    missed = [key for key in holding if key not in drawn]
    print("windows with a change not drawn: %d of %d" % (len(missed), len(holding)))
    print("drawn windows that could not be placed (no wire to place them by): %d" % len(unplaced))
    for path in unplaced:
        print("  %s" % path)


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: drc_windows.py BASE.gds|- CHANGED.gds SIGNOFF_OUT...")
    main(*sys.argv[1:])
