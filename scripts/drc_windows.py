# DRC window overlap
# Each sign-off drc run writes one GDS clip for each window that its seed drew. A clip holds
# every shape near its window whole, so supply straps reach across the die, and the window is
# taken as the tile that the top cell's busiest layer centres on. Usage:
#   python3 scripts/drc_windows.py WIDTH HEIGHT COLUMNS ROWS DRC_FOLDER...
import glob
import os
import sys

import klayout.db as db


def tiles(folder, die, grid):
    found = {}
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        sys.exit(f"drc_windows: no window files in {folder}")
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()

        # find the busiest layer
        box, most = None, 0
        for index in layout.layer_indexes():
            count = top.shapes(index).size()
            if count > most:
                box, most = db.Region(top.shapes(index)).bbox(), count
        if box is None:
            sys.exit(f"drc_windows: no shapes in {path}")

        # place its centre on the grid
        x, y = box.center().x * layout.dbu, box.center().y * layout.dbu
        found[path] = (int(x // (die[0] / grid[0])), int(y // (die[1] / grid[1])))
    if len(set(found.values())) != len(found):
        sys.exit(f"drc_windows: two windows of {folder} fall in one tile, so the tiling is wrong")
    print(f"drc_windows: {folder}, {len(found)} windows")
    return set(found.values())


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: drc_windows.py WIDTH HEIGHT COLUMNS ROWS DRC_FOLDER...")
    die = (float(sys.argv[1]), float(sys.argv[2]))
    grid = (int(sys.argv[3]), int(sys.argv[4]))
    folders = sys.argv[5:]
    runs = [tiles(folder, die, grid) for folder in folders]

    # count the tiles in common
    for first in range(len(runs)):
        for second in range(first + 1, len(runs)):
            common = len(runs[first] & runs[second])
            print(f"drc_windows: {folders[first]} and {folders[second]}, {common} windows in common")
    covered = set().union(*runs)
    print(f"drc_windows: {len(covered)} of {grid[0] * grid[1]} windows checked in all")


main()
