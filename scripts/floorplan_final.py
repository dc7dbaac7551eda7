#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_final.py  Tile utilization and channel widths of the final DEFs
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(text):
    print(f"FAIL floorplan: {text}")
    sys.exit(1)


def read(path):
    if not Path(path).is_file():
        fail(f"no {path}")
    return Path(path).read_text()


def setting(level, name):
    match = re.search(rf"^set floorplan\({name}\)\s+(\S+)", read(ROOT / f"flow/{level}.cfg.tcl"), re.M)
    if not match:
        fail(f"no floorplan({name}) in flow/{level}.cfg.tcl")
    return float(match[1])


def sizes(lefs, kind="MACRO"):
    found = {}
    for lef in lefs:
        for name, width, height in re.findall(rf"^{kind} (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", read(lef), re.S | re.M):
            found[name] = (float(width), float(height))
    return found


def components(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail("a DEF without UNITS or COMPONENTS")
    scale = float(units[1])
    placed = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section[1], re.M)
    listed = len(re.findall(r"^\s*- ", section[1], re.M))
    if len(placed) != listed:
        fail(f"{listed - len(placed)} of {listed} components unplaced or unparsed")
    return scale, [(name, master, int(x) / scale, int(y) / scale, orient) for name, master, x, y, orient in placed]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-lef", required=True)
    args = parser.parse_args()

    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    kit_lefs = [kit / "asap7sc7p5t_28_L_1x_220121a.lef", kit / "asap7sc7p5t_28_SL_1x_220121a.lef"]
    cells = sizes(kit_lefs)
    sites = sizes(kit_lefs, "SITE")
    tile_size = sizes([args.tile_lef]).get("hmt_tile")
    if not tile_size:
        fail(f"no MACRO hmt_tile in {args.tile_lef}")

    # Tile utilization: logic cells over the rows
    text = read(args.tile_def)
    scale, placed = components(text)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        fail(f"no ROW in {args.tile_def}")
    row_area = 0.0
    for site, x, y, columns, lines, step_x, step_y in rows:
        if site not in sites:
            fail(f"no kit LEF size for the site {site}")
        row_area += int(columns) * int(lines) * sites[site][0] * sites[site][1]
    missing = sorted({master for _, master, *_ in placed if master not in cells})
    if missing:
        fail(f"no kit LEF size for {', '.join(missing[:3])}")
    area = sum(cells[master][0] * cells[master][1] for _, master, *_ in placed if not PHYSICAL.match(master))
    target = 100 * setting("hmt_tile", "utilization")
    share = 100 * area / row_area
    print(f"note: hmt_tile utilization {share:.1f}% ({area:.1f} um2 of logic cells over {row_area:.1f} um2 of rows),"
          f" target {target:.0f}% at RTL freeze")

    # Channels between neighbouring tiles of each row
    _, placed = components(read(args.top_def))
    tiles = [(x, y) for _, master, x, y, _ in placed if master == "hmt_tile"]
    if len(tiles) != 8:
        fail(f"{len(tiles)} placements of hmt_tile in {args.top_def}, not 8")
    most = setting("hmt_top", "channel_most")
    by_row = defaultdict(list)
    for x, y in tiles:
        by_row[y].append(x)
    widths = []
    for y, xs in sorted(by_row.items()):
        xs.sort()
        widths += [(round(right - left - tile_size[0], 3), y) for left, right in zip(xs, xs[1:])]
    wrong = [f"{width:.2f} um in the row at y {y:.2f}" for width, y in widths if width > most or width <= 0]
    figure = f"hmt_tile {share:.1f}% utilized; channels {min(widths)[0]:.2f} to {max(widths)[0]:.2f} um (most {most:.0f})"
    if wrong:
        fail(f"{figure}; {'; '.join(wrong)}")
    print(f"PASS floorplan: {figure}")


if __name__ == "__main__":
    main()
