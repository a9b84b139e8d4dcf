#!/usr/bin/env python3
# ============================================================================
# check_targets.py - plan targets that sign-off does not judge
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

UTIL_TARGET_PCT      = 53.0
UTIL_TOLERANCE_PCT   = 0.7
CHANNEL_OVERFLOW_MAX = 0
IR_DROP_MAX_PCT      = 1.5
LEAD_MIN_NS          = 0.8
LEAD_MAX_NS          = 1.2
LEAD_CORNER          = "slow"
SRAM_SLEW_MAX_NS     = 0.2
SELFTEST_LEAF_SINKS  = 6
SPARES_USED_MAX      = 250
CORE_CLOCK           = "clk_core"
CORNERS              = ("slow", "typ", "fast")

HERE = os.path.dirname(os.path.abspath(__file__))


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_text(path, what):
    if not path:
        raise InputError(f"no {what} given")
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{what} {path} cannot be read: {error.strerror}")


def floorplan_output(def_path, settings_path):
    """Output of the floorplan check on the final layout."""
    command = [sys.executable, os.path.join(HERE, "check_floorplan.py"),
               "--def", def_path] + [item for path in settings_path for item in ("--settings", path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise InputError("the floorplan check timed out after 600 s")
    if result.returncode not in (0, 1):
        raise InputError(f"the floorplan check stopped with code {result.returncode}: "
                         f"{result.stderr.strip().splitlines()[-1:]}")
    return result.stdout


def utilization(text):
    """Placed share of the free area, from the floorplan check's output."""
    for line in text.splitlines():
        match = re.match(r"(pass|FAIL)\s+utilization\s+([\d.]+)% of ([\d.]+) mm2 free area placed", line)
        if match:
            return float(match.group(2)), float(match.group(3))
    raise InputError("the floorplan check printed no utilization line")


def within_window(figure, target, tolerance):
    """Compares in tenths of a point, as printed, so that a figure at the
    window's edge is not lost to binary rounding (53.7 - 53.0 > 0.7)."""
    return abs(round(figure * 10) - round(target * 10)) <= round(tolerance * 10)


def floorplan_failures(text):
    return [match.group(1) for match in re.finditer(r"^FAIL\s+(\w+)", text, re.MULTILINE)]


def channel_overflow(text, path):
    values = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(-?\d+(?:\.\d+)?)\s*", line)
        if not match:
            raise InputError(f"{path} line {number} is not a name and a number: {line.strip()!r}")
        values[match.group(1)] = float(match.group(2))
    if "channel_overflow" not in values:
        raise InputError(f"{path} has no channel_overflow line")
    return values["channel_overflow"]


def summary_count(text, path, name):
    """A whole number from a layout summary line such as 'spares_used  240'."""
    found = [line.split() for line in text.splitlines() if line.split()[:1] == [name]]
    if not found:
        raise InputError(f"{path} has no {name} line")
    if len(found) > 1:
        raise InputError(f"{path} has {len(found)} {name} lines")
    words = found[0]
    if len(words) != 2 or not re.fullmatch(r"-?\d+", words[1]):
        raise InputError(f"{path}: {name} line not understood: {' '.join(words)!r}")
    return int(words[1])


def ir_drops(text, path):
    """Static drop figures of the sign-off report, one per rail where it gives them."""
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}")
    if "ir" in report.get("not_run", []):
        raise InputError(f"{path}: the static drop check was not run")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise InputError(f"{path} has no static drop check")
    # Each rail's item reads "drop/NET": "P % (at most L), ..."
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if not match:
            raise InputError(f"{path}: item {name} has no drop figure ({item.get('text')!r})")
        drops[name] = float(match.group(1))
    if drops:
        return drops
    for name, entry in check.get("figures", {}).items():
        if re.match(r"ir_drop\w*pct", name):
            value = entry.get("value") if isinstance(entry, dict) else entry
            if not isinstance(value, (int, float)):
                raise InputError(f"{path}: figure {name} has no number ({value!r})")
            drops[name] = float(value)
    for name, value in report.get("figures", {}).items():
        if re.match(r"ir_drop\w*pct", name) and name not in drops:
            if not isinstance(value, (int, float)):
                raise InputError(f"{path}: figure {name} has no number ({value!r})")
            drops[name] = float(value)
    if not drops:
        raise InputError(f"{path}: the static drop check gives no ir_drop_pct figure "
                         f"(check status {check.get('status')!r})")
    return drops


def clock_report(path):
    """Corner, layout and figure table of one clock report."""
    text = read_text(path, "clock report")
    corner = None
    layout = None
    result = None
    header = None
    figures = {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            if header and figures:
                header = None
            continue
        if words[0] == "corner" and len(words) == 2:
            corner = words[1]
        elif words[0] == "layout" and len(words) == 2:
            layout = words[1]
        elif words[0] == "Result":
            result = " ".join(words[1:])
        elif words[0] == "Figure":
            header = words[1:]
        elif header:
            if len(words) != len(header) + 1:
                raise InputError(f"{path}: figure line not understood: {line.strip()!r}")
            for clock, value in zip(header, words[1:]):
                figures[(clock, words[0])] = None if value == "-" else float(value)
    if corner is None or result is None or not figures:
        raise InputError(f"{path} is not a complete clock report (corner, figures or result missing)")
    if result.startswith("ERROR"):
        raise InputError(f"{path}: the clock report could not measure every figure")
    return corner, layout, figures


def figure_of(report, clock, name):
    path, figures = report
    value = figures.get((clock, name))
    if value is None:
        raise InputError(f"{path} gives no {name} for {clock}")
    return value


# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

def evaluate(options):
    """Rows of target, figure, limit and result."""
    rows = []
    notes = []

    def row(target, limit, measure):
        try:
            figure, good = measure()
            rows.append((target, figure, limit, "PASS" if good else "FAIL"))
        except InputError as error:
            rows.append((target, "not measured", limit, "ERROR"))
            notes.append(f"{target}: {error}")

    # Utilization, placed figure of the final layout
    def measure_utilization():
        if options.floorplan_output:
            text = read_text(options.floorplan_output, "floorplan check output")
        elif options.def_path and options.settings:
            text = floorplan_output(options.def_path, options.settings)
        else:
            raise InputError("give --def and --settings, or --floorplan-output")
        placed, free = utilization(text)
        others = [name for name in floorplan_failures(text) if name != "utilization"]
        if others:
            notes.append(f"floorplan check on the final layout also failed: {', '.join(others)}")
        return f"{placed:.1f}% of {free:.3f} mm2", within_window(placed, UTIL_TARGET_PCT, UTIL_TOLERANCE_PCT)

    row("Utilization of the free area", f"{UTIL_TARGET_PCT:g} +- {UTIL_TOLERANCE_PCT:g}%",
        measure_utilization)

    def measure_overflow():
        value = channel_overflow(read_text(options.groute, "global route summary"), options.groute)
        return f"{value:g}", value <= CHANNEL_OVERFLOW_MAX

    row("Global-route overflow between SRAMs", f"{CHANNEL_OVERFLOW_MAX}", measure_overflow)

    # Static drop, one row for each figure
    try:
        drops = ir_drops(read_text(options.signoff_report, "sign-off report"), options.signoff_report)
    except InputError as error:
        rows.append(("Static IR drop per rail", "not measured", f"< {IR_DROP_MAX_PCT:g}%", "ERROR"))
        notes.append(f"Static IR drop per rail: {error}")
        drops = {}
    for name, value in sorted(drops.items()):
        row(f"Static IR drop, {name}", f"< {IR_DROP_MAX_PCT:g}%",
            lambda value=value: (f"{value:.2f}%", value < IR_DROP_MAX_PCT))
    if list(drops) == ["ir_drop_pct"]:
        notes.append("the sign-off report gives one drop figure, which is taken as the worst rail")

    # Clock reports by corner
    reports = {}
    for path in options.clock_report or []:
        try:
            corner, layout, figures = clock_report(path)
        except InputError as error:
            notes.append(str(error))
            continue
        if corner in reports:
            notes.append(f"{path}: a second clock report of the {corner} corner")
            reports[corner] = None
            continue
        if options.def_path and layout and os.path.realpath(layout) != os.path.realpath(options.def_path):
            notes.append(f"{path} describes {layout}, not the final layout {options.def_path}")
            reports[corner] = None
            continue
        reports[corner] = (path, figures)

    def report_of(corner):
        report = reports.get(corner)
        if report is None:
            raise InputError(f"no usable clock report of the {corner} corner")
        return report

    def measure_lead():
        report = report_of(LEAD_CORNER)
        low = figure_of(report, CORE_CLOCK, "sram_lead_min_ns")
        high = figure_of(report, CORE_CLOCK, "sram_lead_max_ns")
        return f"{low:.3f} to {high:.3f} ns", LEAD_MIN_NS <= low and high <= LEAD_MAX_NS

    row(f"SRAM clock lead, {LEAD_CORNER}", f"{LEAD_MIN_NS:g} to {LEAD_MAX_NS:g} ns", measure_lead)

    for corner in CORNERS:
        def measure_slew(corner=corner):
            value = figure_of(report_of(corner), CORE_CLOCK, "sram_slew_max_ns")
            return f"{value:.3f} ns", value <= SRAM_SLEW_MAX_NS

        row(f"SRAM clock slew, {corner}", f"<= {SRAM_SLEW_MAX_NS:g} ns", measure_slew)

    def measure_leaves():
        report = report_of(LEAD_CORNER)
        value = figure_of(report, CORE_CLOCK, "leaf_sinks_max")
        return f"{value:g}", value <= options.leaf_sinks_max

    row(f"Sinks of a {CORE_CLOCK} leaf", f"<= {options.leaf_sinks_max}", measure_leaves)

    # Changed revision on the base's spares
    if options.clip_summary:
        def measure_spares():
            text = read_text(options.clip_summary, "changed revision's layout summary")
            value = summary_count(text, options.clip_summary, "spares_used")
            return f"{value}", value <= SPARES_USED_MAX

        row("Spares put to use", f"<= {SPARES_USED_MAX}", measure_spares)

    # A half-given comparison is an error, not a row left out
    if options.clip_summary or options.base_summary:
        def measure_route():
            changed = summary_count(read_text(options.clip_summary, "changed revision's layout summary"),
                                    options.clip_summary, "groute_overflow")
            base = summary_count(read_text(options.base_summary, "base's routed layout summary"),
                                 options.base_summary, "groute_overflow")
            return f"{changed} against {base}", changed <= base

        row("Global-route overflow, full route of the routed layout", "<= base's", measure_route)
    return rows, notes


def table(rows, notes):
    widths = [max(len(str(entry[column])) for entry in rows + [("Target", "Figure", "Limit", "Result")])
              for column in range(4)]
    lines = ["Targets outside sign-off, generated by scripts/check_targets.py", ""]
    for entry in [("Target", "Figure", "Limit", "Result")] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(entry, widths)).rstrip())
    if notes:
        lines.append("")
        lines.extend(f"note: {note}" for note in notes)
    failed = [entry for entry in rows if entry[3] != "PASS"]
    lines.append("")
    lines.append(f"targets: {len(rows) - len(failed)} passed, {len(failed)} failed")
    return "\n".join(lines), failed


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def write_clock_report(folder, corner, lead, slew, sinks, result="FAIL"):
    path = os.path.join(folder, f"clock_{corner}.txt")
    with open(path, "w") as handle:
        handle.write(f"Clock tree report, generated by check_targets.py --selftest\n"
                     f"layout       {folder}/final.def\n"
                     f"corner       {corner}\n\n"
                     f"Figure                       clk_core      clk_reg\n"
                     f"register_pins                    4473          248\n"
                     f"sram_lead_min_ns                {lead[0]:.3f}            -\n"
                     f"sram_lead_max_ns                {lead[1]:.3f}            -\n"
                     f"sram_slew_max_ns                {slew:.3f}            -\n"
                     f"leaf_sinks_max                  {sinks}                6\n\n"
                     f"Result  {result}\n")
    return path


