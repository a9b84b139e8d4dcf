#!/usr/bin/env python3
# ============================================================================
# spef_compare.py - project's corner SPEF against the sign-off's
# ============================================================================
"""Compare the unit lines and net totals of two sets of corner SPEF files.

Each net's total capacitance is taken in pF, scaled by the file's C_UNIT,
and matched by name through the files' name maps. The comparison fails when
a unit line differs, a net is missing on either side, or a net's total
differs by more than the tolerance.
"""

import argparse
import os
import re
import shutil
import sys
import tempfile

UNIT_LINES = ("*T_UNIT", "*C_UNIT", "*R_UNIT")
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def read_spef(path):
    """Unit lines and net totals in pF, by net name."""
    if not os.path.exists(path):
        raise SystemExit("spef compare: no file %s" % path)
    units = {}
    names = {}
    totals = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                totals[name.replace("\\", "")] = float(words[2])
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*PORTS") and re.match(r"^\*\d+ ", line):
                    index, name = line.split(None, 1)
                    names[index] = name.strip()
                    continue
                if line.strip():
                    in_map = False
            for unit in UNIT_LINES:
                if line.startswith(unit + " "):
                    units[unit] = " ".join(line.split()[1:])
    missing = [unit for unit in UNIT_LINES if unit not in units]
    if missing:
        raise SystemExit("spef compare: %s has no %s line" % (path, ", ".join(missing)))
    if not totals:
        raise SystemExit("spef compare: %s holds no net" % path)
    scale = float(units["*C_UNIT"].split()[0])
    if units["*C_UNIT"].split()[1] != "PF":
        raise SystemExit("spef compare: %s gives capacitance in %s, not PF" % (path, units["*C_UNIT"]))
    return units, {name: total * scale for name, total in totals.items()}


def compare(project_path, signoff_path, tolerance):
    project_units, project = read_spef(project_path)
    signoff_units, signoff = read_spef(signoff_path)
    faults = []
    for unit in UNIT_LINES:
        if project_units[unit] != signoff_units[unit]:
            faults.append("%s is '%s' against the sign-off's '%s'" % (unit, project_units[unit], signoff_units[unit]))
    only_project = sorted(set(project) - set(signoff))
    only_signoff = sorted(set(signoff) - set(project))
    if only_project:
        faults.append("%d nets only in the project's file, such as %s" % (len(only_project), only_project[0]))
    if only_signoff:
        faults.append("%d nets only in the sign-off's file, such as %s" % (len(only_signoff), only_signoff[0]))
    largest = 0.0
    largest_net = "-"
    differing = 0
    for name in set(project) & set(signoff):
        difference = abs(project[name] - signoff[name])
        if difference > tolerance * max(abs(signoff[name]), 1e-9):
            differing += 1
        if difference > largest:
            largest = difference
            largest_net = name
    if differing:
        faults.append("%d nets differ by more than %g of their total" % (differing, tolerance))
    summary = "%d nets, C_UNIT %s, largest difference %.3g pF (%s)" % (
        len(project), project_units["*C_UNIT"], largest, largest_net)
    return faults, summary


def run(project_prefix, signoff_folder, corners, tolerance, out):
    lines = []
    failed = False
    for corner in corners:
        project_path = "%s_%s.spef" % (project_prefix, corner)
        signoff_path = os.path.join(signoff_folder, SIGNOFF_CORNERS[corner] + ".spef")
        faults, summary = compare(project_path, signoff_path, tolerance)
        lines.append("%s  %-4s  %s" % ("FAIL" if faults else "PASS", corner, summary))
        lines.extend("      " + fault for fault in faults)
        failed = failed or bool(faults)
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


def selftest(project_prefix, signoff_folder, corners, tolerance):
    """The files as given must pass; with the slow unit line of the project's
    releases 1.0 to 1.3 (capacitance nominal) they must fail."""
    if run(project_prefix, signoff_folder, corners, tolerance, None) != 0:
        print("spef compare self-test: FAIL, the matching files were refused")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        prefix = os.path.join(folder, "broken")
        for corner in corners:
            source = "%s_%s.spef" % (project_prefix, corner)
            target = "%s_%s.spef" % (prefix, corner)
            if corner != "slow":
                shutil.copy(source, target)
                continue
            with open(source) as reader, open(target, "w") as writer:
                for line in reader:
                    if line.startswith("*C_UNIT "):
                        line = "*C_UNIT 1 PF\n"
                    writer.write(line)
        if run(prefix, signoff_folder, corners, tolerance, None) == 0:
            print("spef compare self-test: FAIL, a slow file at nominal capacitance was passed")
            return 1
    print("spef compare self-test: PASS, a slow file at nominal capacitance was refused")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--project", required=True, help="prefix of the project's files, PREFIX_CORNER.spef")
    parser.add_argument("--signoff", required=True, help="sign-off command's parasitics folder")
    parser.add_argument("--corners", default="slow typ fast", help="corners compared")
    parser.add_argument("--tolerance", type=float, default=1e-6, help="largest share of a net's total")
    parser.add_argument("--out", help="result written here too")
    parser.add_argument("--selftest", action="store_true", help="refuse a slow file at nominal capacitance")
    options = parser.parse_args()
    corners = options.corners.split()
    if options.selftest:
        return selftest(options.project, options.signoff, corners, options.tolerance)
    return run(options.project, options.signoff, corners, options.tolerance, options.out)


if __name__ == "__main__":
    sys.exit(main())
