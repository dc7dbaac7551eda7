# ----------------------------------------------------------------------------
# rename_cells.py  Netlist cells renamed by a map, for eqcheck
# ----------------------------------------------------------------------------
# python3 rename_cells.py NETLIST MAP: each line of MAP is "OLD NEW"; the cell
# OLD of the netlist takes the name NEW, escaped, so that eqcheck pairs a
# spare flop with the register that it now holds.

import re
import sys

netlist, names = sys.argv[1], sys.argv[2]
text = open(netlist).read()
for line in open(names).read().splitlines():
    if not line.strip():
        continue
    old, new = line.split()
    pattern = r"^(\s*\w+\s+)\\?%s(\s*\()" % re.escape(old)
    text, count = re.subn(pattern, lambda m: m[1] + "\\" + new + " " + m[2].lstrip(), text, flags=re.M)
    if count != 1:
        sys.exit("rename_cells.py: %d cells named %s in %s" % (count, old, netlist))
open(netlist, "w").write(text)