def selftest_inputs(folder, case, utilization=None):
    """A set of inputs: 'good' passes everything, 'bad' misses every target,
    'broken' leaves every figure unreadable."""
    options = argparse.Namespace(def_path=None, settings=None, leaf_sinks_max=SELFTEST_LEAF_SINKS)
    options.floorplan_output = os.path.join(folder, "floorplan.txt")
    options.groute = os.path.join(folder, "groute.txt")
    options.signoff_report = os.path.join(folder, "report.json")
    options.clip_summary = os.path.join(folder, "clip_eco.txt")
    options.base_summary = os.path.join(folder, "eco.txt")
    if utilization is None:
        utilization = {"good": 52.4, "bad": 44.0}.get(case)
    overflow = {"good": 0, "bad": 3}.get(case)
    drop = {"good": 1.2, "bad": 2.1}.get(case)
    lead = {"good": (0.92, 1.08), "bad": (0.35, 0.61)}.get(case, (0.9, 1.0))
    slew = {"good": 0.12, "bad": 0.26}.get(case, 0.1)
    sinks = {"good": 6, "bad": 8}.get(case, 6)
    spares = {"good": 240, "bad": 251}.get(case)
    overflow_changed = {"good": 33, "bad": 34}.get(case)

    with open(options.floorplan_output, "w") as handle:
        if utilization is not None:
            handle.write(f"pass  utilization    {utilization:.1f}% of 1.272 mm2 free area placed, "
                         f"{utilization * 1.1:.1f}% with the tree and repair to come (target 53 +- 0.7%)\n")
        else:
            handle.write("Traceback (most recent call last):\nKeyError: 'sg13g2_fill_1'\n")
    with open(options.groute, "w") as handle:
        if overflow is not None:
            handle.write(f"overflow          0\nchannel_overflow  {overflow}\n")
        else:
            handle.write("overflow          0\nchannel overflow  unknown\n")
    figures = {} if drop is None else {"ir_drop_pct": {"value": drop, "recorded": False, "scale": None}}
    # The bad set gives the drop by rail, the others as one figure
    items = []
    if case == "bad":
        items = [{"name": "drop/VDD", "status": "pass", "text": f"{drop} % (at most 3), 25 mV at x"},
                 {"name": "drop/VSS", "status": "pass", "text": "1.9 % (at most 3), 23 mV at y"}]
    elif case == "broken":
        items = [{"name": "drop/VDD", "status": "pass", "text": "unknown"}]
    with open(options.signoff_report, "w") as handle:
        json.dump({"verdict": "FAIL", "not_run": [], "figures": {},
                   "checks": {"ir": {"status": "pass" if case == "good" else "fail",
                                     "items": items, "figures": figures, "notes": []}}}, handle)

    # The broken set loses both lines of the changed revision's summary
    with open(options.clip_summary, "w") as handle:
        if spares is not None:
            handle.write(f"spares_used         {spares}\n  register          9\n")
        handle.write("cells_added         0\nslow  wns_ns   0.359\n")
        if overflow_changed is not None:
            handle.write(f"groute_overflow     {overflow_changed}\n")
    with open(options.base_summary, "w") as handle:
        handle.write("slow  wns_ns   0.353\ngroute_overflow     33\n")

    options.clock_report = []
    for corner in CORNERS:
        if case == "broken" and corner == "typ":
            continue
        result = "ERROR: 1 figures or checks could not be measured" if case == "broken" else "PASS"
        options.clock_report.append(write_clock_report(folder, corner, lead, slew, sinks, result))
    return options


