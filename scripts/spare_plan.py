#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_plan.py  Spare cluster centres that cover a placed level
# ----------------------------------------------------------------------------

import argparse
import heapq
import math
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(text):
    print(f"FAIL spare_plan: {text}")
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


def logic_cells(def_path, sizes, leave_out):
    """Centres in um of the placed standard cells that carry logic, but
    those left out by name"""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no components in {def_path}")
    centres = []
    for statement in section[1].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if PHYSICAL.match(master) or name.startswith("spare_") or name in leave_out:
            continue
        if master not in sizes:
            fail(f"no size of {master}")
        width, height = sizes[master]
        if height > 1.0:
            continue
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centres.append((int(x) / units + width / 2, int(y) / units + height / 2))
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--radius", type=float, required=True, help="planned reach of a cluster in um")
    parser.add_argument("--bin", type=float, default=2.0)
    parser.add_argument("--leave-out", nargs="*", default=[], help="cells in channels without rows")
    args = parser.parse_args()

    cells = logic_cells(args.def_path, macro_sizes(args.lef), set(args.leave_out))
    if not cells:
        fail("no logic cells")

    # Cells counted in square bins; a bin is covered once its centre lies
    # within the radius less half its diagonal.
    size = args.bin
    counts = {}
    sums = {}
    for x, y in cells:
        key = (int(x // size), int(y // size))
        counts[key] = counts.get(key, 0) + 1
        sx, sy = sums.get(key, (0.0, 0.0))
        sums[key] = (sx + x, sy + y)
    reach = args.radius - size * math.sqrt(2) / 2
    span = int(math.ceil(reach / size))
    offsets = [(dx, dy) for dx in range(-span, span + 1) for dy in range(-span, span + 1)
               if math.hypot(dx * size, dy * size) <= reach]

    # Greedy cover, lazily updated: a candidate's gain only falls.
    uncovered = dict(counts)

    def gain(key):
        return sum(uncovered.get((key[0] + dx, key[1] + dy), 0) for dx, dy in offsets)

    heap = [(-gain(key), key) for key in counts]
    heapq.heapify(heap)
    centres = []
    while uncovered:
        negative, key = heapq.heappop(heap)
        current = gain(key)
        if current == 0:
            continue
        if heap and current < -heap[0][0]:
            heapq.heappush(heap, (-current, key))
            continue
        sx, sy = sums[key]
        centres.append((sx / counts[key], sy / counts[key]))
        for dx, dy in offsets:
            uncovered.pop((key[0] + dx, key[1] + dy), None)

    for x, y in sorted(centres, key=lambda centre: (round(centre[1]), centre[0])):
        print(f"    {{{x:7.2f} {y:7.2f}}}")
    print(f"spare_plan: {len(centres)} clusters cover {len(cells)} cells within {args.radius} um", file=sys.stderr)


if __name__ == "__main__":
    main()
