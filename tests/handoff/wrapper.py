import re
import sys

netlist, level, out = sys.argv[1:4]

# the level's port declarations, then one instance of its view with every port on a net of its name
header = []
ports = []
with open(netlist) as handle:
    inside = False
    for line in handle:
        if line.startswith(f"module {level} "):
            inside = True
            continue
        if not inside:
            continue
        found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
        if found:
            header.append(line.strip())
            ports.append(found.group(3))
        elif header and line.strip() and not line.strip().startswith(("input", "output")):
            break
if not ports:
    sys.exit(f"wrapper: no ports of module {level} in {netlist}")

with open(out, "w") as handle:
    handle.write(f"module {level}_view ({', '.join(ports)});\n")
    handle.write("\n".join(f" {line}" for line in header) + "\n")
    handle.write(f" {level} view ({', '.join(f'.{port}({port})' for port in ports)});\n")
    handle.write("endmodule\n")
