#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_tiles.py  Workload power of each tile copy and its drop
# ----------------------------------------------------------------------------

import argparse
import csv
import glob
import gzip
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tile_ir  # noqa: E402

# Design specification, section 8.1
MOST_PCT = 3.0
SCALE = 1.25
TOP_SHARE_PCT = 1.8
TILE_SHARE_PCT = 0.6

TILES = [f"u_tile{number}" for number in range(8)]
SPINE = "spine"
WINDOWS = ("run", "peak")
PARTS = ("clock", "sequential", "combinational", "internal", "switching", "leakage", "total")


def fail(text):
    print(f"FAIL power_tiles: {text}")
    sys.exit(1)


tile_ir.fail = fail


def need(path):
    if not Path(path).is_file():
        fail(f"no {path}")
    return Path(path)


def report_of(path):
    report = json.loads(need(path).read_text())
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass" or "power_mw" not in report.get("figures", {}):
        fail(f"{path} holds no passed power check")
    return report


# ============================================================================
# Netlists as plain logic
# ============================================================================

# Liberty of the corner that sign-off takes power at, every flavor
def kit_libs(corner):
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lib/NLDM"
    libs = []
    for flavor in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(str(kit / f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_*.lib*")))
            if len(found) != 1:
                fail(f"{len(found)} Liberty files of {group} {flavor} {corner} in {kit}, not 1")
            libs.append(found[0])
    return libs


# Liberty groups of one cell, split at its top-level braces
def cell_groups(body):
    groups, depth, start = [], 0, None
    for match in re.finditer(r"[{}]", body):
        if match[0] == "{":
            if depth == 0:
                start = body.rfind("\n", 0, match.start()) + 1
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                groups.append(body[start:match.end()])
    return groups


CELL = re.compile(r"^ (\w+_ASAP7_75t_(?:L|R|SL)) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)


# Function of each used cell from its Liberty
def cell_functions(libs, netlists):
    used = set()
    for netlist in netlists:
        used |= {match[1] for match in CELL.finditer(need(netlist).read_text())}
    cells = {}
    for lib in libs:
        text = gzip.open(lib, "rt").read() if lib.endswith(".gz") else Path(lib).read_text()
        starts = [(match.start(), match[1]) for match in re.finditer(r"^  cell \((\w+)\) \{", text, re.M)]
        for index, (start, name) in enumerate(starts):
            if name in used and name not in cells:
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                cells[name] = cell_function(name, text[start:end])
    missing = sorted(used - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


def cell_function(name, text):
    cell = {"outputs": {}, "flop": None, "gate": "clock_gating_integrated_cell : latch_posedge_precontrol" in text}
    for group in cell_groups(text[text.index("{") + 1:]):
        head = group.split("{", 1)[0]
        pin = re.match(r"\s*pin \((\w+)\)", head)
        direction = re.search(r"direction : (\w+);", group)
        function = re.search(r'\b(?:state_)?function : "([^"]*)";', group)
        if pin and direction and direction[1] == "output":
            if not function:
                fail(f"output {pin[1]} of {name} has no function")
            cell["outputs"][pin[1]] = function[1]
        flop = re.match(r"\s*ff \((\w+),\s*(\w+)\)", head)
        if flop:
            cell["flop"] = (flop[1], flop[2], re.search(r'clocked_on : "(\w+)";', group)[1],
                            re.search(r'next_state : "([^"]*)";', group)[1])
        elif head.strip().startswith(("latch", "statetable")) and not cell["gate"]:
            fail(f"{name} holds a latch, which is not modelled here")
    return cell


# The netlist with every cell written out as its function, and its nets
# sampled for their activity. Verilator 5.046 builds neither the kit's cell
# models (UDP tables) nor, with its own tracing, the bench with both netlists
# in (internal errors), so the nets are counted by power_tiles.c.
def write_flat(netlist, cells, path):
    count, nets = 0, {}

    def expand(match):
        nonlocal count
        cell = cells[match[1]]
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match[3]):
            net = net.strip()
            pins[pin] = f"{net} " if net.startswith("\\") else net
            if net and not net[0].isdigit():
                nets.setdefault(pins[pin], None)
        count += 1
        state = f"so_state_{count}"
        names = dict(pins)
        lines = []
        if cell["flop"]:
            positive, negative, clock, following = cell["flop"]
            names.update({positive: state, negative: f"~{state}"})
            lines += [f"reg {state};", f"always @(posedge {term(clock, names)}) {state} <= {logic(following, names)};"]
        if cell["gate"]:
            names["IQ"] = state
            lines += [f"reg {state};",
                      f"always_latch if (!{term('CLK', names)}) {state} = {term('ENA', names)} | {term('SE', names)};"]
        for pin, function in cell["outputs"].items():
            if pins.get(pin):
                lines.append(f"assign {pins[pin]} = {logic(function, names)};")
        return " " + " ".join(lines)

    text = CELL.sub(expand, need(netlist).read_text())
    order = list(nets)
    sampler = ['import "DPI-C" context function void power_tiles_sample(input int index, input longint unsigned value);',
               "always @(hmt_tb.power_tiles_dump.tick) begin"]
    for word in range(0, len(order), 64):
        group = order[word:word + 64]
        sampler.append(f"  power_tiles_sample({word // 64}, 64'({{{', '.join(reversed(group))}}}));")
    sampler.append("end")
    if text.count("endmodule") != 1:
        fail(f"{netlist} holds {text.count('endmodule')} modules, not 1")
    text = text.replace("endmodule", "\n".join(sampler) + "\nendmodule")
    if not Path(path).is_file() or Path(path).read_text() != text:
        Path(path).write_text(text)
    return [net.strip().lstrip("\\") for net in order]


def term(pin, names):
    if pin not in names or not names[pin]:
        fail(f"pin {pin} of a cell is not connected")
    return f"({names[pin]})"


def logic(function, names):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if text.strip() in ("0", "1"):
        return f"1'b{text.strip()}"
    return re.sub(r"\b[A-Za-z_]\w*\b", lambda match: term(match[0], names), text)


# ============================================================================
# Workload with the final netlists of both levels
# ============================================================================

# The workload's run may carry more plusargs, such as the cases folder of a
# patched copy.
def bench_of(design):
    spec = json.loads(need(design).read_text())
    bench = spec.get("bench", {})
    runs = [run.split() for run in bench.get("plusargs", []) if "+test=workload" in run.split()]
    if len(runs) != 1:
        fail(f"the bench of {design} has {len(runs)} runs with +test=workload")
    return bench["top"], bench["files"], spec["clocks"][0]["period_ns"], runs[0]


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd).returncode
    return status, Path(log).read_text(errors="replace")


def figure(text, name, log):
    match = re.search(rf"^FIGURE {name} ([\d.]+)$", text, re.M)
    if not match:
        fail(f"no FIGURE {name} in {log}")
    return float(match[1])


# The workload runs once whole and once again up to the end of its pixel
# stream, sampling only the stream there.
def simulate(work, design, flats, threads):
    top, files, period, plusargs = bench_of(design)
    sim = work / "sim"
    sim.mkdir(parents=True, exist_ok=True)
    here = Path(__file__)
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique",
             "-j", str(threads), "--output-groups", str(threads), "--output-split-cfuncs", "1000",
             "--Mdir", str(sim / "obj"), "--top-module", top, "-o", "bench",
             *map(str, flats), *files, str(here.with_suffix(".sv")), str(here.with_suffix(".c"))]
    # The build takes about half an hour, so a current one is kept.
    binary = sim / "obj" / "bench"
    sources = [*flats, *files, here.with_suffix(".sv"), here.with_suffix(".c")]
    if binary.is_file() and binary.stat().st_mtime > max(Path(source).stat().st_mtime for source in sources):
        print(f"note: the simulator build in {sim} is current")
    else:
        status, text = run(build, sim / "build.log")
        if status or not binary.is_file():
            fail(f"the simulator build ended with {status}, see {sim / 'build.log'}")

    bench = [str(binary), "+verilator+seed+1", *plusargs, f"+period_ns={period}"]
    status, text = run(bench + [f"+power_counts={work / 'run.counts'}"], sim / "run.log")
    if status or not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"the workload did not pass ({status}), see {sim / 'run.log'}")
    start = figure(text, "workload_start_ns", sim / "run.log")
    end = figure(text, "workload_end_ns", sim / "run.log")
    cycles = figure(text, "cycles", sim / "run.log")

    status, text = run(bench + [f"+power_counts={work / 'peak.counts'}", f"+power_from_ns={start}",
                                f"+power_to_ns={end}"], sim / "peak.log")
    if status or f"power_tiles: samples to {end:.3f} ns" not in text:
        fail(f"the run of the pixel stream did not reach {end} ns, see {sim / 'peak.log'}")
    return {"period_ns": period, "start_ns": start, "end_ns": end, "cycles": int(cycles)}


