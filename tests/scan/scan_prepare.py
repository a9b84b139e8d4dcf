#!/usr/bin/env python3
# ============================================================================
# scan_prepare.py - scan chain tracing and shift testbench data
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}
# Repair may put buffers, delay cells or inverters on a scan connection
PASS_THROUGH = {"sg13g2_buf_": ("A", "X", False), "sg13g2_dlygate": ("A", "X", False),
                "sg13g2_inv_": ("A", "Y", True)}
RESET_SYNC = "u_rst_*_sync.*_q*"


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


class Netlist:
    """Cells, their pin connections and the assignments of a flat netlist."""

    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.cells = {}
        self.assigns = {}
        body = self.text[self.text.index(");") + 2:]
        offset = self.text.index(");") + 2
        for match in re.finditer(r"[^;]*;", body):
            statement = match.group(0)
            head = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
            if head and head.group(1) not in ("input", "output", "wire", "inout", "assign"):
                pins = {}
                for pin in re.finditer(r"\.(\w+)\(\s*([^()]*?)\s*\)", statement):
                    pins[pin.group(1)] = pin.group(2)
                name = net_name(head.group(2))
                self.cells[name] = {"master": head.group(1), "pins": pins,
                                    "span": (offset + match.start(), offset + match.end())}
                continue
            assign = re.match(r"\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;", statement)
            if assign:
                self.assigns[net_name(assign.group(1))] = net_name(assign.group(2))

        self.loads = {}
        for name, cell in self.cells.items():
            for pin, text in cell["pins"].items():
                if pin not in OUTPUT_PINS and not text.startswith("{"):
                    self.loads.setdefault(net_name(text), []).append((name, pin))
        self.aliases = {}
        for target, source in self.assigns.items():
            self.aliases.setdefault(source, []).append(target)

    def scan_flops(self):
        return sorted(name for name, cell in self.cells.items()
                      if "SCD" in cell["pins"] and "SCE" in cell["pins"])

    def pin_net(self, cell, pin):
        return net_name(self.cells[cell]["pins"][pin])


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def pass_through(master):
    for prefix, pins in PASS_THROUGH.items():
        if master.startswith(prefix):
            return pins
    return None


def scan_successors(netlist, net):
    """Scan data pins and scan outputs reached from a net through buffers and inverters."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            found.append(("port", current, inverted))
        for alias in netlist.aliases.get(current, []):
            pending.append((alias, inverted))
        for cell, pin in netlist.loads.get(current, []):
            master = netlist.cells[cell]["master"]
            if pin == "SCD":
                found.append(("flop", cell, inverted))
                continue
            through = pass_through(master)
            if through and pin == through[0] and through[1] in netlist.cells[cell]["pins"]:
                pending.append((netlist.pin_net(cell, through[1]), inverted ^ through[2]))
    return found


def trace_chain(netlist, index):
    """The flops of one chain in shift order, the chain's inversion and its faults."""
    order = []
    faults = []
    inverted = False
    net = f"scan_in[{index}]"
    target = f"scan_out[{index}]"
    while True:
        steps = scan_successors(netlist, net)
        flops = [step for step in steps if step[0] == "flop"]
        ports = [step for step in steps if step[0] == "port"]
        if len(flops) > 1:
            faults.append(f"chain {index}: {net} feeds {len(flops)} scan inputs "
                          f"({', '.join(step[1] for step in flops[:3])})")
        if flops:
            flop = flops[0][1]
            if flop in order:
                faults.append(f"chain {index}: loop at {flop}")
                break
            order.append(flop)
            inverted ^= flops[0][2]
            net = netlist.pin_net(flop, "Q")
            continue
        if any(step[1] == target for step in ports):
            inverted ^= [step for step in ports if step[1] == target][0][2]
        else:
            faults.append(f"chain {index}: ends at {net} after {len(order)} flops, not on {target}")
        break
    return order, inverted, faults


def read_stitch_report(path):
    """Chain lengths as the stitching stage wrote them."""
    lengths = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 3 and words[0].isdigit():
            lengths[int(words[0])] = int(words[2])
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        sys.exit(f"scan prepare: no chain table in {path}")
    return [lengths[index] for index in range(len(lengths))]


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def escaped(name):
    return f"\\{name} "


