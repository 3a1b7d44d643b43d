#!/usr/bin/env python3
"""Abstract view check against the design."""

import argparse
import re
import sys

from pin_order import bits, read_ports

SIGNAL_LAYERS = {"M3", "M5"}
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_USES = {"POWER", "GROUND"}
TOLERANCE = 0.0005


def stop(message):
    print(f"lef check: FAIL {message}")
    sys.exit(1)


class Macro:
    def __init__(self):
        self.name = None
        self.size = None
        self.pins = {}
        self.obstruction_layers = []


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = []


def parse_lef(path):
    """Read the one macro of an abstract view; every line must be understood."""
    macro = Macro()
    pin = None
    layer = None
    state = "top"
    with open(path) as file:
        lines = file.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        words = line.rstrip(";").split()
        if not line or line.startswith("#"):
            continue
        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and line.endswith(";"):
                continue
            if line == "UNITS":
                state = "units"
                continue
            if words[0] == "MACRO" and len(words) == 2 and macro.name is None:
                macro.name = words[1]
                state = "macro"
                continue
            if line == "END LIBRARY":
                state = "done"
                continue
        elif state == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                continue
            if line == "END UNITS":
                state = "top"
                continue
        elif state == "macro":
            if words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and line.endswith(";"):
                continue
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro.size = (float(words[1]), float(words[3]))
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = Pin(words[1])
                if pin.name in macro.pins:
                    return None, f"line {number}: pin {pin.name} given twice"
                macro.pins[pin.name] = pin
                state = "pin"
                continue
            if line == "OBS":
                state = "obs"
                continue
            if words == ["END", macro.name]:
                state = "top"
                continue
        elif state == "pin":
            if words[0] == "DIRECTION" and len(words) == 2:
                pin.direction = words[1]
                continue
            if words[0] == "USE" and len(words) == 2:
                pin.use = words[1]
                continue
            if words[0] == "SHAPE" and len(words) == 2:
                continue
            if line == "PORT":
                state = "port"
                layer = None
                continue
            if words == ["END", pin.name]:
                state = "macro"
                continue
        elif state in ("port", "obs"):
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                if state == "obs":
                    macro.obstruction_layers.append(layer)
                continue
            if words[0] == "RECT" and len(words) == 5 and layer is not None:
                try:
                    box = tuple(float(word) for word in words[1:])
                except ValueError:
                    return None, f"line {number}: unparsed rectangle: {raw}"
                if state == "port":
                    pin.shapes.append((layer, box))
                continue
            if line == "END":
                state = "pin" if state == "port" else "macro"
                continue
        return None, f"line {number}: unparsed line: {raw}"
    if state != "done":
        return None, f"the file ends inside {state} (no END LIBRARY)"
    if macro.name is None or macro.size is None:
        return None, "no macro with a SIZE"
    return macro, None


def read_die(path):
    """Die corners from DIE_AREA of the outline."""
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*export\s+DIE_AREA\s*=\s*(.+)", line)
            if match:
                values = [float(word) for word in match.group(1).split()]
                if len(values) == 4:
                    return values
    return None


