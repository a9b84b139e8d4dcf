#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py - placed layout against the floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys

NOTCH_LAYERS_BANNED = ("TopMetal2",)
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
# Repair may put buffers, delay cells or inverter pairs on a scan connection
PASS_THROUGH = {"sg13g2_buf_": "X", "sg13g2_dlygate": "X", "sg13g2_inv_": "Y"}
SOUTH_PATTERNS = ("reg_", "clk_", "rst_", "scan_", "test_mode")
# Outline shapes and the settings that each needs beyond the common ones
SHAPES = {"L": (), "rect": ("OUTLINE_HEIGHT_MAX",)}


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(paths):
    """Exported make variables of the flow's settings, with references expanded.
    A later file overrides an earlier one, as the grade's settings do."""
    text = "\n".join(open(path).read() for path in paths).replace("\\\n", " ")
    values = {}
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)

    def expand(value):
        def lookup(found):
            name = found.group(1)
            return expand(values.get(name, os.environ.get(name, "")))
        return re.sub(r"\$\((\w+)\)", lookup, value)

    return {name: expand(value) for name, value in values.items()}


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    """Size and class of each macro and site in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        kind = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE"):
                name = words[1]
                kind = None
            elif name and words[0] == "CLASS" and kind is None:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]), kind)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def sections(lines, title):
    """Statements of one DEF section, each joined onto one line."""
    inside = False
    statement = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(title + " "):
            inside = True
            continue
        if inside and stripped.startswith("END " + title):
            return
        if not inside:
            continue
        statement.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path, sizes_of_site):
    lines = open(path).read().splitlines()
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special": [], "wires": []}
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            layout["dbu"] = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = [tuple(map(float, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            # A rectangle may be given by two corners alone
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            layout["die"] = points
        elif line.startswith("ROW "):
            words = line.split()
            site_width, site_height = sizes_of_site
            count_x = int(words[7]) if "DO" in words else 1
            count_y = int(words[9]) if "DO" in words else 1
            layout["rows"].append((words[1], float(words[3]), float(words[4]),
                                   count_x * site_width, count_y * site_height))
    dbu = layout["dbu"]
    layout["die"] = [(x / dbu, y / dbu) for x, y in layout["die"]]
    layout["rows"] = [(name, x / dbu, y / dbu, width, height) for name, x, y, width, height in layout["rows"]]

    for statement in sections(lines, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if match:
            name, master, status, x, y, orient = match.groups()
            layout["components"][name] = (master, float(x) / dbu, float(y) / dbu, orient)

    for statement in sections(lines, "PINS"):
        name = re.match(r"- (\S+)", statement).group(1)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        if place and layers:
            x = float(place.group(1)) / dbu
            y = float(place.group(2)) / dbu
            shapes = [(layer, x + float(a) / dbu, y + float(b) / dbu, x + float(c) / dbu, y + float(d) / dbu)
                      for layer, a, b, c, d in layers]
            layout["pins"][name] = (x, y, shapes, use.group(1) if use else "SIGNAL")

    for statement in sections(lines, "NETS"):
        name = re.match(r"- (\S+)", statement).group(1)
        body = statement.split(" + ")[0]
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", body)
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            layout["wires"].append((name, layer))

    for statement in sections(lines, "SPECIALNETS"):
        for part in re.split(r"\+ ROUTED|NEW", statement)[1:]:
            words = part.split()
            layer = words[0]
            points = [(float(x) / dbu, float(y) / dbu)
                      for x, y in re.findall(r"\( (-?\d+) (-?\d+)", part)]
            layout["special"].append((layer, points))
    return layout


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


def box_of(component, sizes):
    master, x, y, orient = component
    width, height, _ = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]),
            min(first[3], second[3]) - max(first[1], second[1]))


def clip_area(box, limit):
    width, height = overlap(box, limit)
    return max(width, 0.0) * max(height, 0.0)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Checker:
    def __init__(self, layout, sizes, settings):
        self.layout = layout
        self.sizes = sizes
        self.settings = settings
        self.failures = []
        self.shape = settings["OUTLINE_SHAPE"]
        xs = [x for x, _ in layout["die"]]
        self.side = max(xs)
        self.half = self.side / 2.0
        self.width = self.side
        self.height = max(y for _, y in layout["die"])
        self.row_height = sizes[settings["PLACE_SITE"]][1]
        self.halo = float(settings["MACRO_HALO"])
        self.macros = {name: c for name, c in layout["components"].items()
                       if sizes.get(c[0], (0, 0, ""))[2] == "BLOCK"}

    def result(self, name, good, text):
        print(f"{'pass' if good else 'FAIL'}  {name:<14} {text}")
        if not good:
            self.failures.append(name)

    def in_notch(self, x, y):
        return x > self.half + 1e-3 and y > self.half + 1e-3

    def outline(self):
        expected = {(0.0, 0.0), (self.side, 0.0), (self.side, self.half), (self.half, self.half),
                    (self.half, self.side), (0.0, self.side)}
        found = {(round(x, 3), round(y, 3)) for x, y in self.layout["die"]}
        self.result("outline", found == expected,
                    f"L of side {self.side:.2f} um with the northeast quadrant removed")

    def outline_rect(self):
        expected = {(0.0, 0.0), (self.width, 0.0), (self.width, self.height), (0.0, self.height)}
        found = {(round(x, 3), round(y, 3)) for x, y in self.layout["die"]}
        height_max = float(self.settings["OUTLINE_HEIGHT_MAX"])
        span = self.height - 2 * float(self.settings["CORE_MARGIN_Y"])
        rows = span / self.row_height
        faults = []
        if found != expected:
            faults.append(f"{len(found)} corners, not a rectangle from the origin")
        if self.height > height_max + 1e-3:
            faults.append(f"height over {height_max:.2f} um")
        if abs(rows - round(rows)) > 1e-3:
            faults.append(f"rows span {span:.2f} um, {rows:.2f} rows")
        self.result("outline", not faults,
                    f"rectangle of {self.width:.2f} by {self.height:.2f} um, "
                    f"{self.width * self.height / 1e6:.3f} mm2"
                    + ("; " + "; ".join(faults) if faults else f", {round(rows)} rows"))

    def utilization(self):
        margin_x = float(self.settings["CORE_MARGIN_X"])
        margin_y = float(self.settings["CORE_MARGIN_Y"])
        if self.shape == "L":
            core = (self.side - 2 * margin_x) * (self.side - 2 * margin_y) - self.half * self.half
            core_box = (margin_x, margin_y, self.side - margin_x, self.side - margin_y)
        else:
            core = (self.width - 2 * margin_x) * (self.height - 2 * margin_y)
            core_box = (margin_x, margin_y, self.width - margin_x, self.height - margin_y)
        blocked = 0.0
        for component in self.macros.values():
            x0, y0, x1, y1 = box_of(component, self.sizes)
            blocked += clip_area((x0 - self.halo, y0 - self.halo, x1 + self.halo, y1 + self.halo), core_box)
        cells = 0.0
        spares = 0.0
        for name, component in self.layout["components"].items():
            width, height, kind = self.sizes[component[0]]
            if kind and kind.startswith("CORE") and "SPACER" not in kind:
                cells += width * height
                if name.startswith("spare_"):
                    spares += width * height
        free = core - blocked
        placed = cells / free
        # Spare cells and their ties are placed at their final size and kept
        # from repair, so only the logic grows
        routed = ((cells - spares) * float(self.settings["GROWTH_AFTER_PLACE"]) + spares) / free
        target = float(self.settings["TARGET_UTIL"])
        tolerance = float(self.settings["UTIL_TOLERANCE"])
        self.result("utilization", abs(routed - target) <= tolerance,
                    f"{100 * placed:.1f}% of {free / 1e6:.3f} mm2 free area placed, "
                    f"{100 * routed:.1f}% with the tree and repair to come, "
                    f"{spares / 1e3:.1f} thousand um2 of spares "
                    f"(target {100 * target:.0f} +- {100 * tolerance:.1f}%)")

    def keepouts(self):
        boxes = {name: box_of(c, self.sizes) for name, c in self.macros.items()}
        near = []
        for name, component in self.layout["components"].items():
            if name in boxes:
                continue
            cell = box_of(component, self.sizes)
            for macro, box in boxes.items():
                width, height = overlap(cell, (box[0] - self.halo, box[1] - self.halo,
                                               box[2] + self.halo, box[3] + self.halo))
                if width > 1e-3 and height > 1e-3:
                    near.append(name)
                    break
        crowded = []
        names = sorted(boxes)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                width, height = overlap(boxes[first], boxes[second])
                if width > -2 * self.halo + 1e-3 and height > -2 * self.halo + 1e-3:
                    crowded.append((first, second))
        self.result("keepouts", not near and not crowded,
                    f"{len(near)} cells inside a {self.halo:g} um halo, {len(crowded)} bank pairs too close"
                    + (f", such as {near[0]}" if near else ""))

    def notch(self):
        notch = (self.half, self.half, self.side, self.side)

        def inside(box):
            width, height = overlap(box, notch)
            return width > 1e-3 and height > 1e-3

        found = []
        for name, component in self.layout["components"].items():
            if inside(box_of(component, self.sizes)):
                found.append(f"cell {name}")
        for name, x, y, width, height in self.layout["rows"]:
            if inside((x, y, x + width, y + height)):
                found.append(f"row {name}")
        for name, (_, _, shapes, _) in self.layout["pins"].items():
            for layer, x0, y0, x1, y1 in shapes:
                if inside((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))):
                    found.append(f"pin {name}")
        for layer, points in self.layout["special"]:
            if any(self.in_notch(x, y) for x, y in points):
                found.append(f"grid shape on {layer}")
        self.result("notch", not found,
                    f"{len(found)} objects in the notch" + (f", such as {found[0]}" if found else ""))

    def die(self):
        def outside(box):
            return box[0] < -1e-3 or box[1] < -1e-3 or \
                   box[2] > self.width + 1e-3 or box[3] > self.height + 1e-3

        found = []
        for name, component in self.layout["components"].items():
            if outside(box_of(component, self.sizes)):
                found.append(f"cell {name}")
        for name, x, y, width, height in self.layout["rows"]:
            if outside((x, y, x + width, y + height)):
                found.append(f"row {name}")
        for name, (_, _, shapes, _) in self.layout["pins"].items():
            for layer, x0, y0, x1, y1 in shapes:
                if outside((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))):
                    found.append(f"pin {name}")
        for layer, points in self.layout["special"]:
            if any(outside((x, y, x, y)) for x, y in points):
                found.append(f"grid shape on {layer}")
        self.result("die", not found,
                    f"{len(found)} objects outside the die" + (f", such as {found[0]}" if found else ""))

    def pin_sides(self):
        reach = float(self.settings["SNAP_PIN_REACH"])
        wrong = []
        clock_x = None
        for name, (x, y, shapes, use) in self.layout["pins"].items():
            if use in ("POWER", "GROUND"):
                continue
            base = name.split("[")[0]
            if base.startswith("snap_"):
                on_edge = (abs(y - self.half) < 2.0 and self.half <= x <= self.half + reach) or \
                          (abs(x - self.half) < 2.0 and self.half <= y <= self.half + reach)
                good = on_edge
            elif base.startswith("tgt_"):
                good = x < 2.0 and y < self.half
            elif base.startswith(SOUTH_PATTERNS):
                good = y < 2.0
            else:
                good = False
            if base == "clk_core":
                clock_x = x
            if not good:
                wrong.append(name)
        quarter = self.half / 2.0
        clock_good = clock_x is not None and abs(clock_x - quarter) <= 0.1 * self.half
        self.result("pins", not wrong and clock_good,
                    f"{len(wrong)} signal pins off their edge"
                    + (f", such as {wrong[0]}" if wrong else "")
                    + (f"; clk_core at x = {clock_x:.1f} um" if clock_x is not None else "; no clk_core pin"))

    def pin_sides_rect(self):
        wrong = []
        clock_x = None
        for name, (x, y, shapes, use) in self.layout["pins"].items():
            if use in ("POWER", "GROUND"):
                continue
            base = name.split("[")[0]
            if base.startswith("snap_"):
                good = abs(x - self.width) < 2.0
            elif base.startswith("tgt_"):
                good = x < 2.0
            elif base.startswith(SOUTH_PATTERNS):
                good = y < 2.0
            else:
                good = False
            if base == "clk_core":
                clock_x = x
            if not good:
                wrong.append(name)

        # Clock between the columns
        boxes = {index: box_of(component, self.sizes) for index, _, component in self.banks()}
        west = [boxes[index][2] for index in range(4) if index in boxes]
        east = [boxes[index][0] for index in range(4, 8) if index in boxes]
        if west and east:
            window = (max(west), min(east))
            clock_good = clock_x is not None and window[0] < clock_x < window[1]
            between = f" (columns' inner edges at {window[0]:.1f} and {window[1]:.1f} um)"
        else:
            clock_good = False
            between = " (no bank columns)"
        self.result("pins", not wrong and clock_good,
                    f"{len(wrong)} signal pins off their edge"
                    + (f", such as {wrong[0]}" if wrong else "")
                    + (f"; clk_core at x = {clock_x:.1f} um" if clock_x is not None else "; no clk_core pin")
                    + between)

    def banks(self):
        found = []
        for name, component in self.macros.items():
            match = re.search(r"bank\D*?(\d+)", name.replace("\\", ""))
            if match:
                found.append((int(match.group(1)), name, component))
        return sorted(found)

    def orientation(self):
        banks = self.banks()
        margin_x = float(self.settings["CORE_MARGIN_X"])
        core_top = self.height - float(self.settings["CORE_MARGIN_Y"])
        faults = []
        if len(banks) != 8:
            faults.append(f"{len(banks)} banks found, 8 expected")
        for index, name, component in banks:
            want = "N" if index % 2 == 0 else "FS"
            if component[3] != want:
                faults.append(f"bank {index} is {component[3]}, not {want}")
            x0, _, x1, y1 = box_of(component, self.sizes)
            if self.shape == "L":
                west = x0 < self.half / 2
                east = x1 > self.half * 1.5
            else:
                west = x0 < self.width / 2
                east = x0 >= self.width / 2
            if index < 4 and not west:
                faults.append(f"bank {index} is not in the west column")
            if index >= 4 and not east:
                faults.append(f"bank {index} is not in the east column")
            if self.shape == "L":
                continue

            # North edge and open channel ends
            if index in (0, 4) and not -1e-3 <= core_top - y1 <= self.row_height + 1e-3:
                faults.append(f"bank {index} has its top edge {core_top - y1:.2f} um from the core's top")
            if not x0 - self.halo > margin_x:
                faults.append(f"bank {index} stands against the west edge")
            if not x1 + self.halo < self.width - margin_x:
                faults.append(f"bank {index} stands against the east edge")
        by_index = {index: box_of(component, self.sizes) for index, _, component in banks}
        for upper in range(0, 8, 2):
            lower = upper + 1
            if upper in by_index and lower in by_index:
                top = by_index[upper]
                bottom = by_index[lower]
                if not (top[1] > bottom[3] and abs(top[0] - bottom[0]) < 1e-3):
                    faults.append(f"banks {upper} (R0) and {lower} (MX) do not face across a channel")
        placed = "R0 above MX in four facing pairs"
        if self.shape == "rect":
            placed += ", both columns against the north edge and clear of the sides"
        self.result("orientation", not faults, placed if not faults else "; ".join(faults))

    def chains(self):
        nets = self.layout["nets"]
        driven_by = {}
        for net, pins in nets.items():
            for owner, pin in pins:
                driven_by.setdefault((owner, pin), []).append(net)
        masters = {name: c[0] for name, c in self.layout["components"].items()}
        core_count = int(self.settings["SCAN_CHAINS_CORE"])
        total = core_count + int(self.settings["SCAN_CHAINS_REG"])
        lengths = []
        faults = []
        for index in range(total):
            start = f"scan_in[{index}]"
            end = f"scan_out[{index}]"
            current = driven_by.get(("PIN", start), [None])[0]
            length = 0
            last = None
            seen = set()
            while current is not None and current not in seen:
                seen.add(current)
                pending = [current]
                next_flop = None
                reached_end = False
                visited = set()
                while pending:
                    net = pending.pop()
                    if net in visited:
                        continue
                    visited.add(net)
                    for owner, pin in nets.get(net, []):
                        if owner == "PIN" and pin == end:
                            reached_end = True
                        elif pin == "SCD":
                            next_flop = owner
                        elif owner in masters and pin == "A":
                            for prefix, output in PASS_THROUGH.items():
                                if masters[owner].startswith(prefix):
                                    pending.extend(driven_by.get((owner, output), []))
                if next_flop is not None:
                    length += 1
                    last = next_flop
                    current = driven_by.get((next_flop, "Q"), [None])[0]
                elif reached_end:
                    break
                else:
                    current = None
            if current is None or length == 0:
                faults.append(f"chain {index} is broken after {length} flops")
            elif last and "meta_q" in last.replace("\\", ""):
                faults.append(f"chain {index} ends on the synchronizer stage {last}")
            lengths.append(length)
        core_lengths = lengths[:core_count]
        if core_lengths and max(core_lengths) - min(core_lengths) > 1:
            faults.append(f"clk_core chains unbalanced: {core_lengths}")
        self.result("chains", not faults,
                    f"lengths {lengths}" + ("" if not faults else "; " + "; ".join(faults)))

    def layers(self):
        faults = []
        first, last = self.settings["ROUTE_LAYERS"].split("-")
        if first not in SIGNAL_LAYERS or last not in SIGNAL_LAYERS:
            faults.append(f"signal layers {first}-{last} leave Metal1 to Metal5")
        for key in ("PIN_LAYER_HOR", "PIN_LAYER_VER"):
            if self.settings[key] not in SIGNAL_LAYERS:
                faults.append(f"{key} is {self.settings[key]}")
        for name, layer in self.layout["wires"]:
            if layer not in SIGNAL_LAYERS:
                faults.append(f"net {name} on {layer}")
                break
        for name, (_, _, shapes, use) in self.layout["pins"].items():
            for layer, *_ in shapes:
                if use in ("POWER", "GROUND"):
                    if layer in NOTCH_LAYERS_BANNED:
                        faults.append(f"supply pin {name} on {layer}")
                elif layer not in SIGNAL_LAYERS:
                    faults.append(f"pin {name} on {layer}")
        for layer, _ in self.layout["special"]:
            if layer in NOTCH_LAYERS_BANNED:
                faults.append(f"grid shape on {layer}")
                break
        self.result("layers", not faults,
                    "signals on Metal1 to Metal5, nothing on TopMetal2" if not faults else "; ".join(faults[:3]))


def run(def_path, settings):
    sizes = read_lef_sizes([settings["CELL_LEF"], settings["SRAM_LEF"]])
    site = sizes[settings["PLACE_SITE"]]
    layout = read_def(def_path, site[:2])
    checker = Checker(layout, sizes, settings)
    if settings["OUTLINE_SHAPE"] == "L":
        checks = (checker.outline, checker.utilization, checker.keepouts, checker.notch,
                  checker.pin_sides, checker.orientation, checker.chains, checker.layers)
    else:
        checks = (checker.outline_rect, checker.utilization, checker.keepouts, checker.die,
                  checker.pin_sides_rect, checker.orientation, checker.chains, checker.layers)
    for check in checks:
        check()
    return checker.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="placed DEF")
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings (make include); a grade's file follows the common one")
    parser.add_argument("--selftest", metavar="BROKEN_DEF", nargs="+",
                        help="deliberately broken DEFs, each of which must be refused")
    options = parser.parse_args()

    # Outline shape, which the checks follow
    settings = read_settings(options.settings)
    shape = settings.get("OUTLINE_SHAPE", "")
    if shape not in SHAPES:
        parser.error(f"OUTLINE_SHAPE must be {' or '.join(SHAPES)}, the settings give {shape or 'none'}")
    for name in SHAPES[shape]:
        if not settings.get(name):
            parser.error(f"{name} is not set, which the {shape} outline needs")

    # Each broken input lists, in its header, each check that must refuse it
    if options.selftest:
        status = 0
        for path in options.selftest:
            if len(options.selftest) > 1:
                print(f"selftest on {path}")
            expected = set()
            for line in open(path):
                match = re.match(r"#\s{3}(\w+)\s{2,}", line)
                if match:
                    expected.add(match.group(1))
            failures = set(run(path, settings))
            if expected and failures == expected:
                print(f"selftest: the broken input was refused by exactly the expected checks: "
                      f"{', '.join(sorted(failures))}")
            else:
                print(f"selftest: expected {sorted(expected)} to fail, got {sorted(failures)}")
                status = 1
        return status

    failures = run(options.def_path, settings)
    if failures:
        print(f"floorplan check: {len(failures)} failed: {', '.join(failures)}")
        return 1
    print("floorplan check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
