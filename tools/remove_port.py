import re
import sys

# Turns an output port of a flat netlist into an internal wire, for an equivalence
# check that compares the design without it.
source, port, target = sys.argv[1:4]
text = open(source).read()
header_end = text.index(");")
header = text[:header_end]
names = [name.strip() for name in header[header.index("(") + 1:].split(",")]
if port not in names:
    sys.exit(f"remove_port: {port} is not a port of the netlist")
names.remove(port)
header = header[:header.index("(") + 1] + ",\n    ".join(names)
body = text[header_end:]
body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};", rf"\1wire\2 {port};", body, count=1, flags=re.M)
if count != 1:
    sys.exit(f"remove_port: no output declaration of {port}")
open(target, "w").write(header + body)
