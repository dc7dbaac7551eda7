#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py  Scan shift simulation through every chain of a level
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
FLAVORS = ["L", "SL"]


def fail(text):
    print(f"FAIL scan_flush: {text}")
    sys.exit(1)


def chain_lengths(folder):
    lengths = {}
    for path in Path(folder).glob("chain_*.txt"):
        chain = int(re.fullmatch(r"chain_(\d+)\.txt", path.name)[1])
        lengths[chain] = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if not lengths:
        fail(f"no chain lists (chain_N.txt) in {folder}")
    return lengths


def ports_of(netlist, top):
    text = Path(netlist).read_text()
    header = re.search(rf"^module {re.escape(top)}\b.*?\);(.*?)^\s*(?:wire|[A-Za-z]\w*\s+\\?\S+\s*\()", text, re.S | re.M)
    if not header:
        fail(f"no module {top} in {netlist}")
    ports = {}
    for line in header[1].splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+);", line)
        if not match:
            fail(f"unparsed port line in {netlist}: {line.strip()}")
        direction, high, low, name = match.groups()
        ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
    return ports


# ============================================================================
# Cell models
# ============================================================================

# The kit's models are RVT only, so each flavor gets a renamed copy. The flops'
# timing checks drive their delayed_* inputs, which are tied straight to the
# pins here, and QN gets 10 ps so that no flop behind a deeper clock branch
# sees its neighbour's new value in the same time step.
def write_models(path):
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    primitives, modules = {}, []
    for name in KIT_MODELS:
        text = (folder / name).read_text()
        for primitive in re.findall(r"^primitive\b.*?^endprimitive", text, re.S | re.M):
            primitives[primitive.split()[1]] = primitive
        body = re.sub(r"^primitive\b.*?^endprimitive", "", text, flags=re.S | re.M)
        body = re.sub(r"^(\s*)wire (delayed_.*);", lambda match: match[0] + "".join(
            f" assign {name} = {name[8:]};" for name in re.findall(r"delayed_\w+", match[2]) if "__" not in name), body, flags=re.M)
        body = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", body)
        body = re.sub(r"^\s*specify\b.*?^\s*endspecify", "", body, flags=re.S | re.M)
        modules.append(body)
    text = "`timescale 1ns/10ps\n" + "\n".join(primitives.values()) + "\n"
    for flavor in FLAVORS:
        text += "\n".join(modules).replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}") + "\n"
    Path(path).write_text(text)


# A stuck scan input on one flop, the fault that the bad case plants
def plant_stuck(netlist, flop, out):
    text = Path(netlist).read_text()
    escaped = "\\" + flop + " "
    at = text.find(escaped + " (")
    if at < 0:
        at = text.find(flop + " (")
    if at < 0:
        fail(f"the planted fault names {flop}, which is not in {netlist}")
    end = text.index(");", at)
    instance = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[at:end])
    Path(out).write_text(text[:at] + instance + text[end:])


# ============================================================================
# Testbench
# ============================================================================

