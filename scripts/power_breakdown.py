#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py  Power of each unit by clock, data and leakage
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from collections import defaultdict

# ============================================================================
# Units of each level
# ============================================================================

TILE_UNITS = [
    ("line buffer: history",         r"u_line_buffer\.history"),
    ("line buffer: window register", r"u_line_buffer\.window"),
    ("line buffer: reads, aprons, tags", r"u_line_buffer\.other"),
    ("template array",               r"u_template_array"),
    ("class reducer",                r"u_class_reducer"),
    ("run coders",                   r"u_run_(scan|queue|drain)"),
    ("merger",                       r"u_merger"),
    ("record emitter, class FIFOs",  r"u_(record_emitter|class_fifo)"),
    ("tile ports and spares",        r".*"),
]

TOP_UNITS = [
    ("pixel input, distribution",    r"u_(pixel_input|distribution)"),
    ("record FIFOs, merge",          r"u_record_(fifo|merge)"),
    ("register block",               r"u_(registers|apb_bridge|config_bus|reset)"),
    ("clock tree to the tiles",      r"u_tile[0-7]"),
    ("top ports and spares",         r".*"),
]

COLUMNS = ["tree", "gates", "clock_pins", "flop_data", "logic", "leak_L", "leak_SL", "leak_R"]
HEADINGS = ["Tree", "Gates", "Flop CLK", "Flop data", "Logic", "Leak LVT", "Leak SLVT", "Leak RVT", "Total"]

# ============================================================================
# Group of an instance
# ============================================================================


def group_of(name):
    parts = name.split(".")
    group = parts[0]
    if group == "u_line_buffer" and len(parts) > 1:
        second = parts[1]
        if second.startswith(("g_line", "g_column")):
            group += ".history"
        elif second.startswith("window"):
            group += ".window"
        else:
            group += ".other"
    return group


def unit_of(group, units):
    for label, pattern in units:
        if re.fullmatch(pattern + r"[0-9]*", group):
            return label
    raise ValueError(group)


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else None


# ============================================================================
# Sums
# ============================================================================


def breakdown(path, units):
    table = defaultdict(lambda: defaultdict(float))
    total = 0.0
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL power_breakdown: {path} holds no cell")
    for row in rows:
        internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        clock_pin = float(row["clock_pin_w"])
        total += internal + switching + leakage
        kind = row["kind"]
        if kind in ("physical", "macro"):
            if internal + switching + leakage > 0:
                sys.exit(f"FAIL power_breakdown: {row['instance']} ({row['cell']}) draws power")
            continue

        # Shares of each unit: the tree by its sinks, a repair buffer by the
        # cell that drives it, the rest by name
        if kind == "clock_tree":
            counts = {}
            for item in row["sinks"].split(","):
                group, count = item.rsplit("=", 1)
                counts[group] = counts.get(group, 0) + int(count)
            weight = sum(counts.values())
            shares = [(unit_of(group, units), count / weight) for group, count in counts.items()]
        elif row["driver"] and row["driver"] != "port":
            shares = [(unit_of(group_of(row["driver"]), units), 1.0)]
        else:
            shares = [(unit_of(group_of(row["instance"]), units), 1.0)]

        vt = vt_of(row["cell"])
        if vt is None:
            sys.exit(f"FAIL power_breakdown: no threshold voltage in cell {row['cell']}")
        for unit, share in shares:
            line = table[unit]
            line["leak_" + vt] += share * leakage
            if kind == "clock_tree":
                line["tree"] += share * (internal + switching)
            elif kind == "clock_gate":
                line["gates"] += share * (internal + switching)
            elif kind == "flop":
                line["clock_pins"] += share * clock_pin
                line["flop_data"] += share * (internal + switching - clock_pin)
            else:
                line["logic"] += share * (internal + switching)
    return table, total


def print_table(title, table, total, units):
    print(title)
    print(f"{'Unit':32s}" + "".join(f"{heading:>10s}" for heading in HEADINGS))
    sums = defaultdict(float)
    for label, _ in units:
        line = table.get(label, {})
        values = [line.get(column, 0.0) * 1e3 for column in COLUMNS]
        for column, value in zip(COLUMNS, values):
            sums[column] += value
        print(f"{label:32s}" + "".join(f"{value:10.3f}" for value in values) + f"{sum(values):10.3f}")
    values = [sums[column] for column in COLUMNS]
    print(f"{'level':32s}" + "".join(f"{value:10.3f}" for value in values) + f"{sum(values):10.3f}")
    if abs(sum(values) - total * 1e3) > 1e-6:
        sys.exit(f"FAIL power_breakdown: the rows add up to {sum(values):.6f} mW of {total * 1e3:.6f} mW")
    print()


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="cell table of the tile's run")
    parser.add_argument("--top", help="cell table of the top's run")
    args = parser.parse_args()

    table, total = breakdown(args.tile, TILE_UNITS)
    print_table(f"hmt_tile ({total * 1e3:.3f} mW)", table, total, TILE_UNITS)
    if args.top:
        table, total = breakdown(args.top, TOP_UNITS)
        print_table(f"hmt_top own cells ({total * 1e3:.3f} mW)", table, total, TOP_UNITS)


if __name__ == "__main__":
    main()
