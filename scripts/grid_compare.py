#!/usr/bin/env python3
# ============================================================================
# grid_compare.py - supply grid of a revision against the base's
# ============================================================================
#
#   grid_compare.py check --base base.def --eco eco.def
#   grid_compare.py selftest --base base.def
#
# Every special wire and via of the supply nets, with its layer, width and
# points, must be the same in both layouts. The self-test passes only when
# the check refuses a copy of the base with one stripe moved by one track.

import argparse
import collections
import os
import re
import sys
import tempfile


def grid_shapes(path):
    """Counter of the supply nets' special wiring statements of a DEF."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit(f"grid_compare: {path} has no SPECIALNETS section")
    shapes = collections.Counter()
    net = None
    statement = []
    for line in section.group(2).splitlines():
        start = re.match(r"^\s*- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        if net is None:
            continue
        words = line.strip().rstrip(";").split()
        if not words:
            continue
        if words[0] in ("+", "NEW") and statement:
            shapes[(net, " ".join(statement))] += 1
            statement = []
        statement += [word for word in words if word not in ("+", "NEW", "ROUTED", "FIXED", "COVER")]
        if line.rstrip().endswith(";") and statement:
            shapes[(net, " ".join(statement))] += 1
            statement = []
    nets = {name for name, _ in shapes}
    if not {"VDD", "VSS"} <= nets:
        sys.exit(f"grid_compare: {path} has no special wiring of VDD and VSS")
    return shapes


def compare(base_path, eco_path):
    base = grid_shapes(base_path)
    eco = grid_shapes(eco_path)
    missing = base - eco
    extra = eco - base
    for (net, shape), count in list(missing.items())[:5]:
        print(f"grid_compare: in the base only: {net} {shape}")
    for (net, shape), count in list(extra.items())[:5]:
        print(f"grid_compare: in the revision only: {net} {shape}")
    if missing or extra:
        print(f"grid_compare: FAIL, {sum(missing.values())} base shapes missing and "
              f"{sum(extra.values())} new shapes in {eco_path}")
        return 1
    print(f"grid_compare: PASS, {sum(base.values())} supply shapes of {eco_path} equal the base's")
    return 0


def selftest(base_path):
    with open(base_path) as handle:
        text = handle.read()
    # The first TopMetal1 stripe moves by one vertical track
    match = re.search(r"(TopMetal1 \d+ \+ SHAPE STRIPE \( )(\d+)( \d+ \) \( )(\d+)( )", text)
    if not match:
        sys.exit(f"grid_compare: {base_path} has no TopMetal1 stripe to move")
    moved = text[:match.start()] + match.group(1) + str(int(match.group(2)) + 480) + match.group(3) \
        + str(int(match.group(4)) + 480) + match.group(5) + text[match.end():]
    with tempfile.TemporaryDirectory() as folder:
        broken = os.path.join(folder, "moved_stripe.def")
        with open(broken, "w") as handle:
            handle.write(moved)
        if compare(base_path, base_path) != 0:
            print("grid_compare: selftest FAIL, the base differs from itself")
            return 1
        if compare(base_path, broken) == 0:
            print("grid_compare: selftest FAIL, a moved stripe was not found")
            return 1
    print("grid_compare: selftest passed, the moved stripe was refused")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "selftest"])
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco")
    args = parser.parse_args()
    if args.action == "selftest":
        sys.exit(selftest(args.base))
    if not args.eco:
        sys.exit("grid_compare: check needs --eco")
    sys.exit(compare(args.base, args.eco))


if __name__ == "__main__":
    main()
