"""DRC windows: which windows of the die the sign-off deck has checked, over several runs."""

import argparse
import glob
import os
import re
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


def macro_boxes(def_path, lef_paths):
    """Return the placed boxes (x0, y0, x1, y1 in um) of the layout's instances of the given macros."""
    sizes = {}
    for path in lef_paths:
        with open(path) as file:
            text = file.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    with open(def_path) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("COMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    boxes = []
    for line in section.splitlines():
        found = re.match(r"\s*- \S+ (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not found or found.group(1) not in sizes:
            continue
        master, x, y, orient = found.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((x0, y0, x0 + width, y0 + height))
    return boxes


def macro_share(boxes, column, row, pitch_x, pitch_y):
    """Return the share of a window that the macros cover."""
    x0, y0 = column * pitch_x, row * pitch_y
    area = 0.0
    for bx0, by0, bx1, by1 in boxes:
        area += max(0.0, min(x0 + pitch_x, bx1) - max(x0, bx0)) * max(0.0, min(y0 + pitch_y, by1) - max(y0, by0))
    return area / (pitch_x * pitch_y)


def net_routes(def_path):
    """Return each net's routing text and its wire points (um), from a DEF's NETS section."""
    with open(def_path) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    section = text[start:text.index("END NETS", start)]
    routes = {}
    for entry in section.split(";")[1:]:
        found = re.match(r"\s*- (\S+)", entry)
        if not found:
            continue
        routing = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
        routes[found.group(1)] = (routing, units)
    return routes


def changed_windows(start_def, final_def, pitch_x, pitch_y):
    """Return the nets whose routing differs between two DEFs, and the windows their wires cross."""
    start = net_routes(start_def)
    final = net_routes(final_def)
    nets = sorted(name for name, (routing, _) in final.items()
                  if routing and (name not in start or start[name][0] != routing))
    windows = set()
    for name in nets:
        routing, units = final[name]
        for segment in re.split(r"\+ ROUTED|\bNEW\b", routing):
            points = []
            last = [None, None]
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                last = [int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]]
                points.append(tuple(last))
            for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
                for column in range(int(min(x0, x1) / units // pitch_x), int(max(x0, x1) / units // pitch_x) + 1):
                    for row in range(int(min(y0, y1) / units // pitch_y), int(max(y0, y1) / units // pitch_y) + 1):
                        windows.add((column, row))
    return nets, windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, help="die width and height in um")
    parser.add_argument("--windows", type=int, required=True, help="windows on the die, as the report gives")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
    parser.add_argument("--layout", help="the layout's DEF, to say which unchecked windows lie on macros")
    parser.add_argument("--macro-lef", nargs="+", default=[], help="the macros' LEF files, with --layout")
    parser.add_argument("--changed", nargs=2, metavar=("START_DEF", "FINAL_DEF"),
                        help="say which windows crossed by nets that an ECO rerouted were checked")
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
    if args.changed:
        nets, windows = changed_windows(*args.changed, pitch_x, pitch_y)
        if not nets:
            print(f"drc windows: FAIL no net is routed differently in {args.changed[1]}")
            return 1
        missed = sorted(windows - seen)
        print(f"drc windows: {len(nets)} nets rerouted, crossing {len(windows)} windows; "
              f"{len(windows) - len(missed)} checked, {len(missed)} not")
        boxes = macro_boxes(args.layout, args.macro_lef) if args.layout else []
        over_macros = 0
        for column, row in missed:
            share = macro_share(boxes, column, row, pitch_x, pitch_y)
            over_macros += share > 0.9
            print(f"drc windows: not checked, window column {column} row {row} "
                  f"(x {column * pitch_x:.1f} to {(column + 1) * pitch_x:.1f} um, y {row * pitch_y:.1f} to {(row + 1) * pitch_y:.1f} um)"
                  + (f", {100 * share:.0f}% macro" if boxes else ""))
        if boxes:
            print(f"drc windows: {over_macros} of the {len(missed)} unchecked windows of rerouted nets lie over nine tenths on macros")
    if not args.layout:
        return 0

    # Share of each window that the macros cover, and a map of the die: '#' checked, 'M' unchecked and
    # over nine tenths macro, 'm' unchecked and partly macro, '.' unchecked with no macro
    boxes = macro_boxes(args.layout, args.macro_lef)
    if not boxes:
        print(f"drc windows: FAIL no instance of the given macros in {args.layout}")
        return 1

    def covered(column, row):
        return macro_share(boxes, column, row, pitch_x, pitch_y)

    counts = {"M": 0, "m": 0, ".": 0}
    touching = sum(1 for column, row in seen if covered(column, row) > 0)
    lines = []
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            if (column, row) in seen:
                line += "#"
                continue
            share = covered(column, row)
            mark = "M" if share > 0.9 else "m" if share > 0 else "."
            counts[mark] += 1
            line += mark
        lines.append(line)
    print(f"drc windows: {len(boxes)} macros; of the {args.windows - len(seen)} unchecked windows "
          f"{counts['M']} lie over nine tenths on macros, {counts['m']} partly, {counts['.']} on none; "
          f"{touching} of the checked windows touch a macro")
    for line in lines:
        print(f"drc windows: map {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