def write_bench(path, top, ports, clocks, held, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_flush_tb;"]
    connections = []
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
        connections.append(f".{name}({name})")
    lines.append(f"  reg [{ports['scan_in'][1] - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("  integer cycle, response;")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("  initial begin")
    for name, (direction, width) in ports.items():
        if direction == "input":
            lines.append(f"    {name} = {held.get(name, 0)};")
    lines.append('    $readmemb("stimulus.txt", stimulus);')
    lines.append('    response = $fopen("response.txt", "w");')
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = stimulus[cycle];")
    lines.append("      #5 " + " ".join(f"{clock} = 1;" for clock in clocks))
    lines.append("      #5 " + " ".join(f"{clock} = 0;" for clock in clocks))
    lines.append('      $fdisplay(response, "%b", scan_out);')
    lines.append("    end")
    lines.append("    $fclose(response);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True, help="folder of the level's chain_N.txt")
    parser.add_argument("--block-chains", help="folder of the hardened block's chain_N.txt")
    parser.add_argument("--passed", help="LOW-HIGH: chains that run through the blocks, in block order")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--bits", type=int, default=256, help="bits compared at each scan output")
    parser.add_argument("--stuck", help="CHAIN:INDEX, plant a stuck scan input on that flop")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", help="simulator command, run in the work folder with the files appended")
    parser.add_argument("--spares", help="name prefix of the level's spare flops, which stay off the chains")
    args = parser.parse_args()

    for netlist in args.netlist:
        if not Path(netlist).is_file():
            fail(f"no netlist {netlist}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Chains and their lengths
    chains = chain_lengths(args.chains)
    lengths = {chain: len(flops) for chain, flops in chains.items()}
    if args.passed:
        block = chain_lengths(args.block_chains)
        low, high = map(int, args.passed.split("-"))
        for chain in range(low, high + 1):
            lengths[chain] = len(block[(chain - low) % len(block)])
    ports = ports_of(args.netlist[0], args.top)
    width = ports.get("scan_in", ("", 0))[1]
    if sorted(lengths) != list(range(width)) or ports.get("scan_out", ("", 0))[1] != width:
        fail(f"chains {sorted(lengths)} do not match the {width} scan ports of {args.top}")

    # Every listed flop must be an instance of the netlists, which fails
    # chain lists of another layout run early.
    names = set()
    for netlist in args.netlist:
        names |= {name.lstrip("\\") for name in re.findall(r"^\s*SDF\w+\s+(\S+)\s*\(", Path(netlist).read_text(), re.M)}
    for chain, flops in sorted(chains.items()):
        missing = [flop for flop in flops if flop not in names]
        if missing:
            fail(f"{len(missing)} flops of chain {chain} are no scan flops of the netlists, such as {missing[0]}")

    # Every scan flop of the level's own netlist is on a chain, but its spare
    # flops, whose inputs and clock are tied low until a metal change uses
    # them; those are listed by name.
    own = {name.lstrip("\\") for name in re.findall(r"^\s*SDF\w+\s+(\S+)\s*\(", Path(args.netlist[0]).read_text(), re.M)}
    chained = {flop for flops in chains.values() for flop in flops}
    outside = sorted(own - chained)
    spares = [name for name in outside if args.spares and name.startswith(args.spares)]
    others = [name for name in outside if name not in spares]
    if others:
        fail(f"{len(others)} scan flops of {args.top} are on no chain, such as {others[0]}")
    for name in spares:
        print(f"note: {name} is a spare flop, outside the chains (inputs and clock tied low)")
    if spares:
        print(f"note: {len(spares)} spare flops of {args.top} outside the chains")

    netlists = [str(Path(netlist).resolve()) for netlist in args.netlist]
    if args.stuck:
        chain, index = map(int, args.stuck.split(":"))
        plant_stuck(netlists[0], chains[chain][index], work / "faulty.v")
        netlists[0] = str((work / "faulty.v").resolve())
        print(f"note: scan input of {chains[chain][index]} (chain {chain}, flop {index}) held at 0")

    # Stimulus: random bits on every chain
    cycles = max(lengths.values()) + args.bits
    generator = random.Random(args.seed)
    stimulus = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    (work / "stimulus.txt").write_text("".join("".join(str(row[bit]) for bit in reversed(range(width))) + "\n"
                                               for row in stimulus))
    held = dict(item.split("=") for item in args.hold)
    held |= {"scan_en": 1, "test_mode": 1}
    write_bench(work / "bench.v", args.top, ports, args.clocks, held, cycles)
    write_models(work / "cells.v")

    # Simulation: Icarus, or the command that --simulate gives, which is
    # handed the files and must leave response.txt in the work folder
    files = ["cells.v", "bench.v", *netlists]
    if args.simulate:
        steps = [("simulation", shlex.split(args.simulate) + files)]
    else:
        steps = [("compile", ["iverilog", "-g2005", "-o", "flush.vvp", "-s", "scan_flush_tb", *files]),
                 ("simulation", ["vvp", "-n", "flush.vvp"])]
    (work / "response.txt").unlink(missing_ok=True)
    for step, command in steps:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True)
        (work / f"{step}.log").write_text(result.stdout + result.stderr)
        if result.returncode:
            fail(f"the {step} ended with {result.returncode}; see {work / step}.log")
    response = (work / "response.txt").read_text().split()
    if len(response) != cycles:
        fail(f"{len(response)} of {cycles} cycles in {work / 'response.txt'}")

    # Each flop inverts, so a chain of L flops gives the input L cycles back,
    # inverted if L is odd.
    failed = []
    for chain, length in sorted(lengths.items()):
        wrong = 0
        first = None
        for cycle in range(length - 1, cycles):
            seen = response[cycle][width - 1 - chain]
            expected = str(stimulus[cycle - length + 1][chain] ^ (length & 1))
            if seen != expected:
                wrong += 1
                first = cycle if first is None else first
        compared = cycles - length + 1
        verdict = "PASS" if not wrong else "FAIL"
        print(f"{verdict} chain {chain}: {length} flops, {compared - wrong} of {compared} bits"
              + (f", first miss at cycle {first}" if wrong else ""))
        if wrong:
            failed.append(chain)
    summary = (f"{args.top}, {len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops,"
               f" {sum(lengths.values())} flops, {cycles} shift cycles")
    if failed:
        fail(f"{summary}; {len(failed)} chains wrong: {failed}")
    print(f"PASS scan_flush: {summary}")


if __name__ == "__main__":
    main()