# Density (per second) and duty of every net of each netlist instance
def read_counts(path, nets_of):
    lines = need(path).read_text().splitlines()
    result, index = {}, 0
    while index < len(lines):
        head = lines[index].split()
        if len(head) != 5 or head[0] != "SCOPE":
            fail(f"unparsed line {index + 1} of {path}")
        scope, samples, sample_ns, words = head[1], int(head[2]), float(head[3]), int(head[4])
        rows = lines[index + 1:index + 1 + 64 * words]
        index += 1 + 64 * words
        instance = scope.split(".")[-1]
        nets = nets_of["hmt_top" if instance == "dut" else "hmt_tile"]
        if samples == 0 or len(rows) < len(nets):
            fail(f"{scope} in {path} has {samples} samples of {len(rows)} nets")
        seconds = samples * sample_ns * 1e-9
        activity = {}
        for net, row in zip(nets, rows):
            toggles, highs = map(int, row.split())
            activity[net] = (toggles / seconds, highs / samples)
        result[SPINE if instance == "dut" else instance] = (activity, seconds)
    for instance in TILES + [SPINE]:
        if instance not in result:
            fail(f"no samples of {instance} in {path}")
    return result


def write_activity(path, nets):
    with open(path, "w") as stream:
        stream.write("array set ::activity {\n")
        for net, (density, duty) in nets.items():
            stream.write(f"{{{net}}} {{{density:.6g} {duty:.6g}}}\n")
        stream.write("}\n")


