#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_report.py  Peak-workload power of the tile and the top
# ----------------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
from pathlib import Path


def fail(text):
    print(f"FAIL power: {text}")
    sys.exit(1)


# The power figure of a whole sign-off run, and its power per instance in mW
def load(run):
    path = Path(run) / "report.json"
    if not path.is_file():
        fail(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("power")
    if not check:
        fail(f"{path} holds no power check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    if check.get("status") != "pass" or "power_mw" not in report.get("figures", {}):
        fail(f"the power check of {path} is {check.get('status')}, with no power_mw")
    table = Path(run) / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"no {table}")
    with open(table) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    try:
        instances = {row["instance"]: 1e3 * float(row["total_w"]) for row in rows}
    except (KeyError, TypeError, ValueError):
        fail(f"unparsed {table}")
    return report, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="sign-off folder of hmt_tile")
    parser.add_argument("--top", required=True, help="sign-off folder of hmt_top")
    args = parser.parse_args()

    tile, _ = load(args.tile)
    top, instances = load(args.top)
    tile_mw = tile["figures"]["power_mw"]
    top_mw = top["figures"]["power_mw"]
    notes = top["checks"]["power"].get("notes", [])
    if not any(re.match(r"each hmt_tile counts with the [\d.]+ mW of its own run", note) for note in notes):
        fail(f"the top's power in {args.top}/report.json leaves out the tile's own run")
    copies = sorted(name for name in instances if re.fullmatch(r"u_tile\d+", name))
    if len(copies) != 8:
        fail(f"{len(copies)} tile instances in {args.top}/power/instances.tsv, not 8")

    # The top counts each tile copy with the tile's own run on top of what
    # its timing view states, so the parts must add up to the top's figure.
    spine_mw = sum(mw for name, mw in instances.items() if name not in copies)
    copy_mw = {name: instances[name] + tile_mw for name in copies}
    total = spine_mw + sum(copy_mw.values())
    if abs(total - top_mw) > 0.01 * top_mw:
        fail(f"the parts add up to {total:.4g} mW, not the top's {top_mw:.4g} mW")

    workload = tile["figures"].get("workload_ns")
    print(f"note: tile run {args.tile}, top run {args.top}, workload {workload} ns")
    for name in copies:
        print(f"  {name}: {copy_mw[name]:.4g} mW ({tile_mw:.4g} mW of its own run)")
    print(f"  spine: {spine_mw:.4g} mW")
    print(f"PASS power: block {top_mw:.4g} mW at the peak workload, tile {tile_mw:.4g} mW, spine {spine_mw:.4g} mW")


if __name__ == "__main__":
    main()
