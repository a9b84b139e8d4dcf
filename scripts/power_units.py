#!/usr/bin/env python3
# ============================================================================
# power_units.py - workload power by unit and cell group
# ============================================================================
"""Reads the sign-off power check's per-instance table and the routed
netlist, and prints the power of each unit split into flops, clock cells
and logic. A clock cell counts for a unit when every sink behind it belongs
to that unit; the rest is the shared tree."""

import argparse
import re
import sys
from collections import defaultdict

SINK_PINS = {"CLK", "A_CLK"}


def unit_of(name):
    name = name.lstrip("\\").strip()
    head = name.split(".")[0]
    head = re.sub(r"\[\d+\]$", "", head)
    return head if head.startswith("u_") else "top"


def read_netlist(path):
    cells = {}
    pins = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, inst, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        inst = inst.lstrip("\\")
        cells[inst] = cell
        pins[inst] = {pin: net.strip().lstrip("\\").strip()
                      for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    return cells, pins


def is_clock_cell(cell, inst):
    return "slgcp" in cell or "lgcp" in cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("--clocks", default="clk_core,clk_reg")
    args = parser.parse_args()

    cells, pins = read_netlist(args.netlist)
    if not cells:
        sys.exit("power_units: no instances read from " + args.netlist)

    loads = defaultdict(list)
    for inst, conns in pins.items():
        for pin, net in conns.items():
            if pin not in ("X", "Y", "Q", "GCLK", "Q_N", "A_DOUT"):
                loads[net].append((inst, pin))

    # Clock network: from the ports through buffers, inverters and gates
    clock_cells = set()
    sinks_below = {}

    def walk(net, depth=0):
        found = set()
        for inst, pin in loads.get(net, []):
            cell = cells[inst]
            if pin in SINK_PINS and "gcp" not in cell:
                found.add(unit_of(inst))
                continue
            if ("buf" in cell or "inv" in cell or "gcp" in cell) and pin in ("A", "CLK"):
                out = pins[inst].get("X") or pins[inst].get("Y") or pins[inst].get("GCLK")
                clock_cells.add(inst)
                below = walk(out, depth + 1) if out else set()
                sinks_below[inst] = below
                found |= below
        return found

    sys.setrecursionlimit(10000)
    for clock in args.clocks.split(","):
        walk(clock)

    power = defaultdict(lambda: defaultdict(float))
    flops = defaultdict(int)
    read = 0
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit("power_units: unexpected header in " + args.instances)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit("power_units: unparsed line: " + line.strip())
            inst, cell, total = fields[0], fields[1], float(fields[-1])
            read += 1
            if inst in clock_cells:
                below = sinks_below.get(inst, set())
                unit = next(iter(below)) if len(below) == 1 else "shared tree"
                power[unit]["clock"] += total
            elif cell.startswith("RM_"):
                power[unit_of(inst)]["sram"] += total
            elif "dfr" in cell or "dll" in cell:
                power[unit_of(inst)]["flops"] += total
                flops[unit_of(inst)] += 1
            else:
                power[unit_of(inst)]["logic"] += total

    print(f"{'unit':<14}{'flops':>7}{'flop_mW':>9}{'clock_mW':>10}{'logic_mW':>10}{'sram_mW':>9}{'total_mW':>10}")
    grand = defaultdict(float)
    for unit in sorted(power, key=lambda u: -sum(power[u].values())):
        row = power[unit]
        for key, value in row.items():
            grand[key] += value
        print(f"{unit:<14}{flops[unit]:>7}{row['flops']*1e3:>9.2f}{row['clock']*1e3:>10.2f}"
              f"{row['logic']*1e3:>10.2f}{row['sram']*1e3:>9.2f}{sum(row.values())*1e3:>10.2f}")
    print(f"{'total':<14}{sum(flops.values()):>7}{grand['flops']*1e3:>9.2f}{grand['clock']*1e3:>10.2f}"
          f"{grand['logic']*1e3:>10.2f}{grand['sram']*1e3:>9.2f}{sum(grand.values())*1e3:>10.2f}")
    print(f"instances read {read}, clock cells {len(clock_cells)}")


if __name__ == "__main__":
    main()
