import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
CELL_PRIMITIVES = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
MEMORY_DIR = os.path.join(KIT, "sg13g2_sram", "verilog")
MEMORY_CORE = os.path.join(MEMORY_DIR, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# flop output delay of the simulation view, in ns
CLOCK_TO_Q = "0.1"


def fail(message):
    print(message)
    sys.exit(1)


# Icarus rejects the kit's specify blocks (ifnone on edge paths), and without them the
# delayed_* nets are undriven, so the view drops the blocks and reads the pins directly.
# With zero delays a flop behind a clock gate or clock buffer sees its neighbour's new Q on
# the same edge, so every flop gets a small clock-to-Q delay.
def write_cell_view(path):
    with open(CELL_MODELS) as source:
        text = source.read()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire delayed_[^;]*;\s*$", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    modules = re.split(r"(?=^module )", text, flags=re.M)
    for index, module in enumerate(modules):
        if "ihp_dff" in module:
            modules[index] = re.sub(r"\bbuf \((Q|Q_N),", r"buf #(" + CLOCK_TO_Q + r") (\1,", module)
    with open(path, "w") as view:
        view.write("".join(modules))
    return [path, CELL_PRIMITIVES]


def memory_models(netlists):
    used = set()
    for netlist in netlists:
        with open(netlist) as text:
            used.update(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text.read(), flags=re.M))
    return [os.path.join(MEMORY_DIR, name + ".v") for name in sorted(used)] + [MEMORY_CORE]


def top_ports(netlist, module):
    with open(netlist) as text:
        body = text.read()
    start = re.search(r"^module %s\s*\(([^;]*)\);" % re.escape(module), body, flags=re.M)
    if not start:
        fail("FAIL: no module %s in %s" % (module, netlist))
    names = [name.strip() for name in start.group(1).split(",")]
    declared = {}
    for direction, msb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+);", body[start.end():], flags=re.M):
        declared.setdefault(name, (direction, name, int(msb) + 1 if msb else 1))
    return [declared[name] for name in names]


def read_chain_report(path):
    lengths = {}
    if not os.path.exists(path):
        fail("FAIL: no chain report %s" % path)
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "chain":
                lengths[int(fields[1])] = int(fields[2])
    if not lengths:
        fail("FAIL: the chain report %s lists no chain" % path)
    return lengths


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail("FAIL: %s ran past %d s (log %s)" % (command[0], timeout, log_path))
    if result.returncode != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-15:]), end="")
        fail("FAIL: %s stopped with status %d (log %s)" % (command[0], result.returncode, log_path))


INSTANCE = re.compile(r"^ (\w+) +(\\\S+|\S+) *\((.*?)\);", flags=re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def instances(text):
    found = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        found.append({"cell": match.group(1), "name": match.group(2), "start": match.start(), "end": match.end(), "pins": pins})
    return found


def reconnect(text, instance, pin, net):
    body = text[instance["start"]:instance["end"]]
    changed = re.sub(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, net), body, count=1)
    return text[:instance["start"]] + changed + text[instance["end"]:]
