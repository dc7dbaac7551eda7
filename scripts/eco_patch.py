#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py  Netlist patch from a resynthesized level
# ----------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import json
import re
import sys
from pathlib import Path

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
# Rounds of patterns: words ANDed (towards 0) or ORed (towards 1), the first
# uniform, and a last round in which each leaf leans its own way
LEANS = [(1, 0), (4, 0), (4, 1), (2, 0), (2, 1), (3, 0), (3, 1)]
ROUNDS = len(LEANS) + 1
CONSTANTS = {"1'b0": "0", "1'h0": "0", "1'b1": "1", "1'h1": "1"}
FUNCTION_TEXT = {}


def fail(text):
    print(f"FAIL eco_patch: {text}")
    sys.exit(1)


# ============================================================================
# Netlist reading
# ============================================================================

class Netlist:
    def __init__(self, path, top):
        text = Path(path).read_text()
        match = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
        if not match:
            fail(f"no module {top} in {path}")
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        alias = {}
        for statement in match[1].split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("wire", "//", "(")) or statement.startswith("/*"):
                continue
            port = re.fullmatch(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
            if port:
                direction, high, low, name = port.groups()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in
                                                     range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                for bit in bits:
                    self.ports[bit] = direction
                continue
            assign = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if assign:
                alias[net_name(assign[1])] = net_name(assign[2])
                continue
            cell = re.fullmatch(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
            if not cell:
                fail(f"unparsed statement in {path}: {statement[:80]}")
            master, name, body = cell.groups()
            pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body) if net}
            self.cells[net_name(name)] = (master, pins)
        self.alias = alias
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


