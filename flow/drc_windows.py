"""DRC windows: which windows of the die the sign-off deck has checked, over several runs."""

import argparse
import glob
import os
import statistics
import sys

import klayout.db as db


def window_centre(path):
    """Return the centre of a window's clip, from the layers whose shapes stay near it."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if box.empty() or box.width() > 20 or box.height() > 20:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        return None
    return statistics.median(xs), statistics.median(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, help="die width and height in um")
    parser.add_argument("--windows", type=int, required=True, help="windows on the die, as the report gives")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
    args = parser.parse_args()

    # Lay the windows out on a grid of the die's aspect
    width, height = args.die
    columns = round((args.windows * width / height) ** 0.5)
    rows = args.windows // columns
    if columns * rows != args.windows:
        print(f"drc windows: FAIL {args.windows} windows do not form a grid on a {width} x {height} um die")
        return 1
    pitch_x = width / columns
    pitch_y = height / rows

    seen = set()
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            print(f"drc windows: FAIL no window in {run}")
            return 1
        found = set()
        for path in files:
            centre = window_centre(path)
            if centre is None:
                print(f"drc windows: FAIL {path} holds no clipped shape")
                return 1
            found.add((int(centre[0] // pitch_x), int(centre[1] // pitch_y)))
        new = len(found - seen)
        seen |= found
        print(f"drc windows: {run}: {len(files)} windows, {len(found)} distinct, {new} not checked before")
    share = 100.0 * len(seen) / args.windows
    print(f"drc windows: {len(seen)} of {args.windows} windows checked ({share:.0f}% of the die), "
          f"grid {columns} x {rows} of {pitch_x:.2f} x {pitch_y:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
