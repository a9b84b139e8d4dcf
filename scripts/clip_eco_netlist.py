#!/usr/bin/env python3
# ============================================================================
# clip_eco_netlist.py - logic patch from the base to the changed netlist
# ============================================================================

import argparse
import hashlib
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "A_DOUT"}
TIES = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def clean(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in re.findall(r"\\\S+\s|[^\s,{}]+", text[1:-1])]
    return [clean(text)]


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        header = re.search(r"module\s+(\w+)\s*\(", text)
        self.top = header.group(1)
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = [int(value) for value in width[1:-1].split(":")]
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)

        self.cells = {}
        self.driver = {}
        self.loads = {}
        body = text[header.end():]
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            master, name, pins_text = match.groups()
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            name = clean(name)
            pins = {}
            for pin, net_text in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", pins_text):
                bits = split_bits(net_text)
                pins[pin] = bits[0] if len(bits) == 1 else bits
            self.cells[name] = {"master": master, "pins": pins}
            for pin, net in pins.items():
                for index, bit in enumerate(net if isinstance(net, list) else [net]):
                    if pin in OUTPUT_PINS:
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def is_state(self, name):
        cell = self.cells[name]
        return "CLK" in cell["pins"] or "A_CLK" in cell["pins"] or cell["master"].startswith("RM_")

    def is_buffer(self, name):
        return self.cells[name]["master"].startswith("sg13g2_buf_")

    def registers(self):
        return {register_key(name): name for name in self.cells
                if self.is_state(name) and "D" in self.cells[name]["pins"]}


# ----------------------------------------------------------------------------
# Structural signatures
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def cell_functions(liberty):
    """Output pin functions of the library's cells, as Python expressions."""
    functions = {}
    cell = pin = None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


