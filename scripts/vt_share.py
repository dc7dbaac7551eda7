#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py  SLVT share of the cells of each level and the block
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MOST_PCT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(text):
    print(f"FAIL vt_share: {text}")
    sys.exit(1)


# Cells of a module by flavor: L, SL, and the hardened blocks by name
def count(path, module):
    if not Path(path).is_file():
        fail(f"no netlist {path}")
    text = Path(path).read_text()
    body = re.search(rf"^module {re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        fail(f"no module {module} in {path}")
    counts = Counter()
    for master, _ in INSTANCE.findall(body[1]):
        if master in KEYWORDS or PHYSICAL.match(master):
            continue
        flavor = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
        counts[flavor[1] if flavor else master] += 1
    if not counts:
        fail(f"no cells in module {module} of {path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="netlist of hmt_tile")
    parser.add_argument("--top", required=True, help="netlist of hmt_top")
    args = parser.parse_args()

    tile = count(args.tile, "hmt_tile")
    top = count(args.top, "hmt_top")
    copies = top.pop("hmt_tile", 0)
    unknown = sorted(set(tile) - {"L", "SL"}) + sorted(set(top) - {"L", "SL"})
    if unknown:
        fail(f"cells of no known flavor: {', '.join(unknown)}")
    if copies != 8:
        fail(f"{copies} instances of hmt_tile in {args.top}, not 8")

    block = Counter({flavor: top[flavor] + copies * tile[flavor] for flavor in ("L", "SL")})
    failed = False
    for name, counts in (("hmt_tile", tile), ("hmt_top", top), ("block", block)):
        cells = counts["L"] + counts["SL"]
        share = 100.0 * counts["SL"] / cells
        verdict = "PASS" if share <= MOST_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} vt_share {name}: {counts['SL']} SLVT of {cells} cells, {share:.1f}% (most {MOST_PCT:.0f}%)")
    if failed:
        fail("SLVT share over its limit")
    print(f"PASS vt_share: hmt_tile, hmt_top and the block with {copies} tiles within {MOST_PCT:.0f}% SLVT")


if __name__ == "__main__":
    main()
