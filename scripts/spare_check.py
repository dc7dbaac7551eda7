#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_check.py  Spare clusters of a layout: reach, contents and area
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_(\d+)_")
GATE_KINDS = re.compile(r"^(INV|BUF|NAND2|NOR2|AOI21|OAI21|AOI22|AO22|XOR2|XNOR2)x")


def fail(text):
    print(f"FAIL spare_check: {text}")
    sys.exit(1)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no LEF {path}")
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(def_path, sizes):
    if not Path(def_path).is_file():
        fail(f"no DEF {def_path}")
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"no units or components in {def_path}")
    units = int(units[1])
    cells = []
    for statement in section[2].split(";"):
        if not statement.strip():
            continue
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if not match:
            fail(f"unplaced or unread component: {' '.join(statement.split())[:80]}")
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"no size of {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name.replace("\\", ""), master, int(x) / units + width / 2, int(y) / units + height / 2,
                      width * height))
    if len(cells) != int(section[1]):
        fail(f"{len(cells)} components read of {section[1]}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and block LEFs, for sizes")
    parser.add_argument("--level", required=True)
    parser.add_argument("--flop", required=True, help="the layout's own scan flop")
    parser.add_argument("--flavor", default="L", help="the design's own threshold flavor")
    parser.add_argument("--radius", type=float, default=20.0)
    parser.add_argument("--share", type=float, nargs=2, default=(0.5, 2.0), help="least and most spare area, in %%")
    parser.add_argument("--flops", type=int, default=2)
    parser.add_argument("--gates", type=int, default=10)
    parser.add_argument("--kinds", type=int, default=6)
    parser.add_argument("--leave-out", nargs="*", default=[],
                        help="cells in channels without rows, where no cluster can stand")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    cells = components(args.def_path, sizes)

    # Logic cells of the level, blocks and physical cells aside
    logic = []
    left_out = []
    clusters = {}
    standard_area = 0.0
    spare_area = 0.0
    for name, master, x, y, area in cells:
        if sizes[master][1] > 1.0 or PHYSICAL.match(master):
            continue
        standard_area += area
        spare = SPARE.match(name)
        if spare:
            clusters.setdefault(int(spare[1]), []).append((name, master, x, y))
            spare_area += area
        elif name in args.leave_out:
            left_out.append(name)
        else:
            logic.append((name, x, y))
    if not clusters:
        fail(f"{args.level}: no spare cells")

    failures = []
    lines = [f"{'cluster':>7} {'x':>8} {'y':>8} {'flops':>5} {'gates':>5} {'kinds':>5}  cells"]
    centres = {}
    suffix = f"_ASAP7_75t_{args.flavor}"
    for index, members in sorted(clusters.items()):
        centre = (sum(m[2] for m in members) / len(members), sum(m[3] for m in members) / len(members))
        centres[index] = centre
        flops = [m for m in members if m[1] == args.flop]
        gates = [m for m in members if GATE_KINDS.match(m[1]) and m[1].endswith(suffix)]
        kinds = {m[1].split("x")[0] for m in gates}
        other = [m[1] for m in members if m not in flops and m not in gates and not m[1].startswith("TIE")]
        lines.append(f"{index:7d} {centre[0]:8.2f} {centre[1]:8.2f} {len(flops):5d} {len(gates):5d} {len(kinds):5d}"
                     f"  {len(members)}")
        if len(flops) < args.flops or len(gates) < args.gates or len(kinds) < args.kinds:
            failures.append(f"cluster {index} holds {len(flops)} flops of {args.flop}, {len(gates)} gates of"
                            f" {len(kinds)} kinds")
        if other:
            failures.append(f"cluster {index} holds cells of no spare kind, such as {other[0]}")

    # Reach: every logic cell within the radius of a cluster's centre, by
    # cluster centres binned at the radius
    bins = {}
    for index, (x, y) in centres.items():
        bins.setdefault((int(x // args.radius), int(y // args.radius)), []).append((x, y))
    worst = (0.0, "")
    far = []
    for name, x, y in logic:
        key = (int(x // args.radius), int(y // args.radius))
        nearest = math.inf
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for cx, cy in bins.get((key[0] + dx, key[1] + dy), []):
                    nearest = min(nearest, math.hypot(cx - x, cy - y))
        if nearest == math.inf:
            nearest = min(math.hypot(cx - x, cy - y) for cx, cy in centres.values())
        if nearest > worst[0]:
            worst = (nearest, name)
        if nearest > args.radius:
            far.append(name)
    missing = sorted(set(args.leave_out) - set(left_out))
    if missing:
        failures.append(f"{len(missing)} cells to leave out are not in the layout, such as {missing[0]}")
    if far:
        failures.append(f"{len(far)} cells lie farther than {args.radius:g} um from every cluster's centre,"
                        f" such as {far[0]}")

    share = 100.0 * spare_area / standard_area
    if not args.share[0] <= share <= args.share[1]:
        failures.append(f"spare area {spare_area:.1f} um2 is {share:.2f}% of {standard_area:.1f} um2,"
                        f" outside {args.share[0]:g} to {args.share[1]:g}%")

    summary = (f"{args.level}: {len(clusters)} clusters, spare area {spare_area:.1f} um2 = {share:.2f}% of"
               f" {standard_area:.1f} um2; {len(logic)} logic cells, farthest {worst[0]:.1f} um from a centre"
               f" ({worst[1]})" + (f"; left out: {' '.join(left_out)}" if left_out else ""))
    Path(args.report).write_text("\n".join([summary, ""] + lines + [""] + [f"FAIL {text}" for text in failures]) + "\n")
    for text in failures:
        print(f"FAIL spare_check: {args.level}: {text}")
    print(f"{'FAIL' if failures else 'PASS'} spare_check: {summary}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