class Simulation:
    """Values of every net for the same random values of registers and
    input ports in both netlists, as bit vectors of WIDTH patterns, and the
    registers and ports that each net depends on, as a bit set."""

    WIDTH = 4096

    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.mask = (1 << self.WIDTH) - 1
        self.memo = {}
        self.support = {}

    def leaf_bit(self, key):
        if key not in self.leaves:
            self.leaves[key] = len(self.leaves)
        return 1 << self.leaves[key]

    def random(self, key):
        seed = hashlib.sha256(repr(key).encode()).digest()
        value = 0
        while value.bit_length() < self.WIDTH - 64:
            seed = hashlib.sha256(seed).digest()
            value = (value << 256) | int.from_bytes(seed, "big")
        return value & self.mask

    def leaf(self, net):
        netlist = self.netlist
        if net not in netlist.driver:
            key = ("port", net)
        else:
            name, pin = netlist.driver[net]
            cell = netlist.cells[name]
            if cell["master"] in TIES:
                self.support[net] = 0
                return self.mask if TIES[cell["master"]] == "1" else 0
            if not netlist.is_state(name):
                return None
            key = ("state", register_key(name), pin)
        self.support[net] = self.leaf_bit(key)
        return self.random(key)

    def of(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.memo:
                pending.pop()
                continue
            value = self.leaf(current)
            if value is not None:
                self.memo[current] = value
                pending.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell = self.netlist.cells[name]
            inputs = {input_pin: source for input_pin, source in cell["pins"].items()
                      if input_pin not in OUTPUT_PINS}
            missing = [source for source in inputs.values() if source not in self.memo]
            if missing:
                pending.extend(missing)
                continue
            function = self.functions.get((cell["master"], pin))
            if function is None:
                sys.exit(f"clip eco: no function for {cell['master']}/{pin}")
            values = {input_pin: self.memo[source] for input_pin, source in inputs.items()}
            self.memo[current] = eval(function, {}, values) & self.mask
            support = 0
            for source in inputs.values():
                support |= self.support[source]
            self.support[current] = support
            pending.pop()
        return self.memo[net]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def unit_prefix(name):
    match = re.match(r"^(u_\w+(?:\[\d+\])?(?:\.u_\w+)?)\.", name)
    return match.group(1) if match else ""


class Patch:
    """Copies of the changed netlist's cells down to the nets that the base
    netlist already has. A net counts as present when it depends on the
    same registers and ports as a base net and the same random patterns
    give it the same values, or the inverse values. Nets that are almost
    constant under the patterns are never matched, and a difference that
    the patterns miss (a full-scale compare, say) also changes the support.
    The equivalence check of the result proves the matches."""

    MARGIN = 16

    def __init__(self, base, patched, base_values, patched_values):
        """base is the routed netlist of the layout to be patched."""
        self.base = base
        self.patched = patched
        self.base_values = base_values
        self.patched_values = patched_values
        self.refs = {}
        self.cells = []
        self.lines = []
        self.new_registers = {}
        self.inverters = {}
        self.count = 0
        self.base_registers = base.registers()

        # One existing net for each value: a register's output first, then a
        # port, then a logic cell's output, and a delay cell's last, so that
        # no new load hangs on a hold or scan path. Buffers are wires here.
        def rank(net):
            if net not in base.driver:
                return (1, net)
            name = base.driver[net][0]
            master = base.cells[name]["master"]
            if base.is_state(name):
                return (0, net)
            if master.startswith("sg13g2_dlygate"):
                return (3, net)
            return (2, net)

        self.existing = {}
        for net in sorted(list(base.inputs) + list(base.driver), key=rank):
            if net in base.driver:
                master = base.cells[base.driver[net][0]]["master"]
                if base.is_buffer(base.driver[net][0]) or master in TIES:
                    continue
            value = base_values.of(net)
            key = (value, base_values.support[net])
            if self.telling(value) and key not in self.existing:
                self.existing[key] = self.base_ref(net)

    def telling(self, value):
        ones = bin(value).count("1")
        return self.MARGIN <= ones <= Simulation.WIDTH - self.MARGIN

    def base_ref(self, net):
        if net in self.base.driver:
            name, pin = self.base.driver[net]
            return f"pin:{name}:{pin}"
        return f"port:{net}"

    def new_name(self, prefix):
        self.count += 1
        return f"{prefix}.clip_eco_{self.count}" if prefix else f"clip_eco_{self.count}"

    def ref(self, net):
        """An existing net equal to the patched net, or a new one built from
        copies of the patched cells."""
        if net in self.refs:
            return self.refs[net]
        patched = self.patched
        value = self.patched_values.of(net)
        support = self.patched_values.support[net]
        if (value, support) in self.existing:
            self.refs[net] = self.existing[(value, support)]
            return self.refs[net]
        if net in patched.driver and patched.is_state(patched.driver[net][0]):
            name, pin = patched.driver[net]
            key = register_key(name)
            if key in self.base_registers:
                reference = f"pin:{self.base_registers[key]}:{pin}"
            else:
                self.new_registers.setdefault(key, name)
                reference = f"new:{name}:{pin}"
            self.refs[net] = reference
            return reference
        inverse = (~value & self.patched_values.mask, support)
        if inverse in self.existing:
            source = self.existing[inverse]
            if source not in self.inverters:
                driver = source.split(":")[1] if source.startswith("pin:") else ""
                copy = self.new_name(unit_prefix(patched.driver[net][0]) if net in patched.driver
                                     else unit_prefix(driver))
                self.cells.append(copy)
                self.lines.append(f"cell {copy} sg13g2_inv_1")
                self.lines.append(f"pin {copy} A {source}")
                self.inverters[source] = f"new:{copy}:Y"
            self.refs[net] = self.inverters[source]
            return self.refs[net]
        if net not in patched.driver:
            sys.exit(f"clip eco: {net} has no driver in the changed netlist and no match in the base")
        name, pin = patched.driver[net]
        if patched.is_buffer(name):
            self.refs[net] = self.ref(patched.cells[name]["pins"]["A"])
            return self.refs[net]

        # A copy of the cell, named after its unit
        copy = self.new_name(unit_prefix(name))
        self.refs[net] = f"new:{copy}:{pin}"
        connections = []
        for input_pin, source in sorted(patched.cells[name]["pins"].items()):
            if input_pin in OUTPUT_PINS:
                continue
            connections.append((input_pin, self.ref(source)))
        self.cells.append(copy)
        self.lines.append(f"cell {copy} {patched.cells[name]['master']}")
        for input_pin, reference in connections:
            self.lines.append(f"pin {copy} {input_pin} {reference}")
        return self.refs[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed layout to be patched")
    parser.add_argument("--patched", required=True, help="changed synthesized netlist")
    parser.add_argument("--points", required=True, help="points that differ, from the equivalence checker")
    parser.add_argument("--liberty", required=True, help="cell library with the cells' functions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = Netlist(args.layout)
    patched = Netlist(args.patched)
    functions = cell_functions(args.liberty)
    leaves = {}
    base_values = Simulation(base, functions, leaves)
    patched_values = Simulation(patched, functions, leaves)
    patch = Patch(base, patched, base_values, patched_values)

    # Points that differ: register pins and output ports by name, and the
    # registers that only the changed netlist has
    changed_pins = []
    changed_ports = []
    for line in open(args.points):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "pin":
            changed_pins.append((words[1], words[2]))
        elif words[0] == "port":
            changed_ports.append(words[1])
        elif words[0] == "register":
            patch.new_registers.setdefault(register_key(words[1]), words[1])

    # The checker does not compare in full a port that rests on a new
    # register, so every such port counts as changed
    new_leaves = 0
    for key, name in patch.new_registers.items():
        for pin in patched.cells[name]["pins"]:
            if pin in OUTPUT_PINS:
                new_leaves |= patched_values.leaf_bit(("state", key, pin))
    for port in sorted(patched.outputs):
        patched_values.of(port)
        if port not in changed_ports and patched_values.support[port] & new_leaves:
            changed_ports.append(port)

    patched_registers = patched.registers()
    base_registers = base.registers()
    edits = []
    for register, pin in changed_pins:
        key = register_key(register)
        if key not in patched_registers or key not in base_registers:
            sys.exit(f"clip eco: changed register {register} is not in both netlists")
        net = patched.cells[patched_registers[key]]["pins"][pin]
        edits.append(f"reconnect {base_registers[key]} {pin} {patch.ref(net)}")
    for port in changed_ports:
        edits.append(f"port {port} {patch.ref(port)}")

    # New registers with their data, clock and clear, done last since their
    # cones may reach further new registers. The clock and the clear join
    # the trees of the base registers whose pin has the same function, so
    # those registers are listed as peers.
    peers = {}
    peer_lines = []

    def peer_group(net):
        key = (patch.patched_values.of(net), patch.patched_values.support[net])
        if key not in peers:
            names = []
            for base_name in sorted(base_registers.values()):
                for pin, base_net in base.cells[base_name]["pins"].items():
                    if pin == control_pin and (patch.base_values.of(base_net),
                                               patch.base_values.support[base_net]) == key:
                        names.append(base_name)
            if not names:
                sys.exit(f"clip eco: no base register has a {control_pin} pin like {net}")
            peers[key] = f"group{len(peers)}"
            peer_lines.append(f"peers {peers[key]} {' '.join(names)}")
        return f"peers:{peers[key]}"

    done = set()
    registers = []
    while True:
        pending = [key for key in sorted(patch.new_registers) if key not in done]
        if not pending:
            break
        for key in pending:
            done.add(key)
            name = patch.new_registers[key]
            cell = patched.cells[name]
            registers.append(f"register {name} {cell['master']}")
            for pin, net in sorted(cell["pins"].items()):
                if pin in OUTPUT_PINS:
                    continue
                if pin in ("CLK", "RESET_B"):
                    control_pin = pin
                    registers.append(f"connect {name} {pin} {peer_group(net)}")
                else:
                    registers.append(f"connect {name} {pin} {patch.ref(net)}")

    with open(args.out, "w") as handle:
        handle.write(f"# changed pins {len(changed_pins)}, ports {len(changed_ports)}, "
                     f"new registers {len(done)}, new cells {len(patch.cells)}\n")
        for line in peer_lines + registers + patch.lines + edits:
            handle.write(line + "\n")
    print(f"clip eco: {len(changed_pins)} register pins and {len(changed_ports)} ports changed, "
          f"{len(done)} new registers, {len(patch.cells)} cells copied")


if __name__ == "__main__":
    main()
