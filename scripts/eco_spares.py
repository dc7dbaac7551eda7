#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_spares.py  Bind an ECO's mapped logic to the nearest spare cells
# ----------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_")
OUTPUTS = {"Y", "QN", "Q"}


def fail(text):
    print(f"FAIL eco_spares: {text}")
    sys.exit(1)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def placed_cells(def_path, sizes):
    """Centre in um and master of every placed cell, by name as the DEF
    gives it without escapes"""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    cells = {}
    for statement in section[1].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            name, master, x, y = match.groups()
            width, height = sizes.get(master, (0.0, 0.0))
            cells[name.replace("\\", "")] = (master, int(x) / units + width / 2, int(y) / units + height / 2)
    return cells


def read_mapped(path):
    """Cells of the mapped module: name, master and pins by net"""
    text = Path(path).read_text()
    body = re.search(r"^module eco_logic\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        fail(f"no module eco_logic in {path}")
    cells = []
    aliases = {}
    for statement in body[1].split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("input", "output", "wire", "(")):
            continue
        assign = re.fullmatch(r"assign (\S+) = (\S+)", statement)
        if assign:
            aliases[assign[1]] = assign[2]
            continue
        cell = re.fullmatch(r"(\w+) (\S+) \((.*)\)", statement)
        if not cell:
            fail(f"unread statement in {path}: {statement[:80]}")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", cell[3]))
        cells.append((cell[2].lstrip("\\"), cell[1], pins))
    return cells, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mapped", required=True, help="the patch's logic mapped onto the spare kinds")
    parser.add_argument("--key", required=True, help="the JSON key of the logic's ports")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flop", required=True, help="the spare flops' cell")
    parser.add_argument("--reach", type=float, required=True, help="farthest spare to take, in um")
    parser.add_argument("--prefix", required=True, help="name prefix of the new nets")
    parser.add_argument("--out", required=True, help="Tcl file of the binding")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    key = json.loads(Path(args.key).read_text())
    cells, aliases = read_mapped(args.mapped)
    placed = placed_cells(args.def_path, macro_sizes(args.lef))

    # Free spares by master: a spare whose output drives a net is in use
    # since an earlier change of the same layout.
    driving = set()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", Path(args.def_path).read_text(), re.S | re.M)
    if not nets:
        fail(f"no nets in {args.def_path}")
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", nets[1]):
        if pin in OUTPUTS:
            driving.add(inst.replace("\\", ""))
    free = {}
    for name, (master, x, y) in placed.items():
        if SPARE.match(name) and not master.startswith("TIE") and name not in driving:
            free.setdefault(master, []).append((name, x, y))

    def take(master, x, y, what):
        candidates = free.get(master, [])
        if not candidates:
            fail(f"no spare {master} is left for {what}")
        best = min(candidates, key=lambda c: (math.hypot(c[1] - x, c[2] - y), c[0]))
        distance = math.hypot(best[1] - x, best[2] - y)
        if distance > args.reach:
            fail(f"no spare {master} within {args.reach:g} um of ({x:.1f}, {y:.1f}) for {what};"
                 f" the nearest is {best[0]} at {distance:.1f} um")
        candidates.remove(best)
        return best

    # Net of the logic to a reference in the layout: an input port's pin or
    # port, or a net of the patch
    def resolve(net):
        seen = 0
        while net in aliases and seen < 100:
            net = aliases[net]
            seen += 1
        return net

    inputs = key["inputs"]
    outputs = {port: target for port, target in key["outputs"].items()}
    net_of_port = {}
    for port in outputs:
        net_of_port[resolve(port)] = port

    def reference(net):
        net = resolve(net)
        if net in ("1'b0", "1'h0"):
            return ["constant", "0"]
        if net in ("1'b1", "1'h1"):
            fail("the mapped logic needs a constant 1, which no cluster holds")
        if net in inputs:
            return inputs[net]
        return ["new", f"{args.prefix}map_{re.sub(r'[^A-Za-z0-9_]', '_', net)}"]

    def point(ref, bound):
        if ref[0] == "pin" and ref[1] in placed:
            return placed[ref[1]][1:]
        if ref[0] == "new" and ref[1] in bound:
            return bound[ref[1]]
        return None

    # New registers first: at the mean of the layout pins that the patch reads
    anchors = [placed[ref[1]][1:] for ref in inputs.values() if ref[0] == "pin" and ref[1] in placed]
    if not anchors:
        fail("the patch reads no cell of the layout")
    centre = (sum(a[0] for a in anchors) / len(anchors), sum(a[1] for a in anchors) / len(anchors))
    bound = {}
    flops = []
    for name, flop in sorted(key["flops"].items()):
        spare = take(args.flop, *centre, f"register {name}")
        for pin, net in flop["outputs"].items():
            bound[net] = spare[1:]
        flops.append((name, spare, flop))

    # Gates, those with most placed neighbours first
    left = list(cells)
    gates = []
    while left:
        def known(cell):
            points = [point(reference(net), bound) for pin, net in cell[2].items()]
            return [p for p in points if p]
        cell = max(left, key=lambda c: (len(known(c)), c[0]))
        left.remove(cell)
        points = known(cell) or [centre]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        spare = take(cell[1], x, y, f"mapped gate {cell[0]}")
        for pin, net in cell[2].items():
            if pin in OUTPUTS:
                bound[reference(net)[1]] = spare[1:]
        gates.append((cell, spare))

    # ========================================================================
    # Tcl binding
    # ========================================================================

    def tcl_ref(ref):
        return "{" + " ".join("{" + part + "}" if re.search(r"[\s\[\]$\\{}\"]", part) else part
                              for part in ref) + "}"

    def word(text):
        return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) else text

    def target_ref(net):
        """A mapped net that drives a port of the logic names the target"""
        return reference(net)

    lines = ["# Written by scripts/eco_spares.py; do not edit.", ""]
    lines.append("set metal_gates {")
    for (name, master, pins), spare in gates:
        pin_list = " ".join(f"{pin} {tcl_ref(target_ref(net))}" for pin, net in sorted(pins.items()))
        lines.append(f"    {{{word(spare[0])} {master} {{{pin_list}}}}}")
    lines.append("}")
    lines.append("set metal_flops {")
    port_value = {port: reference(port) for port in outputs}
    for name, spare, flop in flops:
        d_port = [port for port, target in outputs.items() if target[0] == "flop" and target[1] == name]
        pins = {target[2]: port_value[port] for port, target in outputs.items()
                if target[0] == "flop" and target[1] == name}
        pins |= {pin: ["new", net] for pin, net in flop["outputs"].items()}
        pin_list = " ".join(f"{pin} {tcl_ref(ref)}" for pin, ref in sorted(pins.items()))
        lines.append(f"    {{{word(spare[0])} {word(name)} {{{pin_list}}} {{{' '.join(word(s) for s in flop['sharing'])}}}}}")
    lines.append("}")
    lines.append("set metal_rewired {")
    for port, target in sorted(outputs.items()):
        if target[0] == "rewired":
            lines.append(f"    {{{word(target[1])} {target[2]} {tcl_ref(port_value[port])}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    summary = [f"spare gates used: {len(gates)}", f"spare flops used: {len(flops)}"]
    for (name, master, pins), spare in gates:
        summary.append(f"  {spare[0]:28s} {master:22s} at ({spare[1]:.1f}, {spare[2]:.1f})")
    for name, spare, flop in flops:
        summary.append(f"  {spare[0]:28s} {args.flop:22s} at ({spare[1]:.1f}, {spare[2]:.1f}) for {name}")
    Path(args.summary).write_text("\n".join(summary) + "\n")
    print(f"eco_spares: {len(gates)} spare gates and {len(flops)} spare flops bound")


if __name__ == "__main__":
    main()
