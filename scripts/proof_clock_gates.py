# ----------------------------------------------------------------------------
# proof_clock_gates.py  Clock gates of a flat RTLIL netlist as enables
# ----------------------------------------------------------------------------
"""Flops behind the kit's clock gates as enabled flops on the gates' clock.

The gate's latch holds its enable while the clock is low, so with an enable
launched on that clock the gated flop takes D at exactly the edges where the
enable is 1. Anything else is refused: test enable not tied to 0, or a gated
clock that reaches more than the clock pin of a rising-edge flop.
"""

import argparse
import re
import sys

GATE_TYPE = r"\ICGx1_ASAP7_75t_L"


def fail(message):
    print(f"FAIL proof_clock_gates: {message}")
    sys.exit(1)


def parse_cells(lines):
    """Cells as dicts with their line span, type, name and connections."""
    cells = []
    index = 0
    while index < len(lines):
        match = re.match(r"^  cell (\S+) (\S+)$", lines[index])
        if not match:
            index += 1
            continue
        cell = {"start": index, "type": match.group(1), "name": match.group(2), "connect": {}, "parameter": {}}
        index += 1
        while lines[index].strip() != "end":
            field = re.match(r"^    (connect|parameter) (\S+) (.+)$", lines[index])
            if field:
                cell[field.group(1)][field.group(2)] = field.group(3)
            index += 1
        cell["end"] = index
        cells.append(cell)
        index += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="flat RTLIL netlist with the gates as black boxes")
    parser.add_argument("target", help="RTLIL netlist written with enables")
    arguments = parser.parse_args()

    lines = open(arguments.source).read().split("\n")
    cells = parse_cells(lines)

    # Gates by gated clock
    gates = {}
    for cell in cells:
        if cell["type"] != GATE_TYPE:
            continue
        ports = cell["connect"]
        test_enable = ports.get(r"\SE")
        if test_enable != "1'0":
            fail(f"{cell['name']} has test enable {test_enable}, not 1'0")
        gates[ports[r"\GCLK"]] = (ports[r"\CLK"], ports[r"\ENA"])
    if not gates:
        fail(f"no {GATE_TYPE[1:]} in {arguments.source}")
    gate_count = len(gates)

    # Whole-net aliases of a gated clock are gated clocks too, and go
    aliases = set()
    grown = True
    while grown:
        grown = False
        for index, line in enumerate(lines):
            connect = re.match(r"^  connect (\S+) (\S+)$", line)
            if not connect or index in aliases:
                continue
            left, right = connect.groups()
            for name, other in ((left, right), (right, left)):
                if name in gates and re.match(r"^\\\S+$", other):
                    gates.setdefault(other, gates[name])
                    aliases.add(index)
                    grown = True
                    break

    # Every use of a gated clock must be a flop's clock pin
    flops = 0
    replaced = {}
    for cell in cells:
        if cell["type"] == GATE_TYPE:
            continue
        for port, signal in cell["connect"].items():
            if signal not in gates:
                if any(name in signal.split() for name in gates):
                    fail(f"{cell['name']} port {port} takes part of a gated clock: {signal}")
                continue
            if cell["type"] != "$dff" or port != r"\CLK":
                fail(f"{cell['type']} {cell['name']} port {port} takes gated clock {signal}")
            if cell["parameter"].get(r"\CLK_POLARITY") not in ("1", "1'1"):
                fail(f"{cell['name']} takes gated clock {signal} on its falling edge")
            clock, enable = gates[signal]
            replaced[cell["start"]] = (clock, enable)
            flops += 1

    for index, line in enumerate(lines):
        connect = re.match(r"^  connect (.+)$", line)
        if index not in aliases and connect and any(name in connect.group(1).split() for name in gates):
            fail(f"a gated clock has another name: {line.strip()}")

    # Rewrite
    output = []
    skip_until = -1
    gate_starts = {cell["start"]: cell["end"] for cell in cells if cell["type"] == GATE_TYPE}
    for index, line in enumerate(lines):
        if index <= skip_until or index in aliases:
            continue
        if index in gate_starts:
            while output and output[-1].startswith("  attribute "):
                output.pop()
            skip_until = gate_starts[index]
            continue
        if index in replaced:
            clock, enable = replaced[index]
            output.append(line.replace("cell $dff ", "cell $dffe ", 1))
            output.append("    parameter \\EN_POLARITY 1")
            output.append(f"    connect \\EN {enable}")
            continue
        if re.match(r"^    connect \\CLK (\S+)$", line) and line.split()[-1] in gates:
            output.append(f"    connect \\CLK {gates[line.split()[-1]][0]}")
            continue
        output.append(line)

    open(arguments.target, "w").write("\n".join(output))
    print(f"proof_clock_gates: {gate_count} gates, {flops} flops on their enables")


if __name__ == "__main__":
    main()
