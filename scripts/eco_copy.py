#!/usr/bin/env python3
# ============================================================================
# eco_copy.py - patched copy of the sources for the changed revision
# ============================================================================
#
#   eco_copy.py --design design.json --out build/maglic_prf_eco/src eco/clip_rtl.patch eco/clip_bench.patch
#
# The copy holds the RTL, bench, model, test cases and, as design.json, the
# speed grade's design description. The bench and the sign-off command run
# from the repository's root, so every path in the copy's design.json is
# rewritten to start at the copy.

import argparse
import json
import os
import shutil
import subprocess
import sys

TREES = ["rtl", "tb", "model", "tests/cases", "doc"]


def prefixed(path, root):
    return os.path.join(root, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for tree in TREES:
        shutil.copytree(tree, os.path.join(args.out, tree))
    shutil.copy2(args.design, os.path.join(args.out, "design.json"))

    # Patches apply in the order given and must apply cleanly
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-d", args.out, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or "FAILED" in result.stdout or "offset" in result.stdout:
            sys.stderr.write(result.stderr)
            sys.exit(f"eco_copy: {patch} does not apply cleanly to the frozen sources")
    rejects = [os.path.join(top, name) for top, _, names in os.walk(args.out)
               for name in names if name.endswith((".rej", ".orig"))]
    if rejects:
        sys.exit(f"eco_copy: patch left {rejects}")

    # Paths of the copy, counted from the repository's root
    design_path = os.path.join(args.out, "design.json")
    with open(design_path) as handle:
        design = json.load(handle)
    design["files"] = [prefixed(path, args.out) for path in design["files"]]
    design["inc"] = [prefixed(path, args.out) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefixed(path, args.out) for path in bench[key]]
    # A plusarg that names a file under tests/ gets the copy's path as well
    bench["plusargs"] = [entry.replace("=tests/", f"={args.out}/tests/") for entry in bench["plusargs"]]
    design["spec"] = prefixed(design["spec"], args.out)
    design["model"] = prefixed(design["model"], args.out)
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_copy: {len(args.patches)} patches applied in {args.out}")


if __name__ == "__main__":
    main()
