#!/usr/bin/env python3
"""Watch list of the recovery: hold endpoints that a routed layout put under the margin."""

import argparse
import glob
import math
import os
import sys

SESSIONS = ("func_SS", "func_FF", "shift_SS", "shift_FF")


def read_check(folder, session):
    path = os.path.join(folder, f"check_{session}.txt")
    if not os.path.isfile(path):
        sys.exit(f"hold watch: FAIL no check of {session} in {folder}")
    slacks = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"hold watch: FAIL unparsed line in {path}: {line.strip()}")
            slacks[fields[0]] = float(fields[1])
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="checks of the release layout")
    parser.add_argument("--eco", required=True, help="checks of the routed recovery")
    parser.add_argument("--watch", required=True)
    parser.add_argument("--routed-margin", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True, help="margin the lists are chosen to")
    parser.add_argument("--listed", help="load pins that got delay cells: judged on the margin alone")
    parser.add_argument("--repair-margin", type=float, help="with --listed, an endpoint that the start has "
                        "under this margin is judged on the routed margin alone too")
    args = parser.parse_args()
    listed = set()
    if args.listed:
        if args.repair_margin is None:
            sys.exit("hold watch: FAIL --listed needs --repair-margin")
        with open(args.listed) as file:
            listed = {line.split()[0] for line in file if line.strip() and not line.startswith("#")}

    watch = {}
    if os.path.isfile(args.watch):
        with open(args.watch) as file:
            for line in file:
                if line.startswith("#") or not line.strip():
                    continue
                endpoint, margin = line.split()
                watch[endpoint] = float(margin)

    # Take each endpoint's worst slack over the sessions where it fell under the margin and below
    # the release
    failing = {}
    for session in SESSIONS:
        base = read_check(args.base, session)
        eco = read_check(args.eco, session)
        for endpoint, slack in eco.items():
            if slack >= args.routed_margin:
                continue
            start = base.get(endpoint, math.inf)
            judged_alone = endpoint in listed or (args.listed and start < args.repair_margin)
            if not judged_alone and slack >= start - 0.05:
                continue
            if endpoint not in failing or slack < failing[endpoint][1]:
                failing[endpoint] = (session, slack)

    # Raise the margin of each such endpoint by what it lost, and by at least 1 ps over its last one
    for endpoint, (session, slack) in sorted(failing.items()):
        needed = math.ceil(2 * (args.margin + args.routed_margin - slack + 1.0)) / 2
        watch[endpoint] = max(needed, watch.get(endpoint, args.margin) + 1.0)
        print(f"hold watch: {session} {endpoint} at {slack:.2f} ps, chosen to {watch[endpoint]:.1f} ps from now on")

    text = "# hold endpoint and the margin its removals are chosen to (ps); written by eco/hold_watch.py\n"
    text += "".join(f"{endpoint} {margin:.1f}\n" for endpoint, margin in sorted(watch.items()))
    old = open(args.watch).read() if os.path.isfile(args.watch) else None
    if text != old:
        with open(args.watch, "w") as file:
            file.write(text)
    print(f"hold watch: {len(failing)} endpoints under {args.routed_margin} ps and worse than the release, "
          f"{len(watch)} endpoints watched")
    sys.exit(3 if failing else 0)


if __name__ == "__main__":
    main()