# ============================================================================
# Power of each scope
# ============================================================================

# One timing session of a level, each dump and scope read in turn
def power_session(work, name, env, log):
    environment = dict(os.environ, **{key: value for key, value in env.items()})
    return subprocess.Popen(["sta", "-no_splash", "-threads", "2", "-exit",
                             str(Path(__file__).with_suffix(".tcl"))],
                            stdout=open(log, "w"), stderr=subprocess.STDOUT, env=environment)


def parse_session(log, blocks_mw):
    text = Path(log).read_text(errors="replace")
    pins = re.search(r"^PINS (\d+)$", text, re.M)
    rows = re.findall(r"^POWER (\S+) (\d+) (.+)$", text, re.M)
    if not pins or not rows:
        fail(f"no power in {log}: {text.strip().splitlines()[-1] if text.strip() else 'empty'}")
    result = {}
    for label, annotated, values in rows:
        numbers = [1e3 * float(value) for value in values.split()]
        if len(numbers) != 24:
            fail(f"unparsed power line of {label} in {log}")
        total, sequential, combinational, clock, macro = (numbers[4 * k:4 * k + 4] for k in range(5))
        if blocks_mw is False and macro[3] > 0:
            fail(f"{label} in {log} holds {macro[3]:.4g} mW of blocks")
        own = [total[k] - macro[k] for k in range(4)]
        result[label] = {"clock": clock[3], "sequential": sequential[3], "combinational": combinational[3],
                         "internal": own[0], "switching": own[1], "leakage": own[2], "total": own[3],
                         "annotated_pct": 100.0 * int(annotated) / int(pins[1])}
    return result


