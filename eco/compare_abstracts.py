#!/usr/bin/env python3
"""Compare two abstracts of the block: outline, pins and obstructions."""

import argparse
import re
import sys


def read_abstract(path):
    """Return the size, the pins (name -> text) and obstructions (layer -> rectangles) of one macro."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if text.startswith("SIZE"):
                size = text
            elif text.startswith("PIN "):
                pin = text.split()[1]
                pins[pin] = []
            elif pin and text == f"END {pin}":
                pin = None
            elif pin is not None:
                pins[pin].append(text)
            elif text == "OBS":
                in_obs = True
            elif in_obs and text == "END":
                in_obs = False
            elif in_obs and text.startswith("LAYER"):
                layer = text.split()[1]
                obstructions.setdefault(layer, [])
            elif in_obs and text.startswith("RECT"):
                obstructions[layer].append(text)
            elif in_obs and text:
                sys.exit(f"abstract: FAIL {path} line {number}: unparsed line in the obstructions: {text}")
    if size is None or not pins:
        sys.exit(f"abstract: FAIL {path} has no size or no pins")
    return size, pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--extra-layers", default="", help="obstruction layers the candidate may add")
    args = parser.parse_args()
    extra = set(args.extra_layers.split(",")) - {""}

    size, pins, obstructions = read_abstract(args.reference)
    new_size, new_pins, new_obstructions = read_abstract(args.candidate)
    faults = []
    if size != new_size:
        faults.append(f"outline differs: {size} against {new_size}")
    for name in sorted(set(pins) | set(new_pins)):
        if pins.get(name) != new_pins.get(name):
            faults.append(f"pin {name} differs")
    for layer in sorted(set(obstructions) | set(new_obstructions)):
        if obstructions.get(layer) == new_obstructions.get(layer):
            continue
        if layer in extra and layer not in obstructions:
            print(f"abstract: obstruction layer {layer} added ({len(new_obstructions[layer])} rectangles)")
            continue
        faults.append(f"obstructions on {layer} differ")
    for fault in faults[:20]:
        print(f"abstract: FAIL {fault}")
    if faults:
        sys.exit(f"abstract: FAIL {len(faults)} differences")
    print(f"abstract: outline, {len(pins)} pins and every other obstruction layer equal")


if __name__ == "__main__":
    main()
