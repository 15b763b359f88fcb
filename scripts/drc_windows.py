"""Count the distinct windows that drc runs have drawn, from the window GDS files they leave."""
import argparse
import glob

import klayout.db as db

# A window's GDS holds its own shapes and a halo. Shapes longer than this span the die and say
# nothing about where the window lies.
LONGEST_SHAPE_UM = 40.0

# Two windows are taken as one where their centres lie this close. A window at the die's edge has
# its halo cut, so its centre moves by up to the halo.
SAME_WINDOW_UM = 3.0


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        bbox = region.bbox()
        if max(bbox.width(), bbox.height()) * layout.dbu > LONGEST_SHAPE_UM:
            continue
        box = bbox if box is None else box + bbox
    if box is None:
        raise SystemExit(f"ERROR {path}: no shape to place the window by")
    return ((box.left + box.right) / 2 * layout.dbu, (box.bottom + box.top) / 2 * layout.dbu)


def add(distinct, centre):
    x, y = centre
    if any(abs(x - u) < SAME_WINDOW_UM and abs(y - v) < SAME_WINDOW_UM for u, v in distinct):
        return False
    distinct.append(centre)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()
    union = []
    for folder in args.folders:
        paths = sorted(glob.glob(f"{folder}/window*.gds"))
        if not paths:
            raise SystemExit(f"ERROR {folder}: no window GDS")
        own = []
        new = 0
        for path in paths:
            centre = window_centre(path)
            add(own, centre)
            new += add(union, centre)
        print(f"WINDOWS {folder}: {len(paths)} files, {len(own)} distinct, {new} not drawn before")
    print(f"WINDOWS union: {len(union)} distinct")


if __name__ == "__main__":
    main()