def selftest():
    expected = {"good": "PASS", "bad": "FAIL", "broken": "ERROR"}
    faults = []
    for case, verdict in expected.items():
        with tempfile.TemporaryDirectory(prefix="check_targets_") as folder:
            rows, notes = evaluate(selftest_inputs(folder, case))
            text, _ = table(rows, notes)
            wrong = [entry for entry in rows if entry[3] != verdict]
            if len(rows) < 10 or wrong:
                faults.append(f"{case} inputs: expected every target {verdict}, got "
                              + "; ".join(f"{entry[0]} {entry[3]}" for entry in wrong))
                print(text)
            else:
                print(f"selftest: {case} inputs gave {verdict} on all {len(rows)} targets")

    # Utilization at the edges of its window
    edges = ((52.2, "FAIL"), (52.3, "PASS"), (53.7, "PASS"), (53.8, "FAIL"))
    for figure, verdict in edges:
        with tempfile.TemporaryDirectory(prefix="check_targets_") as folder:
            rows, _ = evaluate(selftest_inputs(folder, "good", utilization=figure))
            result = rows[0][3]
            if rows[0][0] != "Utilization of the free area" or result != verdict:
                faults.append(f"utilization {figure:.1f}%: expected {verdict}, got {result}")
            else:
                print(f"selftest: utilization {figure:.1f}% gave {verdict}")

    # Rows of the changed revision only with their summaries
    with tempfile.TemporaryDirectory(prefix="check_targets_") as folder:
        options = selftest_inputs(folder, "good")
        options.clip_summary = None
        options.base_summary = None
        rows, _ = evaluate(options)
        if len(rows) != 8:
            faults.append(f"without the layout summaries: expected 8 targets, got {len(rows)}")
        else:
            print("selftest: without the layout summaries gave 8 targets")

        # The base's summary alone
        options.base_summary = os.path.join(folder, "eco.txt")
        rows, _ = evaluate(options)
        result = rows[-1][3] if len(rows) == 9 else None
        if result != "ERROR":
            faults.append(f"with the base's summary alone: expected an ERROR row, got {result}")
        else:
            print("selftest: with the base's summary alone gave ERROR on the route comparison")

    if faults:
        for fault in faults:
            print(f"selftest: {fault}")
        return 1
    print("selftest: passed")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Plan targets that sign-off does not judge.")
    parser.add_argument("--signoff-report", help="report.json of a full sign-off run")
    parser.add_argument("--clock-report", action="append",
                        help="clock report of one corner, given once for each corner")
    parser.add_argument("--groute", help="global route summary")
    parser.add_argument("--def", dest="def_path", help="final DEF, for the floorplan check")
    parser.add_argument("--settings", action="append",
                        help="flow settings (make include), for the floorplan check; a grade's file follows")
    parser.add_argument("--leaf-sinks-max", type=int,
                        help="most sinks of a clock leaf, the grade's CTS_LEAF_SINKS")
    parser.add_argument("--floorplan-output", help="saved output of the floorplan check on the final DEF")
    parser.add_argument("--clip-summary", help="layout summary of the changed revision (clip_eco.txt)")
    parser.add_argument("--base-summary", help="routed layout summary of the base (eco.txt)")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("--selftest", action="store_true",
                        help="run on generated good, bad and broken inputs")
    options = parser.parse_args()

    if options.selftest:
        return selftest()
    if options.leaf_sinks_max is None:
        parser.error("--leaf-sinks-max is required")

    rows, notes = evaluate(options)
    text, failed = table(rows, notes)
    print(text)
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
