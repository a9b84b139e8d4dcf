#!/usr/bin/env python3
# ============================================================================
# equiv_split.py - unit jobs for eqcheck from a hierarchical netlist
# ============================================================================

import os
import re
import sys

INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|\w+)\s*\($")


def literal(text):
    """Value of a Verilog number such as 32'sh00000001 or 1'b1."""
    match = re.fullmatch(r"(\d+)'(s?)([bdh])([0-9a-fA-F_]+)", text)
    if not match:
        return int(text)
    width, signed, base, digits = match.groups()
    value = int(digits.replace("_", ""), {"b": 2, "d": 10, "h": 16}[base])
    if signed and value >= 1 << (int(width) - 1):
        value -= 1 << int(width)
    return value


def module_text(lines, name):
    """Lines of one module of a netlist."""
    found = []
    inside = False
    for line in lines:
        if re.match(rf"module {re.escape(name)}\s*\(", line):
            inside = True
        if inside:
            found.append(line)
            if line.startswith("endmodule"):
                return found
    raise SystemExit(f"equiv_split: no module {name}")


def instances(lines, types):
    """Instance name to type, for instances of the given types."""
    found = {}
    for line in lines:
        match = INSTANCE.match(line)
        if match and match.group(1) in types:
            found[match.group(2).lstrip("\\")] = match.group(1)
    return found


def main():
    netlist_path, reference_path, boxes_path, top, out_dir = sys.argv[1:6]
    netlist = open(netlist_path).read().splitlines()
    reference = open(reference_path).read().splitlines()

    # Boxes of the reference, with the module and parameters each stands for
    boxes = {}
    for line in open(boxes_path):
        match = re.match(r"// (\S+): (\w+) #\((.*)\)\s*$", line)
        if match:
            parameters = {name: literal(value)
                          for name, value in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
            boxes[match.group(1)] = (match.group(2), parameters)
        match = re.match(r"module (\w+)\s*\(", line)
        if match and match.group(1) not in boxes:
            boxes[match.group(1)] = (match.group(1), {})

    # Each kept module of the netlist takes the box of the same instance
    defined = set(re.findall(r"^module (\S+)\s*\(", "\n".join(netlist), re.M)) - {top}
    top_lines = module_text(netlist, top)
    kept = instances(top_lines, defined)
    boxed = instances(reference, set(boxes))
    variant_box = {}
    for name, variant in kept.items():
        box = boxed.get(name)
        if box is None:
            raise SystemExit(f"equiv_split: {name} is kept in the netlist but no box in the reference")
        if variant_box.setdefault(variant, box) != box:
            raise SystemExit(f"equiv_split: {variant} stands for two boxes")
    if set(boxed) != set(kept):
        raise SystemExit(f"equiv_split: boxes without a kept module: {sorted(set(boxed) - set(kept))}")

    # Top level with its units as the reference's boxes
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "top.v"), "w") as out:
        for line in top_lines:
            match = INSTANCE.match(line)
            if match and match.group(1) in variant_box:
                line = line.replace(match.group(1), variant_box[match.group(1)], 1)
            out.write(line + "\n")

    # One job for each kept module: its name, the RTL module and parameters
    with open(os.path.join(out_dir, "units.txt"), "w") as out:
        for variant in sorted(variant_box):
            module, parameters = boxes[variant_box[variant]]
            words = [variant, module] + [f"{name}={value}" for name, value in sorted(parameters.items())]
            out.write(" ".join(words) + "\n")


if __name__ == "__main__":
    main()
