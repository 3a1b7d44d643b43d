#!/usr/bin/env python3
"""Release 1.2 ECO: add delay cells before the hold endpoints that a round found short."""

import argparse
import math
import os
import sys

from hold_watch import SESSIONS, read_check


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--insert", required=True, help="the delay list of the round")
    parser.add_argument("--delay", type=float, required=True, help="the smallest delay of one cell at FF (ps)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--base", nargs="+", required=True,
                        help="the first round's lists, which time the release as it is")
    parser.add_argument("--repair-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float,
                        help="with it, a cell's input whose margin the routed checks raised above this one "
                             "takes that margin, not the release's slack")
    parser.add_argument("--reference",
                        help="a routed check of an earlier release (check_SESSION.txt): an SRAM input is held "
                             "only to the slack that it had there, up to the margin")
    parser.add_argument("short", nargs="+", help="the sessions' lists of short endpoints")
    args = parser.parse_args()

    counts = {}
    with open(args.insert) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            pin, count = line.split()
            counts[pin] = int(count)

    def session_of(path):
        name = os.path.basename(path)
        if not (name.startswith("short_") and name.endswith(".txt")):
            sys.exit(f"eco: FAIL {path} is not a session's list of short endpoints")
        return name[len("short_"):-len(".txt")]

    def rows(paths):
        for path in paths:
            with open(path) as file:
                for line in file:
                    if line.startswith("#") or not line.strip():
                        continue
                    fields = line.split()
                    if len(fields) != 4 or fields[3] not in ("macro", "cell"):
                        sys.exit(f"eco: FAIL unparsed line in {path}: {line.strip()}")
                    yield path, fields[0], float(fields[1]), float(fields[2]), fields[3]

    # The release's slack of each endpoint short of the margin, by session
    base = {}
    for path, endpoint, slack, margin, kind in rows(args.base):
        base[(session_of(path), endpoint)] = slack

    # The earlier release's slack of each endpoint under its check's bound, by session
    reference = {}
    if args.reference:
        for session in SESSIONS:
            for endpoint, slack in read_check(args.reference, session).items():
                reference[(session, endpoint)] = slack

    # The worst deficit of each endpoint over the sessions. An SRAM input must reach the margin. A
    # cell's input that the release left between the repair margin and this one is kept where the
    # release had it: the ECO must not make it worse, and it was not short before.
    deficit = {}
    for path, endpoint, slack, margin, kind in rows(args.short):
        key = (session_of(path), endpoint)
        target = margin
        watched = args.hold_margin is not None and margin > args.hold_margin
        if kind == "cell" and key in base and base[key] >= args.repair_margin and not watched:
            target = min(margin, base[key] - 0.05)
        if kind == "macro" and args.reference and key in reference and not watched:
            target = min(margin, max(reference[key] - 0.05, args.repair_margin))
        if slack < target:
            deficit[endpoint] = max(deficit.get(endpoint, 0.0), target - slack)

    delay = max(args.delay, 1.0)
    for endpoint, needed in deficit.items():
        counts[endpoint] = counts.get(endpoint, 0) + max(1, math.ceil(needed / delay))
    with open(args.out, "w") as file:
        file.write("# load pin and the delay cells before it; written by eco/eco2_more.py\n")
        for pin in sorted(counts):
            file.write(f"{pin} {counts[pin]}\n")
    if not deficit:
        sys.exit("eco: FAIL the sessions listed short endpoints, but none is short of its target")
    print(f"eco: {len(deficit)} endpoints short, worst by {max(deficit.values(), default=0):.1f} ps, "
          f"{sum(counts.values())} delay cells before {len(counts)} pins from now on")


if __name__ == "__main__":
    main()
