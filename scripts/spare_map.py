#!/usr/bin/env python3
# ============================================================================
# spare_map.py - logic patch mapped onto the base's spare cells
# ============================================================================

import argparse
import collections
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from clip_eco_netlist import Netlist, OUTPUT_PINS  # noqa: E402

SPARE_LOGIC = ["inv_1", "nand2_1", "nor2_1", "nand3_1", "nor3_1", "nand4_1", "nor4_1",
               "a21oi_1", "o21ai_1", "a22oi_1", "a221oi_1"]
SPARE_BUFFER = "buf_4"
SPARE_FLOP = "sdfrbpq_1"
SPARE_TIE = "tielo"
FANOUT_LIMIT = 8
# Longest wire, in um, that an x1 spare or a flop drives toward a station
LOCAL_REACH = 150.0

# Library cells that the spare types lack, as chains of spare types. Each
# step names its type and the source of each pin: a pin of the original
# cell, or '#k' for the output of step k. The last step drives the output.
DECOMPOSE = {
    "and2":   [("nand2_1", {"A": "A", "B": "B"}), ("inv_1", {"A": "#0"})],
    "and3":   [("nand3_1", {"A": "A", "B": "B", "C": "C"}), ("inv_1", {"A": "#0"})],
    "and4":   [("nand4_1", {"A": "A", "B": "B", "C": "C", "D": "D"}), ("inv_1", {"A": "#0"})],
    "or2":    [("nor2_1", {"A": "A", "B": "B"}), ("inv_1", {"A": "#0"})],
    "or3":    [("nor3_1", {"A": "A", "B": "B", "C": "C"}), ("inv_1", {"A": "#0"})],
    "or4":    [("nor4_1", {"A": "A", "B": "B", "C": "C", "D": "D"}), ("inv_1", {"A": "#0"})],
    "a21o":   [("a21oi_1", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("inv_1", {"A": "#0"})],
    "o21a":   [("o21ai_1", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("inv_1", {"A": "#0"})],
    "a22o":   [("a22oi_1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}), ("inv_1", {"A": "#0"})],
    "nand2b": [("inv_1", {"A": "A_N"}), ("nand2_1", {"A": "#0", "B": "B"})],
    "nor2b":  [("inv_1", {"A": "B_N"}), ("nor2_1", {"A": "A", "B": "#0"})],
}


def base_type(master):
    """sg13g2_nor2_2 -> ('nor2', '2')"""
    match = re.match(r"^sg13g2_([a-z0-9]+?)_(\d+)$", master)
    if not match:
        sys.exit(f"spare map: unknown cell {master}")
    return match.group(1), match.group(2)


def spare_steps(master):
    function, _ = base_type(master)
    if f"{function}_1" in SPARE_LOGIC:
        return None
    if function not in DECOMPOSE:
        sys.exit(f"spare map: no spare type or decomposition for {master}")
    return DECOMPOSE[function]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Mapped:
    """The patch as spare-type cells. A source is ('base', net), ('cell', id)
    or ('flop', register)."""

    def __init__(self, patch_path, base):
        self.base = base
        self.cells = {}        # id -> {type, pins: {pin: source}, unit, origin}
        self.flops = {}        # register -> {unit, data: source}
        self.edits = []        # (kind, instance or port, pin, source)
        self.output_of = {}    # patch cell name -> mapped id of its output
        cells = {}
        pins = collections.defaultdict(dict)
        order = []
        for line in open(patch_path):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            verb = words[0]
            if verb == "cell":
                cells[words[1]] = words[2]
                order.append(words[1])
            elif verb == "register":
                self.flops[words[1]] = {"unit": unit_of(words[1]), "data": None, "master": words[2]}
            elif verb == "pin":
                pins[words[1]][words[2]] = words[3]
            elif verb == "connect":
                if words[2] == "D":
                    self.flops[words[1]]["data_ref"] = words[3]
            elif verb == "reconnect":
                self.edits.append(("pin", words[1], words[2], words[3]))
            elif verb == "port":
                self.edits.append(("port", words[1], None, words[2]))
        self.patch_cells = cells
        self.patch_pins = pins

        for name in order:
            steps = spare_steps(cells[name])
            if steps is None:
                function, _ = base_type(cells[name])
                steps = [(f"{function}_1", {pin: pin for pin in pins[name]})]
            ids = []
            for index, (kind, pin_map) in enumerate(steps):
                cell_id = f"{name}#{index}" if len(steps) > 1 else name
                ids.append(cell_id)
                self.cells[cell_id] = {"type": kind, "pins": {}, "unit": unit_of(name), "origin": name,
                                       "map": pin_map}
            self.output_of[name] = ids[-1]
            for cell_id in ids:
                pin_map = self.cells[cell_id].pop("map")
                for pin, source in pin_map.items():
                    if source.startswith("#"):
                        self.cells[cell_id]["pins"][pin] = ("cell", ids[int(source[1:])])
                    else:
                        self.cells[cell_id]["pins"][pin] = pins[name][source]
        for cell in self.cells.values():
            for pin, source in list(cell["pins"].items()):
                if isinstance(source, str):
                    cell["pins"][pin] = self.resolve(source)
        for register, flop in self.flops.items():
            flop["data"] = self.resolve(flop["data_ref"])
        self.edits = [(kind, name, pin, self.resolve(ref)) for kind, name, pin, ref in self.edits]

    def resolve(self, ref):
        kind, rest = ref.split(":", 1)
        if kind == "port":
            return ("base", port_net(self.base, rest))
        name, pin = rest.rsplit(":", 1)
        if kind == "pin":
            net = self.base.cells[name]["pins"].get(pin)
            if net is None:
                sys.exit(f"spare map: {name}/{pin} has no net in the base")
            return ("base", net)
        if name in self.flops:
            return ("flop", name)
        if name in self.output_of:
            return ("cell", self.output_of[name])
        sys.exit(f"spare map: unknown reference {ref}")

    def fan_in(self, cell_id):
        return [source for source in self.cells[cell_id]["pins"].values()]


def unit_of(name):
    match = re.match(r"^(u_\w+)", name)
    return match.group(1) if match else ""


def port_net(base, name):
    """An input port's net ends on its port buffer, whose output is taken."""
    loads = base.loads.get(name, [])
    if len(loads) == 1 and base.cells[loads[0][0]]["master"].startswith("sg13g2_buf_"):
        return base.cells[loads[0][0]]["pins"]["X"]
    return name


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_def(path):
    """Cell origins, masters and port positions in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", text[start:end], re.M | re.S):
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if place:
            cells[name] = (match.group(2), int(place.group(1)) / units, int(place.group(2)) / units)
    ports = {}
    start = text.index("\nPINS")
    end = text.index("END PINS")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET.*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end], re.M | re.S):
        ports[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return cells, ports


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ----------------------------------------------------------------------------
# Pools
# ----------------------------------------------------------------------------

def pool_of_spare(name):
    """spare_ingress_data0_12 -> ingress_data0; spare_tie_ingress_data0_3 -> tie"""
    match = re.match(r"^spare_(\w+?)_(\d+)$", name)
    return match.group(1) if match else None


def classify(mapped):
    """The pool group that each mapped cell and new flop is drawn from: the
    unit's own, except the flag select, whose cells read only the clip
    flags, the record's bank number and each other, and which stands with
    the flags so that the bank number and two results cross the die in
    place of eight flags."""
    bank_nets = set()
    for cell in mapped.cells.values():
        for source in cell["pins"].values():
            if source[0] == "base" and re.search(r"buffer_bank_q", source[1]):
                bank_nets.add(source[1])
    select = {cell_id for cell_id, cell in mapped.cells.items() if cell["unit"] == "u_format"}
    changed = True
    while changed:
        changed = False
        for cell_id in sorted(select):
            for source in mapped.cells[cell_id]["pins"].values():
                allowed = ((source[0] == "flop" and mapped.flops[source[1]]["unit"] == "u_ingress")
                           or (source[0] == "base" and source[1] in bank_nets)
                           or (source[0] == "cell" and source[1] in select))
                if not allowed:
                    select.discard(cell_id)
                    changed = True
                    break
    groups = {}
    for cell_id, cell in mapped.cells.items():
        if cell_id in select:
            groups[cell_id] = "flags"
        else:
            groups[cell_id] = {"u_ingress": "ingress", "u_format": "format", "u_regs": "regs"}.get(cell["unit"])
            if groups[cell_id] is None:
                sys.exit(f"spare map: no pool for {cell_id} of unit {cell['unit']}")
    for register, flop in mapped.flops.items():
        groups[register] = {"u_ingress": "flags", "u_format": "format"}.get(flop["unit"])
        if groups[register] is None:
            sys.exit(f"spare map: no pool for the new register {register}")
    return groups, select


GROUP_POOLS = {
    "flags":   ["ingress_flags"],
    "ingress": ["ingress_flags", "ingress_data"],
    "format":  ["format_record"],
    "regs":    ["regs_rdata"],
}
# Repeater stations are the pools named station0, station1 and so on
STATION_POOL = re.compile(r"^station\d+$")
GENERAL_POOL = "general"
# Sites of the general pool lie this far apart, in um (SPARE_GRID_PITCH),
# with their centres half a pitch into each square of that size
GENERAL_PITCH = 250.0


# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

def ideal_places(mapped, base_place, fixed):
    """Each mapped cell at the mean place of what it connects to, new cells
    included, after a few rounds. fixed maps flops to their spare's place."""
    loads = collections.defaultdict(list)
    for cell_id, cell in mapped.cells.items():
        for source in cell["pins"].values():
            loads[source].append(("cell", cell_id))
    for register, flop in mapped.flops.items():
        loads[flop["data"]].append(("flop", register))
    for kind, name, pin, source in mapped.edits:
        loads[source].append(("base_pin", name if kind == "pin" else ("port", name)))

    place = {}
    for cell_id in mapped.cells:
        points = [base_place(source) for source in mapped.cells[cell_id]["pins"].values()
                  if source[0] == "base"]
        points += [fixed[source[1]] for source in mapped.cells[cell_id]["pins"].values()
                   if source[0] == "flop" and source[1] in fixed]
        place[cell_id] = centroid(points) if points else None
    for _ in range(20):
        for cell_id, cell in mapped.cells.items():
            points = []
            for source in cell["pins"].values():
                if source[0] == "base":
                    points.append(base_place(source))
                elif source[0] == "flop" and source[1] in fixed:
                    points.append(fixed[source[1]])
                elif source[0] == "cell" and place.get(source[1]):
                    points.append(place[source[1]])
            for load in loads[("cell", cell_id)]:
                if load[0] == "cell" and place.get(load[1]):
                    points.append(place[load[1]])
                elif load[0] == "flop" and load[1] in fixed:
                    points.append(fixed[load[1]])
                elif load[0] == "base_pin":
                    points.append(base_place(("pin", load[1])))
            if points:
                place[cell_id] = centroid(points)
    return place, loads


# ----------------------------------------------------------------------------
# Spares of the base
# ----------------------------------------------------------------------------

def station_pools(spares):
    """Station pools of the layout, in the order of their numbers."""
    names = {pool for pool, _ in spares.free if STATION_POOL.match(pool)}
    names |= {pool for pool in spares.pool.values() if STATION_POOL.match(pool)}
    return sorted(names, key=lambda name: int(name[len("station"):]))


class Spares:
    """Spare cells and their tie nets, from the base's netlist and layout."""

    def __init__(self, base, cells):
        self.free = collections.defaultdict(list)   # (pool, type) -> [name]
        self.place = {}
        self.pool = {}
        self.type = {}
        self.tie_loads = {}                          # tie net -> loads
        self.tie_place = {}
        for name, (master, x, y) in cells.items():
            if not name.startswith("spare_"):
                continue
            kind = master.replace("sg13g2_", "")
            if name.startswith("spare_tie_"):
                net = base.cells[name]["pins"]["L_LO"]
                self.tie_loads[net] = len(base.loads.get(net, []))
                self.tie_place[net] = (x, y)
                continue
            pool = pool_of_spare(name)
            self.free[(pool, kind)].append(name)
            self.place[name] = (x, y)
            self.pool[name] = pool
            self.type[name] = kind
        self.used = {}

    def take(self, kind, pools, near):
        best = None
        for pool in pools:
            for name in self.free.get((pool, kind), []):
                gap = distance(self.place[name], near)
                if best is None or (gap, name) < best:
                    best = (gap, name)
        if best is None:
            return None
        name = best[1]
        self.free[(self.pool[name], kind)].remove(name)
        return name

    def pools(self):
        return sorted({pool for pool, _ in self.free})

    def free_table(self):
        table = collections.Counter()
        for (pool, kind), names in self.free.items():
            table[(pool, kind)] += len(names)
        return table


# ----------------------------------------------------------------------------
# Pool table
# ----------------------------------------------------------------------------

def read_pools(path):
    """Pools of flow/spare_pools.txt: name, clock, region, place, anchor
    and cells."""
    pools = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        name, clock, region, place, anchor = words[:5]
        cells = {}
        for item in words[5:]:
            kind, count = item.split(":")
            cells[kind] = count
        pools.append({"name": name, "clock": clock, "region": region, "place": place, "anchor": anchor,
                      "cells": cells})
    return pools


def anchor_place(anchor, places):
    """The mean place of the cells that a pattern names, or a point between
    two such means: PATTERN or PATTERN>PATTERN@FRACTION."""
    def mean(pattern):
        rx = re.compile(pattern)
        points = [xy for name, xy in places.items() if rx.search(name)]
        if not points:
            sys.exit(f"spare map: anchor {pattern} names no cell")
        return centroid(points)
    if ">" in anchor:
        first, rest = anchor.split(">")
        second, fraction = rest.split("@")
        a, b = mean(first), mean(second)
        t = float(fraction)
        return (a[0] + t * (b[0] - a[0]), a[1] + t * (b[1] - a[1]))
    return mean(anchor)


# ----------------------------------------------------------------------------
# Pool derivation
# ----------------------------------------------------------------------------

def derive(args):
    """Spare types that a patch needs in each pool, on a layout without
    spares: each cell goes to the nearest pool of its group."""
    base = Netlist(args.netlist)
    cells, ports = read_def(args.def_file)
    places = {name: (x, y) for name, (master, x, y) in cells.items()}
    pools = {pool["name"]: anchor_place(pool["anchor"], places) for pool in read_pools(args.pools)
             if pool["place"] != "grid"}
    mapped = Mapped(args.patch, base)
    groups, select = classify(mapped)

    def base_place(source):
        if source[0] == "base":
            driver = base.driver.get(source[1])
            if driver and driver[0] in places:
                return places[driver[0]]
            return ports.get(source[1], (0.0, 0.0))
        name = source[1]
        if isinstance(name, tuple):
            driver = base.driver.get(name[1])
            return places[driver[0]] if driver else ports[name[1]]
        return places[name]

    fixed = {register: pools[GROUP_POOLS[groups[register]][0]] for register in mapped.flops}
    place, _ = ideal_places(mapped, base_place, fixed)
    counts = collections.defaultdict(collections.Counter)
    for register in mapped.flops:
        counts[GROUP_POOLS[groups[register]][0]][SPARE_FLOP] += 1
    for cell_id, cell in mapped.cells.items():
        candidates = GROUP_POOLS[groups[cell_id]]
        pool = min(candidates, key=lambda name: (distance(pools[name], place[cell_id]), name))
        counts[pool][cell["type"]] += 1
    total = collections.Counter()
    for pool in sorted(counts):
        print(f"{pool:16s} " + " ".join(f"{kind}:{count}" for kind, count in sorted(counts[pool].items())))
        total.update(counts[pool])
    print(f"{'total':16s} " + " ".join(f"{kind}:{count}" for kind, count in sorted(total.items())))
    print(f"select cells {len(select)}, patch cells {len(mapped.patch_cells)}, "
          f"mapped cells {len(mapped.cells)}, new flops {len(mapped.flops)}")


# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------

# Output pins of the types whose output is not Y
OUTPUT_OF = {"buf_4": "X", SPARE_FLOP: "Q", "and2_1": "X", "and3_1": "X", "and4_1": "X", "or2_1": "X",
             "or3_1": "X", "or4_1": "X", "a21o_1": "X", "o21a_1": "X", "a22o_1": "X"}


class Assignment:
    """Spares taken for the patch and every connection that changes."""

    def __init__(self, base, cells, ports, spares, reach):
        self.base = base
        self.cells = cells
        self.ports = ports
        self.spares = spares
        self.reach = reach
        self.uses = []            # (spare, role, type, pool, patch cell)
        self.disconnects = []     # (instance, pin)
        self.connects = []        # (instance, pin, net)
        self.new_nets = 0
        self.fallbacks = []
        self.removed_loads = collections.Counter()
        self.added_loads = collections.Counter()
        self.dead = []
        self.repeaters = []

    def place(self, name):
        if name in self.spares.place:
            return self.spares.place[name]
        master, x, y = self.cells[name]
        return (x, y)

    def driver_place(self, net):
        driver = self.base.driver.get(net)
        if driver:
            return self.place(driver[0])
        return self.ports[net]

    def net_name(self):
        self.new_nets += 1
        return f"spare_eco_net_{self.new_nets}"

    def take(self, kind, pools, near, role, origin):
        name = self.spares.take(kind, pools, near)
        if name is None:
            name = self.spares.take(kind, [GENERAL_POOL], near)
            if name is None:
                sys.exit(f"spare map: no free {kind} for {origin} in {', '.join(pools)} or the general pool")
            self.fallbacks.append((origin, kind, name))
        self.uses.append((name, role, kind, self.spares.pool[name], origin))
        return name

    def loads_now(self, net):
        """Loads of a base net after the change so far, antenna diodes and
        ports aside."""
        loads = [load for load in self.base.loads.get(net, [])
                 if not self.base.cells[load[0]]["master"].startswith("sg13g2_antenna")]
        count = len(loads) + (1 if net in self.base.outputs else 0)
        return count - self.removed_loads[net] + self.added_loads[net]

    def free_pin(self, instance, pin, net):
        self.disconnects.append((instance, pin))
        self.removed_loads[net] += 1

    def join(self, instance, pin, net):
        self.connects.append((instance, pin, net))
        self.added_loads[net] += 1


def buffer_tree(base, net):
    """A net and the nets that buffers repeat it on, with their depth."""
    tree = [(net, 0)]
    index = 0
    while index < len(tree):
        current, depth = tree[index]
        for cell, pin in base.loads.get(current, []):
            master = base.cells[cell]["master"]
            if master.startswith("sg13g2_buf_") and pin == "A" and "X" in base.cells[cell]["pins"]:
                tree.append((base.cells[cell]["pins"]["X"], depth + 1))
        index += 1
    return tree


def groups_even(loads, count):
    """Loads split by position into count groups of about equal size."""
    xs = [load[2][0] for load in loads]
    ys = [load[2][1] for load in loads]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(loads, key=lambda load: (load[2][axis], load[0], load[1]))
    size = -(-len(ordered) // count)
    return [ordered[start:start + size] for start in range(0, len(ordered), size)]


def groups_of(loads, limit):
    """Loads split by position into groups of at most limit."""
    if len(loads) <= limit:
        return [loads]
    xs = [load[2][0] for load in loads]
    ys = [load[2][1] for load in loads]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(loads, key=lambda load: (load[2][axis], load[0], load[1]))
    half = len(ordered) // 2
    return groups_of(ordered[:half], limit) + groups_of(ordered[half:], limit)


def assign(args):
    base = Netlist(args.netlist)
    cells, ports = read_def(args.def_file)
    spares = Spares(base, cells)
    mapped = Mapped(args.patch, base)
    groups, select = classify(mapped)
    job = Assignment(base, cells, ports, spares, args.reach)

    def base_place(source):
        if source[0] == "base":
            return job.driver_place(source[1])
        name = source[1]
        if isinstance(name, tuple):
            return job.driver_place(name[1])
        return job.place(name)

    # New registers on spare flops of their pool; the flop that drives a
    # port takes the spare nearest the port's buffer
    flop_of = {}
    for register in sorted(mapped.flops):
        pools = GROUP_POOLS[groups[register]]
        near = None
        for kind, name, pin, source in mapped.edits:
            if kind == "port" and source == ("flop", register):
                near = job.driver_place(name)
        if near is None:
            points = [spares.place[name] for (pool, kind), names in spares.free.items()
                      if pool in pools and kind == SPARE_FLOP for name in names]
            near = centroid(points)
        flop_of[register] = job.take(SPARE_FLOP, pools, near, "register", register)
    fixed = {register: spares.place[name] for register, name in flop_of.items()}

    # Cells at the spare nearest their ideal place, the best connected first
    place, _ = ideal_places(mapped, base_place, fixed)
    order = sorted(mapped.cells, key=lambda cell_id: (
        -sum(1 for source in mapped.cells[cell_id]["pins"].values() if source[0] != "cell"), cell_id))
    spare_of = {}
    for cell_id in order:
        cell = mapped.cells[cell_id]
        near = place[cell_id] or centroid(fixed.values())
        spare_of[cell_id] = job.take(cell["type"], GROUP_POOLS[groups[cell_id]], near, "logic",
                                     mapped.cells[cell_id]["origin"])

    # Swaps among spares of a type, while they shorten the patch's wires
    refine(mapped, spare_of, spares, groups, base_place, fixed)
    job.uses = [use for use in job.uses if use[1] != "logic"]
    for cell_id, spare in sorted(spare_of.items()):
        job.uses.append((spare, "logic", spares.type[spare], spares.pool[spare], mapped.cells[cell_id]["origin"]))

    # Each used spare leaves its tie
    for cell_id, spare in spare_of.items():
        for pin in mapped.cells[cell_id]["pins"]:
            job.free_pin(spare, pin, base.cells[spare]["pins"][pin])
    for register, spare in flop_of.items():
        job.free_pin(spare, "D", base.cells[spare]["pins"]["D"])

    # Loads of every source: spare pins, the changed register pins and the
    # port buffers
    loads = collections.defaultdict(list)
    for cell_id, spare in spare_of.items():
        for pin, source in sorted(mapped.cells[cell_id]["pins"].items()):
            loads[source].append((spare, pin, spares.place[spare]))
    for register, spare in flop_of.items():
        loads[mapped.flops[register]["data"]].append((spare, "D", spares.place[spare]))
    for kind, name, pin, source in mapped.edits:
        if kind == "pin":
            net = base.cells[name]["pins"][pin]
            job.free_pin(name, pin, net)
            loads[source].append((name, pin, job.place(name)))
        else:
            buffer = base.driver[name][0]
            net = base.cells[buffer]["pins"]["A"]
            job.free_pin(buffer, "A", net)
            loads[source].append((buffer, "A", job.place(buffer)))

    # Gates that drive nothing any more, and the cones behind them. The
    # buffer trees of nets that the patch reads stay, since their places
    # take the new loads.
    read_nets = set()
    for source in loads:
        if source[0] == "base":
            read_nets.update(net for net, _ in buffer_tree(base, source[1]))
    dead = set()
    pending = sorted(net for net in job.removed_loads if net in base.driver)
    while pending:
        net = pending.pop()
        if net in read_nets or job.loads_now(net) > 0 or net in base.outputs:
            continue
        name = base.driver[net][0]
        cell = base.cells[name]
        if (name in dead or name.startswith("spare_") or base.is_state(name)
                or cell["master"] in ("sg13g2_tielo", "sg13g2_tiehi")):
            continue
        outputs = [pin_net for pin, pin_net in cell["pins"].items() if pin in OUTPUT_PINS]
        if any(job.loads_now(pin_net) > 0 or pin_net in base.outputs for pin_net in outputs):
            continue
        dead.add(name)
        for pin, pin_net in sorted(cell["pins"].items()):
            if pin in OUTPUT_PINS:
                continue
            job.free_pin(name, pin, pin_net)
            if pin_net in base.driver:
                pending.append(pin_net)
    job.dead = sorted(dead)

    # Nets of the new cells and flops
    net_of = {}
    for cell_id, spare in sorted(spare_of.items()):
        net_of[("cell", cell_id)] = (spare, OUTPUT_OF.get(spares.type[spare], "Y"), None)
    for register, spare in sorted(flop_of.items()):
        net_of[("flop", register)] = (spare, "Q", base.cells[spare]["pins"]["Q"])

    def drive(driver, pin, existing, load_list, pools):
        """Connects loads to a driver pin, through repeaters where they lie
        beyond reach and through buffers past the fanout limit."""
        here = job.place(driver)
        far = [load for load in load_list if distance(here, load[2]) > job.reach]
        near = [load for load in load_list if distance(here, load[2]) <= job.reach]
        if far:
            target = centroid(load[2] for load in far)
            chain = repeater_chain(here, target)
        if far and not chain:
            near, far = near + far, []
        if far:
            source_net = existing or new_net(driver, pin)
            existing = source_net
            previous_net = source_net

            # A weak driver first meets a buffer beside it, so that no x1
            # gate or flop drives the way to the first station
            first = centroid(spares.place[name] for (pool, kind), names in spares.free.items()
                             if pool == chain[0] and kind == SPARE_BUFFER for name in names)
            if weak(driver) and distance(here, first) > LOCAL_REACH:
                buffer = job.take(SPARE_BUFFER, pools, here, "buffer", f"{driver}/{pin}")
                job.free_pin(buffer, "A", base.cells[buffer]["pins"]["A"])
                job.join(buffer, "A", previous_net)
                previous_net = job.net_name()
                job.join(buffer, "X", previous_net)
                job.added_loads[previous_net] -= 1
                here = job.place(buffer)
            for station in chain:
                repeater = job.take(SPARE_BUFFER, [station], here, "repeater", f"{driver}/{pin}")
                job.free_pin(repeater, "A", base.cells[repeater]["pins"]["A"])
                job.join(repeater, "A", previous_net)
                previous_net = job.net_name()
                job.join(repeater, "X", previous_net)
                job.added_loads[previous_net] -= 1
                job.repeaters.append(repeater)
                here = job.place(repeater)
            fan(job.uses[-1][0], "X", previous_net, far, pools, 0)
        if near:
            net = existing or new_net(driver, pin)
            fan(driver, pin, net, near, pools, job.loads_now(net))

    new_net_of = {}

    def new_net(driver, pin):
        if (driver, pin) not in new_net_of:
            net = job.net_name()
            job.join(driver, pin, net)
            job.added_loads[net] -= 1
            new_net_of[(driver, pin)] = net
        return new_net_of[(driver, pin)]

    def fan(driver, pin, net, load_list, pools, present):
        """Loads on a net within the fanout limit, the rest behind spare
        buffers near each group of them, in as many levels as needed."""
        room = FANOUT_LIMIT - present
        if len(load_list) <= room:
            for name, load_pin, _ in load_list:
                job.join(name, load_pin, net)
            return
        if room < 1:
            sys.exit(f"spare map: {net} has no room for a buffer")
        count = min(room, -(-len(load_list) // FANOUT_LIMIT))
        for group in groups_even(load_list, count):
            buffer = job.take(SPARE_BUFFER, pools, centroid(load[2] for load in group), "buffer",
                              f"{driver}/{pin}")
            job.free_pin(buffer, "A", base.cells[buffer]["pins"]["A"])
            job.join(buffer, "A", net)
            branch = job.net_name()
            job.join(buffer, "X", branch)
            job.added_loads[branch] -= 1
            fan(buffer, "X", branch, group, pools, 0)

    def weak(driver):
        master = spares.type.get(driver) or base.cells[driver]["master"].replace("sg13g2_", "")
        return not re.match(r"^buf_(4|8|16)$", master)

    def repeater_chain(start, end):
        """Stations between two points, in order from the start."""
        length = distance(start, end)
        chain = []
        for station in station_pools(spares):
            free = [name for (pool, kind), names in spares.free.items()
                    if pool == station and kind == SPARE_BUFFER for name in names]
            if not free:
                continue
            point = centroid(spares.place[name] for name in free)
            if distance(start, point) + distance(point, end) <= 1.3 * length:
                chain.append((distance(start, point), station))
        return [station for _, station in sorted(chain)]

    for source in sorted(loads, key=str):
        load_list = loads[source]
        if source[0] == "base":
            drive_base(job, base, source[1], load_list, drive)
        else:
            driver, pin, existing = net_of[source]
            group = groups[source[1]] if source[1] in groups else "ingress"
            drive(driver, pin, existing, load_list, GROUP_POOLS[group])

    # Inputs of the dead gates on shared ties with room, the nearest first
    ties = sorted(spares.tie_place)
    for index, (instance, pin) in enumerate(list(job.disconnects)):
        if instance not in dead:
            continue
        here = job.place(instance)
        best = None
        for net in ties:
            if job.loads_now(net) >= FANOUT_LIMIT:
                continue
            gap = distance(here, spares.tie_place[net])
            if best is None or (gap, net) < best:
                best = (gap, net)
        if best is None:
            sys.exit(f"spare map: no tie with room for {instance}/{pin}")
        job.join(instance, pin, best[1])
    return job, mapped, spare_of, flop_of, select


def refine(mapped, spare_of, spares, groups, base_place, fixed, rounds=6):
    """Moves each cell to the free or taken spare of its type and pools
    that most shortens the half-perimeter of its nets, swapping with the
    taker, for a few rounds."""
    nets = collections.defaultdict(list)     # source -> [("cell", id) | point]
    for cell_id, cell in mapped.cells.items():
        for source in cell["pins"].values():
            nets[source].append(("cell", cell_id))
    for register, flop in mapped.flops.items():
        nets[flop["data"]].append(fixed[register])
    for kind, name, pin, source in mapped.edits:
        nets[source].append(base_place(("pin", name if kind == "pin" else ("port", name))))
    cell_nets = collections.defaultdict(list)
    for source, members in nets.items():
        if source[0] == "cell":
            cell_nets[source[1]].append(source)
        for member in members:
            if isinstance(member, tuple) and member and member[0] == "cell":
                cell_nets[member[1]].append(source)

    def where(member):
        if isinstance(member, tuple) and member and member[0] == "cell":
            return spares.place[spare_of[member[1]]]
        return member

    def span(source):
        points = [where(member) for member in nets[source]]
        if source[0] == "cell":
            points.append(spares.place[spare_of[source[1]]])
        elif source[0] == "flop":
            points.append(fixed[source[1]])
        else:
            points.append(base_place(source))
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def cost(cell_ids):
        sources = set()
        for cell_id in cell_ids:
            sources.update(cell_nets[cell_id])
        # In a fixed order, so that sums and the ties between swaps repeat
        return sum(span(source) for source in sorted(sources, key=str))

    owner = {spare: cell_id for cell_id, spare in spare_of.items()}
    for _ in range(rounds):
        moved = 0
        for cell_id in sorted(spare_of):
            kind = mapped.cells[cell_id]["type"]
            pools = GROUP_POOLS[groups[cell_id]]
            current = spare_of[cell_id]
            candidates = [name for pool in pools for name in spares.free.get((pool, kind), [])]
            candidates += [name for name in owner if name != current and spares.type[name] == kind
                           and spares.pool[name] in pools
                           and spares.pool[current] in GROUP_POOLS[groups[owner[name]]]]
            here = spares.place[current]
            candidates = [name for name in candidates if distance(spares.place[name], here) < 300]
            best = (cost([cell_id]), None)
            for name in candidates:
                other = owner.get(name)
                involved = [cell_id] + ([other] if other else [])
                before = cost(involved)
                spare_of[cell_id] = name
                if other:
                    spare_of[other] = current
                after = cost(involved)
                spare_of[cell_id] = current
                if other:
                    spare_of[other] = name
                gain = before - after
                if gain > 1.0 and (best[1] is None or gain > best[0]):
                    best = (gain, name)
            if best[1] is None:
                continue
            name = best[1]
            other = owner.get(name)
            spare_of[cell_id] = name
            owner[name] = cell_id
            if other:
                spare_of[other] = current
                owner[current] = other
            else:
                del owner[current]
                pool = spares.pool[name]
                spares.free[(pool, kind)].remove(name)
                spares.free[(spares.pool[current], kind)].append(current)
            moved += 1
        if moved == 0:
            break


def drive_base(job, base, net, load_list, drive):
    """New loads of a base net go on the net or the buffer copies of it
    that have room, the nearest first, where all of them fit so. Otherwise
    the copy with the most room drives them, through buffers and repeaters
    as needed."""
    tree = buffer_tree(base, net)
    joins = []
    taken = collections.Counter()
    for load in sorted(load_list, key=lambda load: (load[0], load[1])):
        best = None
        for copy, depth in tree:
            if job.loads_now(copy) + taken[copy] >= FANOUT_LIMIT:
                continue
            gap = distance(job.driver_place(copy), load[2])
            if gap > job.reach:
                continue
            if best is None or (gap, depth, copy) < best:
                best = (gap, depth, copy)
        if best is None:
            break
        joins.append((load, best[2]))
        taken[best[2]] += 1
    if len(joins) == len(load_list):
        for load, copy in joins:
            job.join(load[0], load[1], copy)
        return
    target = centroid(load[2] for load in load_list)
    copies = [(-(FANOUT_LIMIT - job.loads_now(copy)), distance(job.driver_place(copy), target), copy)
              for copy, _ in tree if job.loads_now(copy) < FANOUT_LIMIT]
    pools = sorted({job.spares.pool[load[0]] for load in load_list if load[0] in job.spares.pool}
                   - {GENERAL_POOL} - set(station_pools(job.spares)))
    pools = pools or sorted(set(pool for group in GROUP_POOLS.values() for pool in group))
    if not copies:
        # Every copy is full: a spare twin of the root's inverter or buffer,
        # fed from the root's own input, drives the new loads
        root, _ = base.driver.get(net, (None, None))
        master = base.cells[root]["master"] if root else ""
        kind = "inv_1" if master.startswith("sg13g2_inv_") else SPARE_BUFFER if master.startswith("sg13g2_buf_") else None
        if kind is None:
            sys.exit(f"spare map: no copy of {net} has room for a buffer, and its driver is {master or 'a port'}")
        twin = job.take(kind, pools, target, "twin", root)
        job.free_pin(twin, "A", base.cells[twin]["pins"]["A"])
        drive_base(job, base, base.cells[root]["pins"]["A"], [(twin, "A", job.place(twin))], drive)
        twin_net = job.net_name()
        job.join(twin, OUTPUT_OF.get(kind, "Y"), twin_net)
        job.added_loads[twin_net] -= 1
        drive(twin, OUTPUT_OF.get(kind, "Y"), twin_net, load_list, pools)
        return
    copy = min(copies)[2]
    driver, pin = base.driver[copy]
    drive(driver, pin, copy, load_list, pools)


def write_assignment(args, job, mapped, spare_of, flop_of, select):
    with open(args.out, "w") as handle:
        handle.write("# Spare assignment of the metal-only change, written by scripts/spare_map.py\n")
        handle.write(f"# spares used {len(job.uses)}, connections {len(job.connects)}, "
                     f"freed pins {len(job.disconnects)}, dead gates {len(job.dead)}, "
                     f"new nets {job.new_nets}\n")
        for name, role, kind, pool, origin in job.uses:
            handle.write(f"use {name} {role} {kind} {pool} {origin}\n")
        for name in job.dead:
            handle.write(f"dead {name}\n")
        for instance, pin in job.disconnects:
            handle.write(f"free {instance} {pin}\n")
        for instance, pin, net in job.connects:
            handle.write(f"join {instance} {pin} {net}\n")
    by_type = collections.Counter(kind for _, _, kind, _, _ in job.uses)
    by_role = collections.Counter(role for _, role, _, _, _ in job.uses)
    print(f"spare map: {len(job.uses)} spares used ({', '.join(f'{k} {v}' for k, v in sorted(by_role.items()))}), "
          f"{len(job.dead)} dead gates tied, {job.new_nets} new nets, {len(select)} select cells")
    print("spare map: by type " + " ".join(f"{kind}:{count}" for kind, count in sorted(by_type.items())))
    for origin, kind, name in job.fallbacks:
        print(f"spare map: {origin} took {kind} {name} from the general pool")
    free = job.spares.free_table()
    with open(args.free, "w") as handle:
        handle.write("# Spares still free after the change, by pool and type, written by scripts/spare_map.py\n")
        handle.write(f"{'pool':16s} {'type':10s} {'free':>5s}\n")
        for (pool, kind), count in sorted(free.items()):
            handle.write(f"{pool:16s} {kind:10s} {count:5d}\n")
        handle.write(f"{'total':16s} {'':10s} {sum(free.values()):5d}\n")

        # The general pool by site, at the mean place of the site's spares
        sites = collections.defaultdict(list)
        for (pool, kind), names in job.spares.free.items():
            if pool != GENERAL_POOL:
                continue
            for name in names:
                x, y = job.spares.place[name]
                key = (int(x // GENERAL_PITCH), int(y // GENERAL_PITCH))
                sites[key].append((name, kind))
        handle.write("\nGeneral pool by site\n")
        handle.write(f"{'x um':>7s} {'y um':>7s}  free spares\n")
        for key in sorted(sites, key=lambda item: (item[1], item[0])):
            names = sites[key]
            x, y = centroid(job.spares.place[name] for name, _ in names)
            kinds = collections.Counter(kind for _, kind in names)
            handle.write(f"{x:7.0f} {y:7.0f}  " + " ".join(f"{kind}:{count}" for kind, count in sorted(kinds.items()))
                         + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("derive", help="spare types that a patch needs, by pool")
    command.add_argument("--patch", required=True)
    command.add_argument("--netlist", required=True, help="netlist of the layout")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--pools", required=True)
    command.add_argument("--direct", action="append", default=[],
                         help="a further spare type that patch cells of its function map onto as they are")
    command = commands.add_parser("assign", help="spares taken for a patch on the base layout")
    command.add_argument("--patch", required=True)
    command.add_argument("--netlist", required=True, help="netlist of the base layout")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--reach", type=float, default=400.0,
                         help="longest wire, in um, that a spare drives without a repeater")
    command.add_argument("--out", required=True)
    command.add_argument("--free", required=True)
    command.add_argument("--direct", action="append", default=[],
                         help="a further spare type that patch cells of its function map onto as they are")
    args = parser.parse_args()
    # A grade whose pools hold a type that is otherwise decomposed, such as
    # nor2b_1, maps those cells onto it in one spare
    SPARE_LOGIC.extend(args.direct)
    if args.command == "derive":
        derive(args)
    else:
        write_assignment(args, *assign(args))


if __name__ == "__main__":
    main()