def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def write_testbench_data(netlist, lengths, args):
    chains = []
    faults = []
    for index in range(len(lengths)):
        order, inverted, chain_faults = trace_chain(netlist, index)
        chains.append(order)
        faults.extend(chain_faults)
        if inverted:
            faults.append(f"chain {index}: scan_out is inverted")
        if len(order) != lengths[index]:
            faults.append(f"chain {index}: {len(order)} flops traced, {lengths[index]} stitched")

    scan_flops = netlist.scan_flops()
    position = {}
    for index, order in enumerate(chains):
        for place, flop in enumerate(order):
            position[flop] = (index, place)
    missing = [flop for flop in scan_flops if flop not in position]
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")

    sync_flops = [flop for flop in scan_flops if fnmatch.fnmatchcase(flop, RESET_SYNC)]
    if not sync_flops:
        faults.append(f"no reset synchronizer flop matches {RESET_SYNC}")
    resettable = [flop for flop in scan_flops if "RESET_B" in netlist.cells[flop]["pins"]]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as out:
        out.write(f"// Generated by tests/scan/scan_prepare.py from {args.netlist}\n")
        out.write(f"// and {args.chains}. Do not edit.\n\n")
        out.write(f"localparam int CHAINS = {len(lengths)};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAINS] = {sv_list(lengths)};\n")
        out.write(f"localparam int LONGEST = {max(lengths)};\n")
        out.write(f"localparam int TRACED_LENGTH [CHAINS] = {sv_list(len(order) for order in chains)};\n")
        out.write(f"localparam int STRUCTURE_FAULTS = {len(faults)};\n\n")
        out.write(f"localparam int SYNC_FLOPS = {len(sync_flops)};\n")
        out.write(f"localparam int SYNC_CHAIN [SYNC_FLOPS] = "
                  f"{sv_list(position.get(flop, (-1, -1))[0] for flop in sync_flops)};\n")
        out.write(f"localparam int SYNC_POSITION [SYNC_FLOPS] = "
                  f"{sv_list(position.get(flop, (-1, -1))[1] for flop in sync_flops)};\n")
        out.write("localparam string SYNC_NAME [SYNC_FLOPS] = '{"
                  + ", ".join(f'"{flop}"' for flop in sync_flops) + "};\n")
        out.write("wire [SYNC_FLOPS-1:0] sync_state = {\n")
        out.write(",\n".join(f"  dut.{escaped(flop)}.Q" for flop in reversed(sync_flops)))
        out.write("\n};\n\n")
        out.write(f"localparam int RESET_PINS = {len(resettable)};\n")
        out.write("wire [RESET_PINS-1:0] reset_pins = {\n")
        out.write(",\n".join(f"  dut.{escaped(flop)}.RESET_B" for flop in resettable))
        out.write("\n};\n")

    with open(os.path.join(args.out, "chains.txt"), "w") as out:
        for index, order in enumerate(chains):
            for place, flop in enumerate(order):
                out.write(f"{index} {place} {flop}\n")

    with open(os.path.join(args.out, "structure.txt"), "w") as out:
        for fault in faults:
            out.write(fault + "\n")

    print(f"scan prepare: {len(scan_flops)} scan flops, chains of "
          f"{', '.join(str(len(order)) for order in chains)} traced")
    for flop in sync_flops:
        index, place = position.get(flop, (-1, -1))
        print(f"scan prepare: reset synchronizer flop {flop} at chain {index}, position {place}")
    for fault in faults:
        print(f"scan prepare: fault: {fault}")


def cut_chain(netlist, args):
    """A copy of the netlist in which one flop takes its scan data from the flop two places up."""
    order, _, faults = trace_chain(netlist, args.chain)
    if args.position is None:
        args.position = len(order) // 2
    if faults or args.position < 1 or args.position >= len(order):
        sys.exit(f"scan prepare: chain {args.chain} cannot be cut at {args.position} "
                 f"({len(order)} flops traced)")
    flop = order[args.position]
    skipped = order[args.position - 1]
    cell = netlist.cells[flop]
    start, end = cell["span"]
    statement = netlist.text[start:end]
    bypass = netlist.cells[skipped]["pins"]["SCD"]
    changed, count = re.subn(r"\.SCD\(\s*[^()]*?\s*\)", lambda _: f".SCD({bypass})", statement)
    if count != 1:
        sys.exit(f"scan prepare: no single scan input on {flop}")
    with open(args.out, "w") as out:
        out.write(netlist.text[:start] + changed + netlist.text[end:])
    print(f"scan prepare: chain {args.chain} cut, {flop} now bypasses {skipped}")


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write the shift testbench's data.")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="trace the chains and write the testbench data")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--chains", required=True, help="the stitching stage's chain table")
    trace.add_argument("--out", required=True)
    cut = commands.add_parser("cut", help="write a copy of the netlist with one flop bypassed")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--chain", type=int, required=True)
    cut.add_argument("--position", type=int, help="the flop that bypasses its predecessor (default: the middle one)")
    cut.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    if args.command == "trace":
        write_testbench_data(netlist, read_stitch_report(args.chains), args)
    else:
        cut_chain(netlist, args)


if __name__ == "__main__":
    main()
