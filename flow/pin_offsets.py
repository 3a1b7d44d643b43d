#!/usr/bin/env python3
"""Pin positions of each interface in two abstracts, and the offset between them."""

import argparse
import re
import sys


def read_order(path):
    order = []
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"pin offsets: FAIL unparsed line in {path}: {line.strip()}")
            order.append((fields[1], fields[2]))
    return order


def read_pins(path):
    pins = {}
    size = None
    name = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and name is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
            elif words[0] == "RECT" and name is not None and name not in pins:
                x0, y0, x1, y1 = map(float, words[1:5])
                pins[name] = (x0 + x1) / 2
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if size is None or not pins:
        sys.exit(f"pin offsets: FAIL {path} holds no macro size or no pin")
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--order", required=True, help="the south edge pin order")
    parser.add_argument("reference", help="the abstract that the offsets count from")
    parser.add_argument("abstract", help="the abstract whose pins are compared")
    args = parser.parse_args()

    order = read_order(args.order)
    (width_ref, height_ref), ref = read_pins(args.reference)
    (width, height), new = read_pins(args.abstract)
    for _, pin in order:
        for label, pins in (("reference", ref), ("abstract", new)):
            if pin not in pins:
                sys.exit(f"pin offsets: FAIL pin {pin} is not in the {label}")

    print(f"outline: {width_ref:.2f} x {height_ref:.2f} um, then {width:.2f} x {height:.2f} um")
    print(f"{'interface':<16} {'pins':>5} {'first x':>9} {'last x':>9} {'first x':>9} {'last x':>9} "
          f"{'offset of first':>16} {'offset of last':>15}")
    interfaces = []
    for interface, pin in order:
        if not interfaces or interfaces[-1][0] != interface:
            interfaces.append((interface, []))
        interfaces[-1][1].append(pin)
    for interface, pins in interfaces:
        first, last = pins[0], pins[-1]
        print(f"{interface:<16} {len(pins):>5} {ref[first]:>9.3f} {ref[last]:>9.3f} {new[first]:>9.3f} "
              f"{new[last]:>9.3f} {new[first] - ref[first]:>+16.3f} {new[last] - ref[last]:>+15.3f}")
    print("pin offsets: done")


if __name__ == "__main__":
    main()