def measure(work, args, libs, netlists):
    cells = cell_functions(libs, netlists)
    flats, nets_of = [], {}
    for netlist in netlists:
        level = Path(netlist).parent.parent.name
        flats.append(work / f"flat_{level}.v")
        nets_of[level] = write_flat(netlist, cells, flats[-1])
    figures = simulate(work, args.design, flats, args.threads)
    tile_runs, top_runs = [], []
    for window in WINDOWS:
        for instance, (activity, seconds) in read_counts(work / f"{window}.counts", nets_of).items():
            figures[f"{window}_ns"] = round(seconds * 1e9, 3)
            file = work / f"{window}.{instance}.tcl"
            write_activity(file, activity)
            (top_runs if instance == SPINE else tile_runs).extend([f"{window}:{instance}", str(file)])
    sessions = []
    for name, top, netlist, spef, sdc, extra, labels in (
            ("hmt_tile", "hmt_tile", netlists[0], args.tile_run / "parasitics/SS.spef", args.tile_sdc, [], tile_runs),
            ("hmt_top", "hmt_top", netlists[1], args.top_run / "parasitics/SS.spef", args.top_sdc,
             [str(need(args.tile_view))], top_runs)):
        env = {"POWER_LIBS": " ".join(libs + extra), "POWER_NETLIST": str(netlist), "POWER_TOP": top,
               "POWER_SPEF": str(need(spef)), "POWER_SDC": str(need(sdc)), "POWER_BLOCKS": "hmt_tile",
               "POWER_RUNS": " ".join(labels)}
        sessions.append((name, power_session(work, name, env, work / f"{name}.power.log")))
    for name, process in sessions:
        if process.wait():
            fail(f"the power session of {name} ended with {process.returncode}, see {work / (name + '.power.log')}")
    table = {}
    for name, blocks in (("hmt_tile", False), ("hmt_top", True)):
        for label, parts in parse_session(work / f"{name}.power.log", blocks).items():
            window, instance = label.split(":")
            table[(window, instance)] = parts
    return table, figures


def write_table(path, table, figures):
    with open(path, "w") as stream:
        stream.write("# workload " + " ".join(f"{key}={value}" for key, value in figures.items()) + "\n")
        stream.write("\t".join(["window", "instance", *(f"{part}_mw" for part in PARTS), "annotated_pct"]) + "\n")
        for (window, instance), parts in sorted(table.items()):
            stream.write("\t".join([window, instance, *(f"{parts[part]:.6f}" for part in PARTS),
                                    f"{parts['annotated_pct']:.2f}"]) + "\n")


def read_table(path):
    lines = need(path).read_text().splitlines()
    figures = {}
    for line in lines:
        if line.startswith("# workload "):
            figures = dict(item.split("=", 1) for item in line.split()[2:])
    table = {}
    try:
        for row in csv.DictReader([line for line in lines if not line.startswith("#")], delimiter="\t"):
            parts = {part: float(row[f"{part}_mw"]) for part in PARTS}
            parts["annotated_pct"] = float(row["annotated_pct"])
            table[(row["window"], row["instance"])] = parts
    except (KeyError, TypeError, ValueError):
        fail(f"unparsed {path}")
    for window in WINDOWS:
        for instance in TILES + [SPINE]:
            if (window, instance) not in table:
                fail(f"no {window} power of {instance} in {path}")
    return table, figures


# ============================================================================
# Drop under each placement
# ============================================================================