def support(netlist, net):
    """Registers, clock gates and ports that a net's logic reads"""
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current in CONSTANTS:
            continue
        seen.add(current)
        if current not in netlist.driver:
            leaves.add(current)
            continue
        name, _ = netlist.driver[current]
        master, pins = netlist.cells[name]
        if sequential(master):
            leaves.add(name)
            continue
        stack.extend(n for p, n in pins.items() if p not in OUTPUTS)
    return leaves


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def function(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x(p?\d+)f?$", "", base)


def sequential(master):
    return function(master).startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC"))


def transparent(master):
    return function(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


# ============================================================================
# Cell functions and random simulation
# ============================================================================

def cell_functions(paths):
    """Output pin functions of the kit's combinational cells, as Liberty
    gives them, by cell name"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            cell = pin = None
            for line in channel:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match[1]
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match[1]
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = python_function(match[1])
                    FUNCTION_TEXT.setdefault(cell, {})[pin] = match[1]
    return functions


def python_function(text):
    if text.strip() in ("0", "1"):
        return compile("MASK" if text.strip() == "1" else "0", text, "eval")
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    if re.search(r"[^\w\s&|~()]", expression):
        fail(f"unread cell function {text}")
    return compile(expression.strip(), text, "eval")


class Simulation:
    """Values of every net over PATTERNS random patterns, as bits of an
    integer. Registers, clock gates, ports and constants are the leaves, and
    each leaf takes the same values in every netlist, by name."""

    def __init__(self, netlist, functions, patterns):
        self.netlist = netlist
        self.functions = functions
        self.width = patterns
        self.patterns = patterns * ROUNDS
        self.mask = (1 << self.patterns) - 1
        self.memo = {}

    def random(self, key):
        """A leaf's values: uniform in the first round, then with every leaf
        leaning to 0 or to 1 alike, so that wide gates switch too, then each
        leaf leaning its own way"""
        value = 0
        for round_number in range(ROUNDS):
            words = [self.word(key, round_number, index) for index in range(4)]
            if round_number < len(LEANS):
                count, towards = LEANS[round_number]
            else:
                choice = self.word(key, round_number, "lean") % 6
                count, towards = 2 + choice % 3, (0 if choice < 3 else 1)
            bits = words[0]
            for word in words[1:count]:
                bits = bits & word if towards == 0 else bits | word
            value |= bits << (round_number * self.width)
        return value

    def word(self, key, round_number, index):
        data = b""
        counter = 0
        while len(data) * 8 < self.width:
            data += hashlib.sha256(f"{key}/{round_number}/{index}/{counter}".encode()).digest()
            counter += 1
        return int.from_bytes(data, "little") & ((1 << self.width) - 1)

    def balanced(self, value):
        """A net whose first, uniform round is neither nearly always 0 nor
        nearly always 1 can stand for another of the same values."""
        ones = bin(value & ((1 << self.width) - 1)).count("1")
        return self.width // 16 <= ones <= self.width - self.width // 16

    def leaf(self, net):
        if net in CONSTANTS:
            return self.mask if CONSTANTS[net] == "1" else 0
        if net not in self.netlist.driver:
            if net in self.netlist.ports:
                return self.random(("port", net))
            fail(f"net {net} has no driver")
        name, pin = self.netlist.driver[net]
        master, _ = self.netlist.cells[name]
        if sequential(master):
            return self.random(("register", name, pin))
        return None

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = {p: n for p, n in pins.items() if p not in OUTPUTS}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if master not in self.functions or pin not in self.functions[master]:
                fail(f"no function for {master}/{pin}")
            values = {p: self.memo[n] for p, n in inputs.items()}
            values["MASK"] = self.mask
            self.memo[current] = eval(self.functions[master][pin], {}, values) & self.mask
            stack.pop()
        return self.memo[net]


# ============================================================================
# Patch
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--final", required=True, help="final netlist of the frozen layout, whose nets the patch may read")
    parser.add_argument("--prefix", required=True, help="name prefix of the copied gates and their nets")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty, for the cells' functions")
    parser.add_argument("--patterns", type=int, default=1024)
    parser.add_argument("--spares", help="name prefix of spare cells, which are no part of the function")
    parser.add_argument("--logic", help="also write the patch's gates as a Verilog module, with a JSON key of its ports")
    args = parser.parse_args()

    old = final = Netlist(args.final, args.top)
    new = Netlist(args.new, args.top)
    functions = cell_functions(args.liberty)
    old_signatures = Simulation(old, functions, args.patterns)
    new_signatures = Simulation(new, functions, args.patterns)

    # Every net of the frozen design that the layout still drives, by signature
    available = {}
    for net, (name, pin) in sorted(old.driver.items()):
        if name in final.cells and final.cells[name][1].get(pin) is not None:
            value = old_signatures.of(net)
            if old_signatures.balanced(value) or sequential(old.cells[name][0]):
                available.setdefault(value, []).append((name, pin))
    for net, direction in sorted(old.ports.items()):
        if direction == "input":
            available.setdefault(old_signatures.of(net), []).append(("port", net))

    # Registers and clock gates whose inputs changed, and new ones
    changed = []
    added = []
    for name, (master, pins) in sorted(new.cells.items()):
        if not sequential(master):
            continue
        if name not in old.cells:
            added.append(name)
            continue
        old_master, old_pins = old.cells[name]
        if function(old_master).startswith("ICG") != function(master).startswith("ICG"):
            fail(f"register {name} is a {master} in the patch and a {old_master} before it")
        for pin, net in sorted(pins.items()):
            if pin in OUTPUTS:
                continue
            if pin not in old_pins or new_signatures.of(net) != old_signatures.of(old_pins[pin]):
                changed.append((name, pin))
    for name in added:
        if name in final.cells:
            fail(f"new register {name} is already in the layout")
    removed = sorted(name for name, (master, _) in old.cells.items()
                     if sequential(master) and name not in new.cells
                     and not (args.spares and name.startswith(args.spares)))
    if removed:
        fail(f"{len(removed)} registers of the frozen design are gone, such as {removed[0]}")

    # The cones: gates of the patch between the changed inputs and nets that
    # the layout already has
    gates = {}
    nets = {}

    # A net that reads a new register is never taken for a net of the layout:
    # a rare case, such as a full counter, may be all that sets them apart.
    fresh = {}

    def reads_new(net):
        if net in fresh:
            return fresh[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in fresh:
                stack.pop()
                continue
            if current in CONSTANTS or current not in new.driver:
                fresh[current] = False
                stack.pop()
                continue
            name, _ = new.driver[current]
            master, pins = new.cells[name]
            if sequential(master):
                fresh[current] = name in added
                stack.pop()
                continue
            inputs = [n for p, n in pins.items() if p not in OUTPUTS]
            missing = [n for n in inputs if n not in fresh]
            if missing:
                stack.extend(missing)
                continue
            fresh[current] = any(fresh[n] for n in inputs)
            stack.pop()
        return fresh[net]

    def reference(net):
        """A changed register's input or a copied gate's input, as the layout
        sees it: an existing pin, a port, a constant, or a copied net."""
        if net in CONSTANTS:
            return ("constant", CONSTANTS[net])
        signature = new_signatures.of(net)
        if signature in available and not reads_new(net):
            wanted = support(new, net)
            for name, pin in available[signature]:
                if name == "port":
                    if wanted == {pin}:
                        return ("port", pin)
                elif wanted == support(final, final.cells[name][1][pin]):
                    return ("pin", name, pin)
        name, pin = new.driver[net]
        master, pins = new.cells[name]
        if sequential(master):
            if name in added:
                return ("new", nets.setdefault(net, f"{args.prefix}net_{len(nets)}"))
            fail(f"register output {name}/{pin} is not in the layout")
        if name not in gates:
            gates[name] = None
            gates[name] = (master, {p: reference(n) if p not in OUTPUTS else None for p, n in sorted(pins.items())})
        return ("new", nets.setdefault(net, f"{args.prefix}net_{len(nets)}"))

    sys.setrecursionlimit(100000)
    rewired = [(name, pin, reference(new.cells[name][1][pin])) for name, pin in changed]
    flops = []
    for name in added:
        master, pins = new.cells[name]
        inputs = {pin: reference(net) for pin, net in sorted(pins.items()) if pin not in OUTPUTS and pin != "CLK"}
        clock = new_signatures.of(pins["CLK"])
        outputs = {pin: nets.setdefault(net, f"{args.prefix}net_{len(nets)}")
                   for pin, net in sorted(pins.items()) if pin in OUTPUTS}
        sharing = sorted(other for other, (other_master, other_pins) in old.cells.items()
                         if function(other_master).startswith(("DFF", "SDF")) and "CLK" in other_pins
                         and old_signatures.of(other_pins["CLK"]) == clock and other in final.cells)
        if not sharing:
            fail(f"no register of the layout shares the clock of new register {name}")
        flops.append((name, master, inputs, outputs, sharing))

    # Gate outputs by their copied nets
    for name, (master, pins) in gates.items():
        for pin, net in new.cells[name][1].items():
            if pin in OUTPUTS:
                pins[pin] = ("new", nets.setdefault(net, f"{args.prefix}net_{len(nets)}"))

    # ========================================================================
    # Tcl patch
    # ========================================================================

    def tcl_ref(ref):
        return "{" + " ".join(tcl_word(part) for part in ref) + "}"

    lines = ["# Written by scripts/eco_patch.py; do not edit.", ""]
    lines.append("set patch_nets {")
    for net in sorted(set(nets.values()), key=lambda n: int(n.rsplit("_", 1)[1])):
        lines.append(f"    {net}")
    lines.append("}")
    lines.append("set patch_gates {")
    for name, (master, pins) in sorted(gates.items()):
        pin_list = " ".join(f"{pin} {tcl_ref(ref)}" for pin, ref in sorted(pins.items()))
        lines.append(f"    {{{tcl_word(args.prefix + name)} {master} {{{pin_list}}}}}")
    lines.append("}")
    lines.append("set patch_flops {")
    for name, master, inputs, outputs, sharing in flops:
        pin_list = " ".join(f"{pin} {tcl_ref(ref)}" for pin, ref in sorted(inputs.items()))
        pin_list += " " + " ".join(f"{pin} {{new {net}}}" for pin, net in sorted(outputs.items()))
        lines.append(f"    {{{tcl_word(name)} {master} {{{pin_list.strip()}}} {{{' '.join(tcl_word(s) for s in sharing)}}}}}")
    lines.append("}")
    lines.append("set patch_rewired {")
    for name, pin, ref in rewired:
        lines.append(f"    {{{tcl_word(name)} {pin} {tcl_ref(ref)}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    if args.logic:
        write_logic(args.logic, gates, flops, rewired)

    summary = [f"registers with changed inputs: {len(changed)}",
               *[f"  {name}/{pin}" for name, pin in changed],
               f"new registers: {len(added)}",
               *[f"  {name}" for name in added],
               f"copied gates: {len(gates)}",
               *[f"  {function(master):10s} {name}" for name, (master, _) in sorted(gates.items())]]
    Path(args.summary).write_text("\n".join(summary) + "\n")
    print(f"eco_patch: {len(changed)} changed register inputs, {len(added)} new registers, {len(gates)} gates to copy")


def write_logic(path, gates, flops, rewired):
    """The patch's gates as one combinational module. Its inputs are the
    layout's pins and ports and the new registers' outputs that the gates
    read; its outputs are the changed registers' new inputs and the new
    registers' inputs. The key file names each port's reference."""
    inputs = {}
    outputs = []
    wires = set()

    def operand(ref):
        if ref[0] == "constant":
            return "1'b" + ref[1]
        if ref[0] == "new" and ref[1] in produced:
            wires.add(ref[1])
            return ref[1]
        key = json.dumps(ref)
        if key not in inputs:
            inputs[key] = f"in_{len(inputs)}"
        return inputs[key]

    produced = {pins[pin][1] for _, (master, pins) in gates.items() for pin in pins if pin in OUTPUTS}
    statements = []
    for name, (master, pins) in sorted(gates.items()):
        for pin, ref in sorted(pins.items()):
            if pin not in OUTPUTS:
                continue
            text = FUNCTION_TEXT.get(master, {}).get(pin)
            if text is None:
                fail(f"no function of {master}/{pin}")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b",
                                lambda m: operand(pins[m[1]]) if m[1] in pins else fail(f"{master}: pin {m[1]}"),
                                text.replace("!", "~").replace("*", "&").replace("+", "|"))
            statements.append(f"  assign {ref[1]} = {expression};")
    for name, pin, ref in rewired:
        outputs.append((f"out_{len(outputs)}", ["rewired", name, pin], operand(ref)))
    for name, master, inputs_of, outputs_of, sharing in flops:
        for pin, ref in sorted(inputs_of.items()):
            outputs.append((f"out_{len(outputs)}", ["flop", name, pin], operand(ref)))
    ports = [*inputs.values(), *[port for port, _, _ in outputs]]
    text = [f"module eco_logic ({', '.join(ports)});",
            *[f"  input {port};" for port in inputs.values()],
            *[f"  output {port};" for port, _, _ in outputs],
            *[f"  wire {wire};" for wire in sorted(wires)],
            *statements,
            *[f"  assign {port} = {value};" for port, _, value in outputs],
            "endmodule"]
    Path(path).write_text("\n".join(text) + "\n")
    key = {"inputs": {port: json.loads(ref) for ref, port in inputs.items()},
           "outputs": {port: target for port, target, _ in outputs},
           "flops": {name: {"master": master, "sharing": sharing,
                            "outputs": {pin: net for pin, net in outputs_of.items()}}
                     for name, master, inputs_of, outputs_of, sharing in flops}}
    Path(path).with_suffix(".json").write_text(json.dumps(key, indent=1) + "\n")


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) else text


if __name__ == "__main__":
    main()
