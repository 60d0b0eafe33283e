#!/usr/bin/env python3
"""How many of the die's windows several draws of the sign-off command's rule check covered together.

usage: drc_windows.py DRC_FOLDER [DRC_FOLDER ...]

Each DRC_FOLDER is the drc/ folder of one sign-off run, which holds the clipped GDS of every
window that the deck ran on (windowN.gds). A window is known by the digest of its merged shapes,
layer by layer, so the same window drawn twice counts once. It prints the windows of each draw,
the windows that each pair of draws share and the union. Exits 1 on a folder without windows or a
file that can't be read.
"""
import glob
import hashlib
import os
import sys

import klayout.db as db


def window_digest(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    digest = hashlib.sha256()
    keys = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
    for index in keys:
        info = layout.get_info(index)
        polygons = sorted(str(polygon) for polygon in db.Region(top.begin_shapes_rec(index)).each_merged())
        digest.update(f"{info.layer}/{info.datatype}:{len(polygons)}:".encode())
        digest.update("|".join(polygons).encode())
    return digest.hexdigest()


def main(folders):
    if not folders:
        print(__doc__.strip().splitlines()[2])
        return 1
    draws = []
    for folder in folders:
        files = glob.glob(os.path.join(folder, "window*.gds"))
        if not files:
            print(f"drc-windows: no window GDS in {folder}")
            return 1
        try:
            digests = {window_digest(path) for path in files}
        except Exception as error:  # a file that KLayout can't read
            print(f"drc-windows: {error}")
            return 1
        draws.append(digests)
        print(f"{folder}: {len(files)} windows, {len(digests)} distinct")
    for first in range(len(draws)):
        for second in range(first + 1, len(draws)):
            print(f"draws {first + 1} and {second + 1} share {len(draws[first] & draws[second])} windows")
    print(f"all draws together: {len(set().union(*draws))} distinct windows")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