# The tile's own drop scales with the copy's own power. The top's drop at a
# tile is a sum over every sink of its current times a transfer resistance,
# none of them negative, so the largest ratio of any sink's power to the
# power that sign-off gave it bounds it.
def placement_drops(args, table, window, tile_mw, spine_mw):
    tile_ir.tiles_counted(args.top_report)
    volts = tile_ir.nominal_volts(args.corner)
    outlines = tile_ir.tile_outlines(args.top_def, args.tile_lef)
    top_placed, tile_placed = tile_ir.masters(args.top_def), tile_ir.masters(args.tile_def)
    top_scale = max([table[(window, tile)]["total"] / tile_mw for tile in TILES]
                    + [table[(window, SPINE)]["total"] / spine_mw])
    rows = {}
    for net, reference in (("VDD", volts), ("VSS", 0.0)):
        top = tile_ir.drops(f"{args.top_ir}{net}.voltage.csv", reference, top_placed)
        tile = max(drop for _, _, drop in tile_ir.drops(f"{args.tile_ir}{net}.voltage.csv", reference, tile_placed))
        for name in TILES:
            x0, y0, x1, y1 = outlines[name]
            inside = [drop for x, y, drop in top if x0 <= x <= x1 and y0 <= y <= y1]
            if not inside:
                fail(f"no node of {net} at the top inside {name}")
            rows[(name, net)] = {"top_mv": 1e3 * max(inside) * top_scale,
                                 "tile_mv": 1e3 * tile * table[(window, name)]["total"] / tile_mw}
    return rows, volts, top_scale


# ============================================================================
# Tables in reStructuredText
# ============================================================================