def read_order(path):
    """(pin, layer) from west to east."""
    order = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4 or not words[0].isdigit() or int(words[0]) != len(order):
                stop(f"{path} line {number} is not 'index interface pin layer'")
            order.append((words[2], words[3]))
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--outline", required=True)
    args = parser.parse_args()
    faults = []

    def fault(message):
        faults.append(message)
        print(f"lef check: FAIL {message}")

    def passed(message):
        print(f"lef check: ok   {message}")

    # Read the inputs
    for path in (args.lef, args.rtl, args.order, args.outline):
        try:
            open(path).close()
        except OSError as error:
            stop(f"cannot read {path}: {error.strerror}")
    macro, error = parse_lef(args.lef)
    if macro is None:
        stop(f"{args.lef}: {error}")
    print(f"lef check: read {args.lef}, macro {macro.name}, {len(macro.pins)} pins")
    die = read_die(args.outline)
    if die is None:
        stop(f"no DIE_AREA in {args.outline}")
    ports = read_ports(args.rtl)
    directions = {}
    with open(args.rtl) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    for match in re.finditer(r"\b(input|output)\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?(\w+)", text):
        directions[match.group(2)] = match.group(1).upper()
    top_pins = {bit: directions.get(port[0]) for port in ports for bit in bits(port)}
    order = read_order(args.order)
    print(f"lef check: {len(top_pins)} port bits in {args.rtl}, {len(order)} pins in {args.order}")

    # Size equals the die
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(macro.size[0] - width) > TOLERANCE or abs(macro.size[1] - height) > TOLERANCE:
        fault(f"SIZE {macro.size[0]} BY {macro.size[1]}, die {width:.3f} x {height:.3f} um")
    else:
        passed(f"SIZE {macro.size[0]} BY {macro.size[1]} equals the die")

    # Every port a pin, and no other signal pin
    supplies = {name: pin for name, pin in macro.pins.items() if pin.use in SUPPLY_USES}
    signals = {name: pin for name, pin in macro.pins.items() if name not in supplies}
    missing = sorted(set(top_pins) - set(signals))
    extra = sorted(set(signals) - set(top_pins))
    if missing:
        fault(f"{len(missing)} ports have no pin, first {missing[0]}")
    if extra:
        fault(f"{len(extra)} pins are no port of the top, first {extra[0]}")
    wrong = [name for name in signals if name in top_pins and signals[name].direction != top_pins[name]]
    if wrong:
        fault(f"{len(wrong)} pins differ in direction from the top, first {wrong[0]}")
    if not missing and not extra and not wrong:
        passed(f"{len(signals)} signal pins, one for each port bit, directions as in the top")
    if not supplies:
        fault("no supply pin")
    else:
        passed("supply pins " + ", ".join(f"{name} ({pin.use})" for name, pin in sorted(supplies.items())))

    # Signal pins on the south edge, on their layer of the pin order
    expected_layer = dict(order)
    off_edge = []
    bad_layer = []
    centres = []
    for name, pin in signals.items():
        if not pin.shapes:
            fault(f"pin {name} has no shape")
            continue
        for layer, box in pin.shapes:
            if abs(box[1] - die[1]) > TOLERANCE:
                off_edge.append(f"{name} at y {box[1]}")
            if layer not in SIGNAL_LAYERS or layer != expected_layer.get(name, layer):
                bad_layer.append(f"{name} on {layer}")
        xs = [(box[0] + box[2]) / 2 for _, box in pin.shapes]
        centres.append((min(xs), name))
    if off_edge:
        fault(f"{len(off_edge)} pins off the south edge (y {die[1]}), first {off_edge[0]}")
    else:
        passed(f"every signal pin touches the south edge at y {die[1]}")
    if bad_layer:
        fault(f"{len(bad_layer)} pins off their layer ({' and '.join(sorted(SIGNAL_LAYERS))} as the pin "
              f"order gives), first {bad_layer[0]}")
    else:
        layers = sorted({layer for pin in signals.values() for layer, _ in pin.shapes})
        passed(f"signal pins on {', '.join(layers)} only, each on the layer of the pin order")

    # West to east in the pin order
    built = [name for _, name in sorted(centres)]
    wanted = [name for name, _ in order]
    if built == wanted:
        passed(f"{len(built)} pins west to east in the pin order")
    else:
        for index, (have, want) in enumerate(zip(built, wanted)):
            if have != want:
                fault(f"pin order differs at position {index}: {have} where the order has {want}")
                break
        else:
            fault(f"{len(built)} pins on the edge, {len(wanted)} in the order")

    # M8 and M9 carry the supplies alone
    on_top = sorted({name for name, pin in signals.items() for layer, _ in pin.shapes if layer in SUPPLY_LAYERS})
    if on_top:
        fault(f"{len(on_top)} signal pins on {' or '.join(sorted(SUPPLY_LAYERS))}, first {on_top[0]}")
    else:
        layers = sorted({layer for pin in supplies.values() for layer, _ in pin.shapes})
        passed(f"no signal pin on {' or '.join(sorted(SUPPLY_LAYERS))}; supply pins on {', '.join(layers)}")
    print(f"lef check: obstructions on {' '.join(macro.obstruction_layers)}")

    if faults:
        print(f"lef check: FAIL {len(faults)} faults in {args.lef}")
        sys.exit(1)
    print(f"lef check: PASS {args.lef}")


if __name__ == "__main__":
    main()
