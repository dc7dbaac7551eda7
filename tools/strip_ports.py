# ----------------------------------------------------------------------------
# strip_ports.py  Netlist copy with outputs made internal
# ----------------------------------------------------------------------------
# python3 strip_ports.py IN OUT [PORT...]: a copy of a flat netlist whose top
# module keeps the named outputs as internal wires, for eqcheck, which then
# leaves them out of the comparison

import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
start = re.search(r"^\s*module\s+\w+\s*\(", text, flags=re.M)
if not start:
    sys.exit("strip_ports.py: no module header in %s" % source)
end = text.index(");", start.end())
names = [name.strip() for name in text[start.end():end].split(",")]
body = text[end:]
for port in ports:
    if port not in names:
        sys.exit("strip_ports.py: port %s not in the module header of %s" % (port, source))
    names.remove(port)
    body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                          count=1, flags=re.M)
    if not count:
        sys.exit("strip_ports.py: no output declaration of %s in %s" % (port, source))
open(target, "w").write(text[:start.end()] + ",\n    ".join(names) + body)