def rst_table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def power_rows(table, window, signoff):
    rows = []
    for instance in TILES + [SPINE]:
        parts = table[(window, instance)]
        label = "top's own logic" if instance == SPINE else f"``{instance}``"
        rows.append([label] + [f"{parts[part]:.3f}" for part in ("clock", "internal", "switching", "leakage", "total")])
    block = {part: sum(table[(window, instance)][part] for instance in TILES + [SPINE])
             for part in ("clock", "internal", "switching", "leakage", "total")}
    rows.append(["block"] + [f"{block[part]:.3f}" for part in ("clock", "internal", "switching", "leakage", "total")])
    return rows + signoff, block["total"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-run", type=Path, required=True, help="sign-off folder of hmt_tile")
    parser.add_argument("--top-run", type=Path, required=True, help="sign-off folder of hmt_top")
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--tile-ir", required=True, help="prefix of the tile's NET.voltage.csv files")
    parser.add_argument("--top-ir", required=True, help="prefix of the top's NET.voltage.csv files")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--tile-sdc", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--tile-view", required=True, help="the tile's Liberty at the corner")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--power", help="a table of this script's to take instead of simulating")
    parser.add_argument("--window", choices=WINDOWS, default="peak", help="the power that the drop is taken at")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    tile_report, top_report = report_of(args.tile_report), report_of(args.top_report)
    tile_mw = tile_report["figures"]["power_mw"]
    spine_mw = top_report["figures"]["power_mw"] - top_report["figures"]["macro_power_mw"]
    for path in (args.top_def, args.tile_def, args.tile_lef):
        need(path)

    args.work.mkdir(parents=True, exist_ok=True)
    if args.power:
        table, figures = read_table(args.power)
    else:
        netlists = [need(args.tile_run / "layout/final.v"), need(args.top_run / "layout/final.v")]
        libs = kit_libs(args.corner)
        table, figures = measure(args.work, args, libs, netlists)
        write_table(args.work / "power.tsv", table, figures)
    for (window, instance), parts in sorted(table.items()):
        if parts["annotated_pct"] < 95.0:
            fail(f"activity of {instance} in the {window} window reaches {parts['annotated_pct']:.1f}% of its pins")

    # Power
    fields = ("clock", "internal", "switching", "leakage", "total")
    tile_row = ["``hmt_tile`` sign-off"] + [f"{tile_report['figures'][f'{part}_power_mw' if part != 'total' else 'power_mw']:.3f}"
                                           for part in fields]
    top_figures = top_report["figures"]
    spine_row = ["``hmt_top`` sign-off, own logic"] + [
        f"{top_figures['clock_power_mw']:.3f}", f"{top_figures['internal_power_mw']:.3f}",
        f"{top_figures['switching_power_mw']:.3f}", f"{top_figures['leakage_power_mw']:.3f}", f"{spine_mw:.3f}"]
    block_row = ["``hmt_top`` sign-off, block", "", "", "", "", f"{top_figures['power_mw']:.3f}"]
    header = ["Instance", "Clock (mW)", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]
    print(f"note: workload {figures.get('start_ns', '?')} to {figures.get('end_ns', '?')} ns of the run,"
          f" {figures.get('cycles', '?')} cycles")
    totals = {}
    for window in WINDOWS:
        rows, totals[window] = power_rows(table, window, [tile_row, spine_row, block_row])
        print(f"\nPower over the {'whole workload run' if window == 'run' else 'pixel stream'} ({window}):\n")
        print(rst_table([28, 12, 12, 12, 12, 12], header, rows))
    print()
    for window in WINDOWS:
        own = table[(window, "u_tile0")]["total"]
        print(f"note: {window}: u_tile0 {own:.3f} mW against the tile run's {tile_mw:.3f} mW"
              f" ({100 * (own / tile_mw - 1):+.1f}%), block {totals[window]:.3f} mW against"
              f" {top_figures['power_mw']:.3f} mW ({100 * (totals[window] / top_figures['power_mw'] - 1):+.1f}%)")

    # Drop
    drops, volts, top_scale = placement_drops(args, table, args.window, tile_mw, spine_mw)
    print(f"\nnote: drop at the {args.window} power, the top's share scaled by {top_scale:.3f}\n")
    header = ["Placement", "Power (mW)", "Net", "Top (mV)", "Tile (mV)", "Workload (%)", "1.25 times (%)"]
    rows, failed, worst = [], [], (0.0, "")
    for name in TILES:
        for net in ("VDD", "VSS"):
            drop = drops[(name, net)]
            top_pct, tile_pct = 100 * drop["top_mv"] / (1e3 * volts), 100 * drop["tile_mv"] / (1e3 * volts)
            share = SCALE * (top_pct + tile_pct)
            rows.append([f"``{name}``", f"{table[(args.window, name)]['total']:.3f}", net, f"{drop['top_mv']:.2f}",
                         f"{drop['tile_mv']:.2f}", f"{top_pct + tile_pct:.2f}", f"{share:.2f}"])
            verdict = "PASS" if share <= MOST_PCT else "FAIL"
            print(f"{verdict} power_tiles {name} {net}: {share:.2f}% at {SCALE} times"
                  f" ({drop['top_mv']:.2f} mV at the top, {top_pct:.2f}% of {TOP_SHARE_PCT}%;"
                  f" {drop['tile_mv']:.2f} mV in the tile, {tile_pct:.2f}% of {TILE_SHARE_PCT}%)")
            if verdict == "FAIL":
                failed.append(f"{name} {net}")
            if top_pct > TOP_SHARE_PCT or tile_pct > TILE_SHARE_PCT:
                print(f"note: {name} {net} is over a share: top {top_pct:.2f}%, tile {tile_pct:.2f}%")
            worst = max(worst, (share, f"{name} {net}"))
    print()
    print(rst_table([14, 12, 8, 12, 12, 14, 14], header, rows))
    print()
    if failed:
        fail(f"{len(failed)} rails over {MOST_PCT}% at {SCALE} times the {args.window} power,"
             f" worst {worst[0]:.2f}% at {worst[1]}")
    print(f"PASS power_tiles: worst {worst[0]:.2f}% at {worst[1]} at {SCALE} times the {args.window} power,"
          f" most {MOST_PCT}% on each rail")


if __name__ == "__main__":
    main()
