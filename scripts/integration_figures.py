#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# integration_figures.py  Figures of the integration notes from the build
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class Missing(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"no {path}")
    return path.read_text()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ============================================================================
# Layout judged by sign-off
# ============================================================================

def judged(report_path, def_path):
    """The DEF must be the one that the whole sign-off run read."""
    report = json.loads(read_text(report_path))
    wanted = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")]
    if not wanted:
        raise Missing(f"{report_path} names no DEF among its inputs")
    if sha256(def_path) not in wanted:
        raise Missing(f"{def_path} is not the DEF that {report_path} judged")
    return report


# ============================================================================
# Pins of the final DEF
# ============================================================================

def def_pins(path):
    text = read_text(path)
    scale = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not (scale and die and section):
        raise Missing(f"{path}: no UNITS, DIEAREA or PINS section")
    dbu = int(scale.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())

    pins = []
    for entry in section.group(2).split(";\n"):
        if not entry.strip():
            continue
        name = re.search(r"^\s*- (\S+) \+ NET", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (name and direction and use and shape and placed):
            raise Missing(f"{path}: unparsed pin entry: {' '.join(entry.split())[:120]}")
        if placed.group(3) != "N":
            raise Missing(f"{path}: pin {name.group(1)} has orientation {placed.group(3)}, which this script does not turn")
        px, py = int(placed.group(1)), int(placed.group(2))
        left, bottom, right, top = (int(value) for value in shape.groups()[1:])
        box = (px + left, py + bottom, px + right, py + top)
        if box[1] <= y0:
            edge, along = "south", (box[0] + box[2]) / 2
        elif box[3] >= y1:
            edge, along = "north", (box[0] + box[2]) / 2
        elif box[0] <= x0:
            edge, along = "west", (box[1] + box[3]) / 2
        elif box[2] >= x1:
            edge, along = "east", (box[1] + box[3]) / 2
        else:
            raise Missing(f"{path}: pin {name.group(1)} is on no edge of the die")
        pins.append({
            "name": name.group(1), "direction": direction.group(1), "use": use.group(1),
            "layer": shape.group(1), "edge": edge, "along": along / dbu,
            "size": ((right - left) / dbu, (top - bottom) / dbu),
        })
    if len(pins) != int(section.group(1)):
        raise Missing(f"{path}: PINS gives {section.group(1)} pins, {len(pins)} read")
    return pins, ((x1 - x0) / dbu, (y1 - y0) / dbu)


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def print_pins(pins, die):
    print(f"die {die[0]:.2f} x {die[1]:.2f} um, {len(pins)} pins")
    buses = defaultdict(list)
    for pin in pins:
        buses[(pin["edge"], bus_of(pin["name"])[0])].append(pin)
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    rows = sorted(buses.items(), key=lambda item: (order[item[0][0]], min(p["along"] for p in item[1])))
    print(f"{'edge':6} {'port':12} {'dir':6} {'bits':>4} {'layer':6} {'from':>8} {'to':>8}  size")
    for (edge, bus), members in rows:
        layers = "/".join(sorted({p["layer"] for p in members}))
        sizes = "/".join(sorted({f"{p['size'][0]:.3f} x {p['size'][1]:.3f}" for p in members}))
        directions = "/".join(sorted({p["direction"].lower() for p in members}))
        print(f"{edge:6} {bus:12} {directions:6} {len(members):4d} {layers:6} "
              f"{min(p['along'] for p in members):8.2f} {max(p['along'] for p in members):8.2f}  {sizes} um")
    return buses


# ============================================================================
# Abstract: obstructions and supply pins
# ============================================================================

def print_abstract(path, die):
    text = read_text(path)
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.S | re.M)
    if not obstruction:
        raise Missing(f"{path}: no OBS section")
    layers = defaultdict(list)
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            layers[layer].append(tuple(float(value) for value in words[1:5]))
    if not layers:
        raise Missing(f"{path}: empty OBS section")
    whole = (0.0, 0.0, round(die[0], 3), round(die[1], 3))
    for name, boxes in layers.items():
        cover = "whole die" if whole in boxes else f"{len(boxes)} shapes"
        print(f"obstruction {name}: {cover}")

    for net in ("VDD", "VSS"):
        block = re.search(rf"^\s*PIN {net}\s*\n(.*?)^\s*END {net}\s*$", text, re.S | re.M)
        if not block:
            raise Missing(f"{path}: no supply pin {net}")
        shapes = Counter()
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes[layer] += 1
        use = re.search(r"USE (\w+)", block.group(1))
        print(f"supply pin {net} ({use.group(1).lower() if use else 'no use'}): " +
              ", ".join(f"{name} {count}" for name, count in sorted(shapes.items(), key=lambda item: int(item[0][1:]))))


# ============================================================================
# Bumps
# ============================================================================

