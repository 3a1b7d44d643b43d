#!/usr/bin/env python3
"""Timing views of the SRAM macros with their internal clock latency folded in.

The kit's views time each macro at its clock pin, with flat arcs. Inside the macro the clock
arrives a fixed latency later (specification, section Clocking and resets). This script writes a
copy of each view in which every arc from a clock pin carries that latency:

- clock to output (rising_edge): the output changes a latency later, so the delay grows by it;
- setup (setup_rising): the data must be there a setup time before the internal edge, which is a
  latency after the pin's, so the setup time at the pin shrinks by it;
- hold (hold_rising): the data must stay a hold time after the internal edge, so the hold time at
  the pin grows by it.

Power, pins, capacitances and transitions are copied as they are. The script fails on a view in
which it finds no arc to change, on an arc related to a pin that it was not told is a clock, on a
timing type or table that it has no rule for, and on a view whose clock pins are not the ones
given.
"""

import argparse
import os
import re
import sys

# Tables that move with the latency, by timing type: the sign of the change
RULES = {
    "rising_edge": {"cell_rise": 1, "cell_fall": 1},
    "setup_rising": {"rise_constraint": -1, "fall_constraint": -1},
    "hold_rising": {"rise_constraint": 1, "fall_constraint": 1},
}
# Tables that stay as they are
KEPT_TABLES = {"rise_transition", "fall_transition"}


def fail(message):
    sys.exit(f"macro views: FAIL {message}")


def group_end(text, open_brace):
    """Index just after the brace that closes the one at open_brace."""
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("a group is not closed")


def shift_values(table, change, where):
    """Add change (in the library's time unit) to every number of a table's values."""
    match = re.search(r"values\s*\((.*?)\)\s*;?", table, re.S)
    if not match:
        fail(f"{where}: a table without values")

    def shifted(number):
        text = number.group(0)
        decimals = len(text.split(".")[1]) if "." in text else 0
        return f"{float(text) + change:.{max(decimals, 3)}f}"

    body = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", shifted, match.group(1))
    return table[:match.start(1)] + body + table[match.end(1):]


def derive(text, clocks, latency_ns, name):
    """Return the derived view and the count of changed arcs by timing type."""
    declared = set(re.findall(r"pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?clock\s*:\s*true", text))
    if declared != set(clocks):
        fail(f"{name}: its clock pins are {sorted(declared)}, expected {sorted(clocks)}")

    counts = {}
    out = []
    position = 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        start = match.start()
        if start < position:
            continue
        end = group_end(text, match.end() - 1)
        group = text[start:end]
        related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?\s*;", group)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if not related or not kind:
            fail(f"{name}: an arc without a related pin or timing type")
        related, kind = related.group(1), kind.group(1)
        if related not in clocks:
            fail(f"{name}: an arc related to {related}, which is not a clock pin given")
        if kind not in RULES:
            fail(f"{name}: no rule for timing type {kind}")
        rules = RULES[kind]
        changed = 0
        pieces = []
        cursor = 0
        for table in re.finditer(r"\b(\w+)\s*\(\s*\w*\s*\)\s*\{", group):
            if table.start() < cursor or table.group(1) == "timing":
                continue
            table_end = group_end(group, table.end() - 1)
            table_name = table.group(1)
            body = group[table.start():table_end]
            if table_name in rules:
                body = shift_values(body, rules[table_name] * latency_ns, f"{name} {related} {kind}")
                changed += 1
            elif table_name not in KEPT_TABLES:
                fail(f"{name}: no rule for table {table_name} of a {kind} arc")
            pieces.append(group[cursor:table.start()])
            pieces.append(body)
            cursor = table_end
        pieces.append(group[cursor:])
        if changed != len(rules):
            fail(f"{name}: a {kind} arc of {related} has {changed} of its {len(rules)} tables")
        counts[kind] = counts.get(kind, 0) + 1
        out.append(text[position:start])
        out.append("".join(pieces))
        position = end
    out.append(text[position:])
    if not counts:
        fail(f"{name}: no arc to change")
    return "".join(out), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--latency-ps", type=float, required=True)
    parser.add_argument("--clocks", required=True, help="the view's clock pins, comma-separated")
    parser.add_argument("--out", required=True, help="the derived view")
    parser.add_argument("view", help="the kit's view")
    args = parser.parse_args()

    with open(args.view) as file:
        text = file.read()
    name = os.path.basename(args.view)
    units = re.search(r"time_unit\s*:\s*\"1(ns|ps)\"", text)
    if not units:
        fail(f"{name}: no time unit of 1ns or 1ps")
    latency = args.latency_ps / 1000.0 if units.group(1) == "ns" else args.latency_ps
    derived, counts = derive(text, args.clocks.split(","), latency, name)
    header = (f"/* Written by flow/macro_views.py from the kit's {name}: every arc from a clock pin carries "
              f"the macro's {args.latency_ps:g} ps internal clock latency. Do not edit. */\n")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".tmp", "w") as file:
        file.write(header + derived)
    os.replace(args.out + ".tmp", args.out)
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"macro views: {name} -> {args.out}: {summary} arcs moved by {args.latency_ps:g} ps")


if __name__ == "__main__":
    main()
