#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import netlist_sim

# a copy of a netlist in which the flop behind an output has lost its reset (RESET_B tied
# high), so the output is unknown until the flop is first clocked
source, target = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else "rpt_valid"

with open(source) as netlist:
    text = netlist.read()
drivers = {}
for cell in netlist_sim.instances(text):
    for pin in ("X", "Y", "Q"):
        if pin in cell["pins"]:
            drivers[cell["pins"][pin]] = cell

# walk back through buffers to the flop
net = port
for depth in range(16):
    cell = drivers.get(net)
    if cell is None:
        sys.exit("no driver of %s behind %s" % (net, port))
    if "RESET_B" in cell["pins"]:
        break
    if not cell["cell"].startswith("sg13g2_buf"):
        sys.exit("%s is driven by %s, not by a flop through buffers" % (port, cell["cell"]))
    net = cell["pins"]["A"]
else:
    sys.exit("no flop behind %s" % port)

with open(target, "w") as netlist:
    netlist.write(netlist_sim.reconnect(text, cell, "RESET_B", "1'b1"))
print("tied the reset of %s, behind %s, high" % (cell["name"], port))
