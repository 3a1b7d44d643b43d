#!/usr/bin/env python3
"""Tables of the SRAM timing sessions (flow/macro_timing.tcl), as reStructuredText."""

import argparse
import os
import sys

SESSIONS = ("func_SS", "func_FF", "shift_SS", "shift_FF")
CLASSES = ("address", "write_data", "enable", "write_mask")
# Hold deficits against the repair margin, in ps: the bins of the class table
BINS = ((0, 10), (10, 20), (20, 30), (30, 40), (40, 1e9))


def fail(message):
    sys.exit(f"macro timing: FAIL {message}")


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed figure {text!r} in {where}")


def read(folder):
    rows = {"group": [], "macro_in": [], "macro_out": [], "pin": []}
    for session in SESSIONS:
        path = os.path.join(folder, f"{session}.txt")
        if not os.path.isfile(path):
            fail(f"no session file {path}")
        with open(path) as file:
            for line in file:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                kind = fields[0]
                if kind in ("group", "macro_in", "macro_out") and len(fields) == 8:
                    _, mode, corner, check, name, worst, under0, under = fields
                    rows[kind].append((mode, corner, check, name, number(worst, path), int(under0), int(under)))
                elif kind == "pin" and len(fields) == 8:
                    _, mode, corner, check, name, slack, cls, master = fields
                    rows[kind].append((mode, corner, check, name, number(slack, path), cls, master))
                elif kind == "untimed" and len(fields) == 6 and fields[5] in ("tied", "constant"):
                    rows.setdefault("untimed", []).append(tuple(fields[1:]))
                else:
                    fail(f"unparsed line in {path}: {line.strip()}")
    for kind in ("group", "macro_in", "macro_out"):
        if not rows[kind]:
            fail(f"no {kind} rows in {folder}")
    return rows


def cell(value):
    return "--" if value is None else f"{value:+.1f}"


def csv_table(title, header, rows):
    lines = [title, "-" * len(title), "", ".. csv-table::", "   :header: " + ", ".join(header), ""]
    for row in rows:
        lines.append("   " + ", ".join(f'"{value}"' for value in row))
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--source", required=True, help="the layout that was timed, for the title")
    parser.add_argument("folder")
    args = parser.parse_args()
    rows = read(args.folder)
    margin = f"{args.margin:g}"
    out = ["SRAM timing with the derived macro views", "========================================", "",
           f"Written by ``make macro-timing`` (flow/macro_timing.tcl, flow/macro_timing.py) from {args.source}.",
           "Each mode at SS and at FF in a session of its own, on sign-off's parasitics. Slack in ps; "
           f"counts are endpoints under 0 ps and under the {margin} ps repair margin. Setup is judged at SS only.",
           ""]

    # Path groups: one row a mode and group
    table = {}
    for mode, corner, check, name, worst, under0, under in rows["group"]:
        table.setdefault((mode, name), {})[(check, corner)] = (worst, under0, under)
    body = []
    for (mode, name), checks in table.items():
        row = [mode, f"``{name}``"]
        for key in (("setup", "SS"), ("hold", "FF"), ("hold", "SS")):
            worst, under0, under = checks.get(key, (None, 0, 0))
            row += [cell(worst), f"{under0} / {under}"]
        body.append(row)
    out += csv_table("By path group", ["mode", "group", "setup SS", "under 0 / " + margin,
                                       "hold FF", "under 0 / " + margin, "hold SS", "under 0 / " + margin], body)

    # Macros, functional mode: worst input hold at FF by class, worst input setup at SS, read data
    macros = {}
    for mode, corner, check, name, worst, under0, under in rows["macro_in"]:
        if mode != "func":
            continue
        instance, cls = name.rsplit(":", 1)
        macros.setdefault(instance, {})[(check, corner, cls)] = (worst, under0, under)
    for mode, corner, check, name, worst, under0, under in rows["macro_out"]:
        if mode != "func":
            continue
        macros.setdefault(name, {})[(check, corner, "read")] = (worst, under0, under)
    body = []
    for instance in sorted(macros):
        data = macros[instance]
        row = [f"``{instance}``"]
        for cls in CLASSES:
            worst, under0, under = data.get(("hold", "FF", cls), (None, 0, 0))
            row.append("--" if worst is None else f"{worst:+.1f} ({under0} / {under})")
        row.append(cell(data.get(("hold", "SS", "all"), (None,))[0]))
        row.append(cell(data.get(("setup", "SS", "all"), (None,))[0]))
        row.append(cell(data.get(("setup", "SS", "read"), (None,))[0]))
        row.append(cell(data.get(("hold", "FF", "read"), (None,))[0]))
        body.append(row)
    out += csv_table("By macro, functional mode",
                     ["macro", "hold FF address (under 0 / " + margin + ")", "write data", "enables", "write masks",
                      "inputs hold SS", "inputs setup SS", "read data setup SS", "read data hold FF"], body)

    # Hold classes of the inputs under the margin
    counts = {}
    for mode, corner, check, name, slack, cls, master in rows["pin"]:
        key = (mode, corner, cls)
        entry = counts.setdefault(key, {"count": 0, "under0": 0, "worst": None, "bins": [0] * len(BINS)})
        entry["count"] += 1
        entry["under0"] += slack < 0
        entry["worst"] = slack if entry["worst"] is None else min(entry["worst"], slack)
        deficit = args.margin - slack
        for index, (low, high) in enumerate(BINS):
            if low <= deficit < high or (index == 0 and deficit < low):
                entry["bins"][index] += 1
                break
    body = []
    for (mode, corner, cls), entry in sorted(counts.items()):
        body.append([mode, corner, cls.replace("_", " "), entry["count"], entry["under0"], cell(entry["worst"])]
                    + entry["bins"])
    if not body:
        body.append(["any", "any", "none", 0, 0, "--"] + [0] * len(BINS))
    out += csv_table(f"SRAM inputs under the {margin} ps hold margin, by class",
                     ["mode", "corner", "inputs", "under " + margin, "under 0", "worst",
                      "short by 0-10", "10-20", "20-30", "30-40", "over 40"], body)
    untimed = {}
    for mode, corner, check, pin, how in rows.get("untimed", []):
        untimed.setdefault((pin, how), set()).add(mode)
    out.append("SRAM inputs that no timed path reaches are left out of the tables above: "
               f"{len(untimed)} inputs, held by a tie cell in every mode, or constant under the case "
               "analysis of the modes named.")
    out.append("")
    by_macro = {}
    for (pin, how), modes in sorted(untimed.items()):
        instance, name = pin.rsplit("/", 1)
        label = "tie cell" if how == "tied" else "constant in " + " and ".join(sorted(modes)) + " mode"
        by_macro.setdefault(instance, {}).setdefault(label, []).append(name)
    for instance, labels in sorted(by_macro.items()):
        parts = [f"{label}: {', '.join(names)}" for label, names in sorted(labels.items())]
        out.append(f"- ``{instance}``: " + "; ".join(parts))
    out.append("")
    print("\n".join(out))


if __name__ == "__main__":
    main()
