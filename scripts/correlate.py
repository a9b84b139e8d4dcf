#!/usr/bin/env python3
# ============================================================================
# correlate.py - flow's endpoint slack against the sign-off's
# ============================================================================
"""Compare the flow's slack with the sign-off command's on one layout.

The flow's side is the output of scripts/endpoint_slack.tcl, the sign-off's
the per-endpoint slack lines of its timing folder. Both sides take the data
checks of the functional mode only: setup and hold of registers, macros and
output ports, without recovery and removal.
"""

import argparse
import os
import re
import sys
import tempfile

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Figure name, flow report, side of the check, corner
CHECKS = [
    ("setup_slow", "setup_slow.txt", "max", "slow"),
    ("hold_slow", "hold_slow.txt", "min", "slow"),
    ("hold_fast", "hold_fast.txt", "min", "fast"),
]

HEADER = re.compile(r"^(max|min)_delay/(setup|hold) group (.+)$")
ROW = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
SKIPPED = re.compile(r"^(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")
# The tool's own messages, which the report's redirection takes in too
MESSAGE = re.compile(r"^\[(INFO|WARNING) [A-Z]+-\d+\] ")


def plain(name):
    return name.replace("\\", "")


def read_flow(path):
    """Endpoint to slack, from a report of endpoint_slack.tcl."""
    if not os.path.exists(path):
        raise SystemExit("correlate: no flow report %s" % path)
    slacks = {}
    group = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line or SKIPPED.match(line) or MESSAGE.match(line):
                continue
            header = HEADER.match(line)
            if header:
                group = header.group(3)
                continue
            row = ROW.match(line)
            if not row or group is None:
                raise SystemExit("correlate: %s:%d not understood: %s" % (path, number, line))
            if group == "asynchronous":
                continue
            name = plain(row.group(1))
            slack = float(row.group(5))
            slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        raise SystemExit("correlate: %s lists no endpoint" % path)
    return slacks


def read_signoff(folder, side, corner):
    """Endpoint to slack, from the sign-off's slack lines of one corner."""
    path = os.path.join(folder, "timing", "func", SIGNOFF_CORNERS[corner], "sta.tsv")
    if not os.path.exists(path):
        raise SystemExit("correlate: no sign-off timing table %s" % path)
    kinds = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}[side]
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side or fields[2] not in kinds:
                continue
            name = plain(fields[5])
            slack = float(fields[4])
            slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        raise SystemExit("correlate: %s holds no %s slack" % (path, side))
    return slacks


def compare(flow, signoff, count):
    """Worst slack of both sides and the difference over the worst ends."""
    worst = sorted(signoff, key=lambda name: signoff[name])[:count]
    missing = [name for name in worst if name not in flow]
    if missing:
        raise SystemExit("correlate: the flow does not time %d of the sign-off's worst ends, such as %s"
                         % (len(missing), missing[0]))
    differences = [flow[name] - signoff[name] for name in worst]
    return {
        "flow": min(flow.values()),
        "signoff": min(signoff.values()),
        "mean": sum(differences) / len(differences),
        "largest": max(differences, key=abs),
        "count": len(worst),
    }


def run(flow_folder, signoff_folder, count, bound_ps, out):
    lines = ["%-11s %9s %9s %9s %12s %12s" % ("check", "flow", "sign-off", "diff", "mean diff", "largest")]
    failed = []
    for figure, report, side, corner in CHECKS:
        result = compare(read_flow(os.path.join(flow_folder, report)),
                         read_signoff(signoff_folder, side, corner), count)
        difference = result["flow"] - result["signoff"]
        lines.append("%-11s %+9.4f %+9.4f %+9.4f %+12.4f %+12.4f" % (
            figure, result["flow"], result["signoff"], difference, result["mean"], result["largest"]))
        if bound_ps is not None and abs(difference) * 1000.0 > bound_ps:
            failed.append(figure)
    lines.append("Differences are the flow's slack less the sign-off's, in ns; mean and largest over the "
                 "sign-off's %d worst endpoints of each check." % count)
    if bound_ps is not None:
        verdict = "FAIL %s over %g ps" % (", ".join(failed), bound_ps) if failed else \
            "PASS worst slacks within %g ps" % bound_ps
        lines.append(verdict)
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


def selftest(flow_folder, signoff_folder, count, bound_ps):
    """The reports as given must pass; with every flow slack shifted past
    the bound they must fail."""
    if run(flow_folder, signoff_folder, count, bound_ps, None) != 0:
        print("correlate self-test: FAIL, the reports as given were refused")
        return 1
    with tempfile.TemporaryDirectory() as shifted:
        for _, report, _, _ in CHECKS:
            with open(os.path.join(flow_folder, report)) as source, \
                    open(os.path.join(shifted, report), "w") as target:
                for line in source:
                    row = ROW.match(line.strip())
                    if row:
                        slack = float(row.group(5)) + (bound_ps + 1.0) / 1000.0
                        line = line.replace(row.group(5) + " (", "%.4f (" % slack, 1)
                    target.write(line)
        status = run(shifted, signoff_folder, count, bound_ps, None)
    if status == 0:
        print("correlate self-test: FAIL, slacks shifted past the bound were passed")
        return 1
    print("correlate self-test: PASS, slacks shifted past the bound were refused")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="folder of endpoint_slack.tcl's reports")
    parser.add_argument("--signoff", required=True, help="sign-off command's output folder of the level")
    parser.add_argument("--count", type=int, default=100, help="worst endpoints compared per check")
    parser.add_argument("--bound-ps", type=float, help="largest difference of the worst slacks")
    parser.add_argument("--out", help="table written here too")
    parser.add_argument("--selftest", action="store_true", help="refuse flow slacks shifted past the bound")
    options = parser.parse_args()
    if options.selftest:
        if options.bound_ps is None:
            raise SystemExit("correlate: the self-test needs --bound-ps")
        return selftest(options.flow, options.signoff, options.count, options.bound_ps)
    return run(options.flow, options.signoff, options.count, options.bound_ps, options.out)


if __name__ == "__main__":
    sys.exit(main())
