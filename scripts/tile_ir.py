#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tile_ir.py  Static drop under each tile placement, both levels added
# ----------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys
from pathlib import Path

# Design specification, section 8.1: 3% on each rail at 1.25 times the
# workload's power, and drop is linear in current.
MOST_PCT = 3.0
SCALE = 1.25
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(text):
    print(f"FAIL tile_ir: {text}")
    sys.exit(1)


def read(path):
    if not Path(path).is_file():
        fail(f"no {path}")
    return Path(path).read_text()


# The supply of the corner that sign-off takes power at
def nominal_volts(corner):
    lib = Path(os.environ["FLOW_HOME"]) / f"platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib"
    match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", read(lib))
    if not match:
        fail(f"no nom_voltage in {lib}")
    return float(match[1])


# Master of every placed instance of a DEF
def masters(path):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", read(path), re.S | re.M)
    if not section:
        fail(f"no COMPONENTS in {path}")
    return {name.replace("\\", ""): master for name, master in re.findall(r"^\s*- (\S+) (\S+)", section[1], re.M)}


# (x, y, drop) at the supply pin of every cell and block of a voltage file,
# x and y in um. Fillers, decaps and taps draw nothing and are left out, as
# sign-off leaves them out.
def drops(path, reference, placed):
    if not Path(path).is_file():
        fail(f"no {path}")
    rows = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                name = row["Instance"].replace("\\", "")
                point = (float(row["X location"]), float(row["Y location"]), abs(float(row["Voltage"]) - reference))
            except (AttributeError, KeyError, TypeError, ValueError):
                fail(f"unparsed row in {path}: {row}")
            if name not in placed:
                fail(f"{name} of {path} is not in the DEF, so the drop is of another layout")
            if not PHYSICAL.match(placed[name]):
                rows.append(point)
    if not rows:
        fail(f"no rows in {path}")
    return rows


# The top's drop counts each tile copy's current only where its power check
# took the tile's own run; with Liberty alone the tiles draw next to nothing.
def tiles_counted(report_path):
    report = json.loads(read(report_path))
    notes = report.get("checks", {}).get("power", {}).get("notes")
    if notes is None:
        fail(f"{report_path} holds no power check, so the tiles' current at the top is not known")
    if not any(re.match(r"each hmt_tile counts with the [\d.]+ mW of its own run", note) for note in notes):
        fail(f"the top's power in {report_path} leaves out the tile's own run, so its drop is too low")


# Outline of each tile placement in um
def tile_outlines(top_def, tile_lef):
    match = re.search(r"^MACRO hmt_tile\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", read(tile_lef), re.S | re.M)
    if not match:
        fail(f"no MACRO hmt_tile in {tile_lef}")
    width, height = float(match[1]), float(match[2])
    text = read(top_def)
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    outlines = {}
    for name, x, y, orient in re.findall(r"^\s*- (\S+) hmt_tile .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        outlines[name] = (int(x) / scale, int(y) / scale, int(x) / scale + w, int(y) / scale + h)
    if len(outlines) != 8:
        fail(f"{len(outlines)} placements of hmt_tile in {top_def}, not 8")
    return outlines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-ir", required=True, help="prefix of the top's NET.voltage.csv files")
    parser.add_argument("--tile-ir", required=True, help="prefix of the tile's NET.voltage.csv files")
    parser.add_argument("--top-report", required=True, help="report.json of the top's run")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--power", nargs="+", default=["VDD"])
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    parser.add_argument("--corner", default="SS")
    args = parser.parse_args()

    tiles_counted(args.top_report)
    volts = nominal_volts(args.corner)
    outlines = tile_outlines(args.top_def, args.tile_lef)
    top_placed, tile_placed = masters(args.top_def), masters(args.tile_def)
    failed = []
    worst = (0.0, "")
    for net in args.power + args.ground:
        reference = volts if net in args.power else 0.0
        top = drops(f"{args.top_ir}{net}.voltage.csv", reference, top_placed)
        tile = max(drop for _, _, drop in drops(f"{args.tile_ir}{net}.voltage.csv", reference, tile_placed))
        for name, (x0, y0, x1, y1) in sorted(outlines.items()):
            inside = [drop for x, y, drop in top if x0 <= x <= x1 and y0 <= y <= y1]
            if not inside:
                fail(f"no node of {net} at the top inside {name}")
            total = SCALE * (max(inside) + tile)
            share = 100 * total / volts
            verdict = "PASS" if share <= MOST_PCT else "FAIL"
            print(f"{verdict} tile_ir {name} {net}: {share:.2f}% ({1e3 * max(inside):.2f} mV at the top"
                  f" + {1e3 * tile:.2f} mV in the tile, times {SCALE}, of {volts} V)")
            if verdict == "FAIL":
                failed.append(f"{name} {net}")
            worst = max(worst, (share, f"{name} {net}"))
    if failed:
        fail(f"{len(failed)} rails over {MOST_PCT}%, worst {worst[0]:.2f}% at {worst[1]}")
    print(f"PASS tile_ir: worst {worst[0]:.2f}% at {worst[1]}, most {MOST_PCT}% on each rail")


if __name__ == "__main__":
    main()