def print_bumps(path):
    lines = read_text(path).split("\n")
    if not lines or lines[0].split() != ["i", "j", "x", "y", "net"]:
        raise Missing(f"{path}: unexpected header {lines[:1]}")
    sites = []
    for line in lines[1:]:
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 5:
            raise Missing(f"{path}: unparsed line: {line}")
        sites.append((int(words[0]), int(words[1]), float(words[2]), float(words[3]), words[4]))
    if not sites:
        raise Missing(f"{path}: no bump sites")
    xs = sorted({site[2] for site in sites})
    ys = sorted({site[3] for site in sites})
    steps = {round(b - a, 3) for values in (xs, ys) for a, b in zip(values, values[1:])}
    nets = Counter(site[4] for site in sites)
    off_rule = [site for site in sites if site[4] != ("VDD" if (site[0] + site[1]) % 2 == 0 else "VSS")]
    print(f"bumps: {len(sites)} sites in {len(xs)} columns and {len(ys)} rows, pitch "
          f"{'/'.join(f'{step:g}' for step in sorted(steps))} um, first at x {xs[0]:.2f} y {ys[0]:.2f} um, "
          + ", ".join(f"{net} {count}" for net, count in sorted(nets.items()))
          + f", {len(off_rule)} off the rule VDD at even i + j")


# ============================================================================
# Scan chains
# ============================================================================

def read_chains(path):
    lines = read_text(path).split("\n")
    header = lines[0].split() if lines else []
    if header[:3] != ["chain", "clock", "length"]:
        raise Missing(f"{path}: unexpected header {lines[:1]}")
    chains = {}
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if len(words) < 3 or not words[0].isdigit() or not words[2].isdigit():
            raise Missing(f"{path}: unparsed line: {line}")
        chains[int(words[0])] = (words[1], int(words[2]))
    if not chains:
        raise Missing(f"{path}: no chains")
    return chains


def print_scan(top_path, tile_path, tiles, buses):
    top = read_chains(top_path)
    tile = read_chains(tile_path)
    per_tile = len(tile)
    chains = {}
    for copy in range(tiles):
        for chain, (clock, length) in tile.items():
            chains[copy * per_tile + chain] = (clock, length, f"u_tile{copy} chain {chain}")
    for chain, (clock, length) in top.items():
        if chain in chains:
            raise Missing(f"{top_path}: chain {chain} is also a tile's chain")
        chains[chain] = (clock, length, "top")
    if sorted(chains) != list(range(len(chains))):
        raise Missing(f"scan chains are not numbered 0 to {len(chains) - 1}: {sorted(chains)}")
    for port in ("scan_in", "scan_out"):
        width = sum(len(members) for (edge, bus), members in buses.items() if bus == port)
        if width != len(chains):
            raise Missing(f"{width} {port} pins for {len(chains)} chains")

    print(f"scan: {len(chains)} chains, {sum(length for _, length, _ in chains.values())} flops")
    groups = defaultdict(list)
    for chain, (clock, length, owner) in sorted(chains.items()):
        key = ("tile" if owner.startswith("u_tile") else "top", clock, length)
        groups[key].append(chain)
    for (owner, clock, length), members in sorted(groups.items(), key=lambda item: item[1][0]):
        print(f"scan {owner:4} {clock:5} {length:5d} flops: chains {ranges(members)}")


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in spans)


# ============================================================================
# Power, drop and clock arrival
# ============================================================================

def print_power(top, tile):
    figures = top.get("figures", {})
    tile_figures = tile.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            raise Missing(f"the top's report has no figure {key}")
    if "power_mw" not in tile_figures:
        raise Missing("the tile's report has no figure power_mw")
    print(f"power at the workload: block {figures['power_mw']:.2f} mW, tiles {figures['macro_power_mw']:.2f} mW "
          f"({tile_figures['power_mw']:.3f} mW each), spine {figures['power_mw'] - figures['macro_power_mw']:.2f} mW; "
          f"verdicts {top.get('verdict')} and {tile.get('verdict')}")
    for name, report in (("top", top), ("tile", tile)):
        check = report.get("checks", {}).get("ir")
        if not check or not check.get("items"):
            raise Missing(f"the {name}'s report has no ir items")
        for item in check["items"]:
            print(f"drop {name} {item['name']}: {item['status']}, {item['text']}")


def print_arrival(top):
    figures = top.get("figures", {})
    found = sorted(key for key in figures if key.startswith("clock_arrival_") and "_func_" in key)
    if not found:
        raise Missing("the top's report has no clock_arrival figures")
    for key in found:
        clock, corner = re.fullmatch(r"clock_arrival_(\w+)_func_(\w+)_ns", key).groups()
        print(f"mean arrival {clock} {corner}: {1000 * figures[key]:.1f} ps, the top's own registers as sign-off counts them")


def print_clock(paths):
    found = 0
    for path in paths:
        text = read_text(path)
        lines = [line for line in text.splitlines() if line.startswith(("figure ", "FAIL "))]
        if any(line.startswith("FAIL ") for line in lines) or not lines:
            raise Missing(f"{path}: {lines[0] if lines else 'no figure'}")
        for line in lines:
            print("clock " + line[len("figure "):])
            found += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-lef", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--clock-log", nargs="+", required=True)
    parser.add_argument("--tiles", type=int, default=8)
    args = parser.parse_args()

    try:
        top = judged(args.top_report, args.top_def)
        tile = judged(args.tile_report, args.tile_def)
        print(f"layouts {args.top_def} and {args.tile_def}, judged by {args.top_report} and {args.tile_report}")
        pins, die = def_pins(args.top_def)
        buses = print_pins(pins, die)
        print_abstract(args.top_lef, die)
        print_bumps(args.bumps)
        print_scan(args.top_chains, args.tile_chains, args.tiles, buses)
        print_power(top, tile)
        print_arrival(top)
        print_clock(args.clock_log)
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"FAIL integration_figures: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
