"""usage: drc_windows.py WIDTH_UM HEIGHT_UM DRC_FOLDER...

Which of the die's DRC windows each sign-off draw read, and their union.
The sign-off command cuts the die into a grid of windows about 10 um on a
side and writes each window that it reads as windowN.gds, with every shape
that touches the window and a small margin, whole, and the nearest tap. A
window is placed on the grid where its zone touches the most shapes; the
die's outline is left out."""
import math
import os
import sys

import klayout.db as db
import numpy

WINDOW_UM = 10.0
# the command writes every shape that touches the window grown by this margin
MARGIN_UM = 0.6


def window_place(path, columns, rows, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for layer in layout.layer_indexes():
        for shape in top.begin_shapes_rec(layer).each():
            box = shape.shape().dbbox().transformed(shape.dtrans())
            if box.width() < width - 1:
                boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        sys.exit(f"drc_windows: {path} holds no shape")
    boxes = numpy.array(boxes)
    column_width = width / columns
    row_height = height / rows
    near_column = int(numpy.median((boxes[:, 0] + boxes[:, 2]) / 2) / column_width)
    near_row = int(numpy.median((boxes[:, 1] + boxes[:, 3]) / 2) / row_height)

    # the window is a grid place whose zone touches the most shapes: every shape but
    # those of the one tap that the command adds
    ranked = []
    for column in range(max(0, near_column - 2), min(columns, near_column + 3)):
        for row in range(max(0, near_row - 2), min(rows, near_row + 3)):
            left = column * column_width - MARGIN_UM
            bottom = row * row_height - MARGIN_UM
            right = (column + 1) * column_width + MARGIN_UM
            top_edge = (row + 1) * row_height + MARGIN_UM
            touching = numpy.count_nonzero((boxes[:, 0] <= right) & (boxes[:, 2] >= left)
                                           & (boxes[:, 1] <= top_edge) & (boxes[:, 3] >= bottom))
            ranked.append((-touching, column, row))
    best = min(ranked)[0]
    centre = ((boxes[:, 0] + boxes[:, 2]).mean() / 2 / column_width, (boxes[:, 1] + boxes[:, 3]).mean() / 2 / row_height)
    return {(column, row) for touching, column, row in ranked if touching == best}, centre


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    width = float(sys.argv[1])
    height = float(sys.argv[2])
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    total = columns * rows
    union = set()
    for folder in sys.argv[3:]:
        names = sorted(name for name in os.listdir(folder) if name.startswith("window") and name.endswith(".gds"))
        if not names:
            sys.exit(f"drc_windows: no windows in {folder}")
        # the places of an earlier count of the same folder are kept beside its windows
        record = os.path.join(folder, "windows_on_grid.txt")
        if os.path.exists(record) and os.path.getmtime(record) > max(
                os.path.getmtime(os.path.join(folder, name)) for name in names):
            with open(record) as stream:
                places = {tuple(int(field) for field in line.split()) for line in stream if line.strip()}
            if len(places) == len(names):
                fresh = len(places - union)
                union |= places
                print(f"drc_windows: {folder}: {len(places)} windows, {fresh} not read by an earlier folder")
                continue
        # a draw reads each window once, so a window that fits several places takes the one
        # that no other window of the draw holds
        found = [window_place(os.path.join(folder, name), columns, rows, width, height) for name in names]
        candidates = [fits for fits, centre in found]
        places = set()
        for _ in range(len(candidates)):
            for index, fits in enumerate(candidates):
                if len(fits) > 1:
                    candidates[index] = fits - places
                if len(candidates[index]) == 1:
                    places |= candidates[index]

        # a window whose shapes fit no free place alone (few shapes, or shapes that reach
        # into the next window) takes the free place nearest the centre of its shapes
        held = {}
        for index, fits in enumerate(candidates):
            if len(fits) == 1 and next(iter(fits)) not in held:
                held[next(iter(fits))] = index
        guessed = 0
        for index, (fits, centre) in enumerate(found):
            if index in held.values():
                continue
            free = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in held]
            nearest = min(free, key=lambda place: (place[0] + 0.5 - centre[0]) ** 2 + (place[1] + 0.5 - centre[1]) ** 2)
            held[nearest] = index
            guessed += 1
        places = set(held)
        if len(places) != len(names):
            sys.exit(f"drc_windows: {folder}: {len(names)} windows, {len(places)} placed on the grid")
        if guessed:
            print(f"drc_windows: {folder}: {guessed} windows placed at the nearest free place to their shapes")
        with open(record, "w") as stream:
            stream.writelines(f"{column} {row}\n" for column, row in sorted(places))
        fresh = len(places - union)
        union |= places
        print(f"drc_windows: {folder}: {len(places)} windows, {fresh} not read by an earlier folder")
    print(f"drc_windows: union {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}% of the die), "
          f"{total - len(union)} unread ({100.0 * (total - len(union)) / total:.1f}%)")


if __name__ == "__main__":
    main()
