# DRC window overlap
# Each sign-off drc run writes one GDS clip for each window that its seed drew. A clip holds
# every shape near its window whole, so supply straps reach across the die, and the window is
# taken as the tile that the top cell's busiest layer centres on. With --markers, the
# entries of a detailed-router report are counted by whether their tile was checked, and by
# whether a deck marker of a rule of their layer, judged or not, lies within 50 nm. Usage:
#   python3 scripts/drc_windows.py [--markers REPORT] WIDTH HEIGHT COLUMNS ROWS DRC_FOLDER...
import glob
import os
import re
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


def markers(report, die, grid):
    found = []
    with open(report) as text:
        entries = text.read().split("violation type: ")[1:]
    if not entries:
        sys.exit(f"drc_windows: no entries in {report}")
    for entry in entries:
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", entry)
        if box is None:
            sys.exit(f"drc_windows: an entry of {report} has no box: {entry.splitlines()[0]}")
        corners = [float(box.group(index)) for index in range(1, 5)]
        x = (corners[0] + corners[2]) / 2
        y = (corners[1] + corners[3]) / 2
        found.append((box.group(5), int(x // (die[0] / grid[0])), int(y // (die[1] / grid[1])), corners))
    return found


def deck_markers(folders):
    found = []
    for folder in folders:
        path = os.path.join(folder, "violations.txt")
        if not os.path.isfile(path):
            sys.exit(f"drc_windows: no {path}")
        with open(path) as text:
            for line in text:
                fields = line.split()
                if len(fields) != 5:
                    sys.exit(f"drc_windows: unparsed line in {path}: {line.strip()}")
                found.append((fields[0], [float(value) for value in fields[1:]]))
    return found


def touches(first, second, gap=0.05):
    return (first[0] - gap <= second[2] and second[0] <= first[2] + gap
            and first[1] - gap <= second[3] and second[1] <= first[3] + gap)


def main():
    arguments = sys.argv[1:]
    report = None
    if arguments[:1] == ["--markers"]:
        report = arguments[1] if len(arguments) > 1 else None
        arguments = arguments[2:]
    if len(arguments) < 5 or (sys.argv[1:2] == ["--markers"] and report is None):
        sys.exit("usage: drc_windows.py [--markers REPORT] WIDTH HEIGHT COLUMNS ROWS DRC_FOLDER...")
    die = (float(arguments[0]), float(arguments[1]))
    grid = (int(arguments[2]), int(arguments[3]))
    folders = arguments[4:]
    runs = [tiles(folder, die, grid) for folder in folders]

    # count the tiles in common
    for first in range(len(runs)):
        for second in range(first + 1, len(runs)):
            common = len(runs[first] & runs[second])
            print(f"drc_windows: {folders[first]} and {folders[second]}, {common} windows in common")
    covered = set().union(*runs)
    print(f"drc_windows: {len(covered)} of {grid[0] * grid[1]} windows checked in all")

    # count the router's entries in checked windows
    if report is not None:
        found = markers(report, die, grid)
        boxes = deck_markers(folders)
        for layer in sorted({entry[0] for entry in found}):
            entries = [entry for entry in found if entry[0] == layer]
            tiles_held = [(entry[1], entry[2]) for entry in entries]
            inside = sum(1 for tile in tiles_held if tile in covered)
            marked = sum(1 for entry in entries
                         if any(rule.startswith(layer + ".") and touches(entry[3], box) for rule, box in boxes))
            print(f"drc_windows: {report}, {layer}, {inside} of {len(entries)} entries in checked "
                  f"windows, {len(set(tiles_held) & covered)} of the {len(set(tiles_held))} windows "
                  f"that hold them checked, {marked} with a marker of a {layer} rule within 50 nm")


main()
