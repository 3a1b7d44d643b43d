#!/usr/bin/env python3
"""Hold buffer table by path class."""

import sys
from pathlib import Path

CLASSES = [
    ("scan_shift", "scan shift"),
    ("sram_read", "SRAM read data"),
    ("sram_write_address", "SRAM write data and address"),
    ("input_port", "input ports"),
    ("output_port", "output ports"),
    ("register", "register to register"),
    ("crossing", "clk to reg_clk crossing"),
    ("untraced", "untraced"),
]
SESSIONS = [("func", "slow", "SS"), ("func", "fast", "FF"), ("shift", "slow", "SS"), ("shift", "fast", "FF")]


def fail(message):
    print(f"hold classes: FAIL {message}")
    sys.exit(1)


# Read one session's buffers and its header figures
def read_session(path):
    if not path.exists():
        fail(f"no session table {path}")
    header = {}
    rows = {}
    for line in path.read_text().splitlines():
        if line.startswith("# cells"):
            words = line[2:].split()
            header = dict(zip(words[0::2], words[1::2]))
        elif line.startswith("#") or not line.strip():
            continue
        else:
            fields = line.split("\t")
            if len(fields) != 14:
                fail(f"unparsed line in {path.name}: {line}")
            name, master, area, kind, start, end, slack, startpoint, endpoint, delay = fields[:10]
            rows[name] = {
                "area": float(area),
                "class": kind,
                "slack": None if slack == "-" else float(slack),
                "delay": None if delay == "-" else float(delay),
                "startpoint": startpoint,
                "endpoint": endpoint,
            }
    if not header or not rows:
        fail(f"{path.name} holds no header or no buffers")
    return header, rows


def slack_text(value):
    return "--" if value is None else f"{value:+.1f}"


def main():
    if len(sys.argv) != 3:
        fail("usage: hold_classes.py SESSION_DIR TABLE")
    folder = Path(sys.argv[1])
    sessions = {}
    for mode, corner, label in SESSIONS:
        sessions[(mode, label)] = read_session(folder / f"{mode}_{corner}.tsv")
    header, classes_from = sessions[("func", "SS")]
    cells = int(header["cells"])
    cell_area = float(header["cell_area_um2"])

    # Check that every session saw the same buffers
    names = set(classes_from)
    for key, (_, rows) in sessions.items():
        if set(rows) != names:
            fail(f"the {key[0]} {key[1]} session saw other hold buffers")
    moved = sum(1 for name in names if sessions[("func", "FF")][1][name]["class"] != classes_from[name]["class"])

    # Sum each class, with its worst slack per session and the corner of least slack now
    lines = []
    total_count = 0
    total_area = 0.0
    for key, label in CLASSES:
        members = [name for name in names if classes_from[name]["class"] == key]
        if not members:
            lines.append((label, 0, 0.0, None, None, None, None, "--"))
            continue
        area = sum(classes_from[name]["area"] for name in members)
        total_count += len(members)
        total_area += area
        worst = {}
        for session in sessions:
            values = [sessions[session][1][name]["slack"] for name in members]
            values = [value for value in values if value is not None]
            worst[session] = min(values) if values else None
        binding = {}
        untimed = 0
        candidates = [("func", "SS"), ("func", "FF")]
        if key == "scan_shift":
            candidates += [("shift", "SS"), ("shift", "FF")]
        for name in members:
            timed = [(sessions[s][1][name]["slack"], s) for s in candidates if sessions[s][1][name]["slack"] is not None]
            if not timed:
                untimed += 1
                continue
            slack, session = min(timed)
            label_of = session[1] if session[0] == "func" else f"shift {session[1]}"
            binding[label_of] = binding.get(label_of, 0) + 1
        text = ", ".join(f"{where} {count}" for where, count in sorted(binding.items(), key=lambda item: -item[1]))
        if untimed:
            text += f", untimed {untimed}"
        lines.append((label, len(members), area, worst[("func", "SS")], worst[("func", "FF")],
                      worst[("shift", "SS")] if key == "scan_shift" else None,
                      worst[("shift", "FF")] if key == "scan_shift" else None, text))

    # Estimate each path's slack without its hold buffers: the slack less their own delays
    bare_lines = []
    for key, label in CLASSES:
        members = [name for name in names if classes_from[name]["class"] == key]
        if not members:
            continue
        candidates = [("func", "SS"), ("func", "FF")]
        if key == "scan_shift":
            candidates += [("shift", "SS"), ("shift", "FF")]
        worst = {}
        missing = 0
        meet = 0
        for name in members:
            bare = []
            for session in candidates:
                row = sessions[session][1][name]
                if row["slack"] is None or row["delay"] is None:
                    continue
                bare.append(row["slack"] - row["delay"])
                worst[session[1]] = min(worst.get(session[1], bare[-1]), bare[-1])
            if not bare:
                missing += 1
            elif min(bare) >= 0.0:
                meet += 1
        bare_lines.append((label, len(members), worst.get("SS"), worst.get("FF"), meet, missing))

    # Write the tables
    out = []
    out.append(f"{'class':30s} {'buffers':>8s} {'area um2':>9s} {'of cells':>9s} {'of area':>8s} "
               f"{'SS':>7s} {'FF':>7s} {'shift SS':>9s} {'shift FF':>9s}  least slack now at")
    for label, count, area, ss, ff, shift_ss, shift_ff, text in lines:
        out.append(f"{label:30s} {count:8d} {area:9.1f} {100.0 * count / cells:8.2f}% {100.0 * area / cell_area:7.2f}% "
                   f"{slack_text(ss):>7s} {slack_text(ff):>7s} {slack_text(shift_ss):>9s} {slack_text(shift_ff):>9s}  {text}")
    out.append(f"{'all hold buffers':30s} {total_count:8d} {total_area:9.1f} {100.0 * total_count / cells:8.2f}% "
               f"{100.0 * total_area / cell_area:7.2f}%")
    out.append(f"cells {cells}, cell area {cell_area:.1f} um2; slack in ps is the worst hold path through the class's "
               f"buffers; parasitics {header['parasitics']}")
    out.append("")
    out.append(f"{'class, without its hold buffers':36s} {'buffers':>8s} {'SS':>7s} {'FF':>7s}  "
               f"{'met without them':>16s}")
    for label, count, ss, ff, meet, missing in bare_lines:
        note = f", {missing} untimed" if missing else ""
        out.append(f"{label:36s} {count:8d} {slack_text(ss):>7s} {slack_text(ff):>7s}  {meet:16d}{note}")
    out.append("estimate: the worst path through each buffer, less the hold buffers' own delays on it; "
               "'met' counts buffers whose path meets hold without them in every session")
    if moved:
        out.append(f"{moved} buffers fall in another class at FF, where another path through them is the worst")
    Path(sys.argv[2]).write_text("\n".join(out) + "\n")
    print("\n".join(out))

    untraced = next(line[1] for line in lines if line[0] == "untraced")
    if untraced:
        print(f"hold classes: {untraced} buffers could not be traced to a start and an end; see the session tables")
    print(f"hold classes: {total_count} hold buffers sorted, table in {sys.argv[2]}")


if __name__ == "__main__":
    main()
