#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
MEMORY_LIBERTY_DIR = os.path.join(KIT, "sg13g2_sram", "lib")
MEMORY_CORNER = "typ_1p20V_25C"

WALK_MEMORY = "RM_IHPSG13_1P_256x16_c2_bm_bist"
MEMORY_PREFIX = "RM_IHPSG13_"
JUDGED_PINS = ("A_ADDR", "A_DIN", "A_MEN", "A_WEN", "A_REN", "A_BM")

# memories whose contents a core reset discards, so a store cut by it does no harm
UNJUDGED_MEMORIES = {
    "RM_IHPSG13_1P_256x32_c2_bm_bist": "waveform memory",
    "RM_IHPSG13_1P_256x64_c2_bm_bist": "report buffer",
}
UNJUDGED_REASON = "a core reset discards its contents (specification, Resets)"


class CheckError(Exception):
    pass


# liberty groups
LIBERTY_TOKEN = re.compile(
    r'\s*(?:(?P<group>\w+)\s*\((?P<argument>[^()]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<name>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}"]*?)\s*;'
    r'|\w+\s*\((?:[^()"]|"(?:[^"\\]|\\.)*")*\)\s*;?)', re.S)


def read_liberty(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise CheckError("cannot read the Liberty %s (%s)" % (path, error.strerror))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    root = {"kind": "library", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    length = len(text.rstrip())
    while position < length:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise CheckError("cannot parse the Liberty %s at line %d" % (path, text.count("\n", 0, position) + 1))
        position = match.end()
        if match.group("group"):
            group = {"kind": match.group("group"), "name": match.group("argument").strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise CheckError("cannot parse the Liberty %s: unbalanced braces" % path)
            stack.pop()
        elif match.group("name"):
            stack[-1]["attributes"][match.group("name")] = match.group("value").strip().strip('"')
    if len(stack) != 1 or len(root["groups"]) != 1:
        raise CheckError("cannot parse the Liberty %s: unbalanced braces" % path)
    return root["groups"][0]


# boolean functions in the Liberty syntax, evaluated on 0, 1 and None for unknown
FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]]*)|(?P<constant>[01])|(?P<operator>[!'*&+|^()]))")


def parse_function(text):
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError("cannot parse the function %r" % text)
        position = match.end()
        tokens.append(match.group("name") or match.group("constant") or match.group("operator"))
    node, rest = parse_or(tokens)
    if rest:
        raise CheckError("cannot parse the function %r" % text)
    return node


def parse_or(tokens):
    node, tokens = parse_xor_and(tokens)
    while tokens and tokens[0] in "+|":
        right, tokens = parse_xor_and(tokens[1:])
        node = ("or", node, right)
    return node, tokens


def parse_xor_and(tokens):
    node, tokens = parse_xor(tokens)
    while tokens and (tokens[0] in "*&" or tokens[0] not in "+|)'"):
        if tokens[0] in "*&":
            tokens = tokens[1:]
        right, tokens = parse_xor(tokens)
        node = ("and", node, right)
    return node, tokens


def parse_xor(tokens):
    node, tokens = parse_unary(tokens)
    while tokens and tokens[0] == "^":
        right, tokens = parse_unary(tokens[1:])
        node = ("xor", node, right)
    return node, tokens


def parse_unary(tokens):
    if not tokens:
        raise CheckError("function ends early")
    if tokens[0] == "!":
        node, tokens = parse_unary(tokens[1:])
        node = ("not", node)
    elif tokens[0] == "(":
        node, tokens = parse_or(tokens[1:])
        if not tokens or tokens[0] != ")":
            raise CheckError("unbalanced parentheses in a function")
        tokens = tokens[1:]
    elif tokens[0] in "01":
        node, tokens = ("constant", int(tokens[0])), tokens[1:]
    elif re.match(r"[A-Za-z_]", tokens[0]):
        node, tokens = ("pin", tokens[0]), tokens[1:]
    else:
        raise CheckError("unexpected %r in a function" % tokens[0])
    while tokens and tokens[0] == "'":
        node, tokens = ("not", node), tokens[1:]
    return node, tokens


def function_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "constant":
        return set()
    return set().union(*(function_pins(child) for child in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == "constant":
        return node[1]
    if kind == "pin":
        return values.get(node[1])
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


# cell classes: a sequential cell has an ff or latch group, and its asynchronous controls are the
# clear and preset expressions of that group; a clock gate is marked as such; a combinational
# cell has a function on every output and no state
def classify_cells(library):
    cells = {}
    for group in library["groups"]:
        if group["kind"] != "cell":
            continue
        kinds = {child["kind"] for child in group["groups"]}
        pins = [child for child in group["groups"] if child["kind"] == "pin"]
        inputs = [pin["name"] for pin in pins if pin["attributes"].get("direction") == "input"]
        outputs = {}
        sources = {}
        for pin in pins:
            if pin["attributes"].get("direction") in ("output", "inout"):
                function = pin["attributes"].get("function")
                outputs[pin["name"]] = parse_function(function) if function else None
                sources[pin["name"]] = function_pins(outputs[pin["name"]]) if function else set()
                # a three-state output is traced through its enable as well, and has no constant level
                if function and pin["attributes"].get("three_state"):
                    enable = parse_function(pin["attributes"]["three_state"])
                    sources[pin["name"]] |= function_pins(enable)
                    outputs[pin["name"]] = ("three state",)
        cell = {"inputs": inputs, "outputs": outputs, "sources": sources, "controls": []}
        if "clock_gating_integrated_cell" in group["attributes"]:
            cell["class"] = "clock gate"
        elif kinds & {"ff", "latch"}:
            cell["class"] = "sequential"
            for state in group["groups"]:
                if state["kind"] in ("ff", "latch"):
                    for control in ("clear", "preset"):
                        if control in state["attributes"]:
                            cell["controls"].append(parse_function(state["attributes"][control]))
        elif "statetable" in kinds or not outputs or None in outputs.values():
            cell["class"] = "unknown"
        elif not inputs:
            cell["class"] = "constant"
        else:
            cell["class"] = "combinational"
        cells[group["name"]] = cell
    if not cells:
        raise CheckError("the Liberty holds no cell")
    return cells


# the netlist, flattened by yosys with the kit's cells and the memories as black boxes
def read_netlist(args, work):
    if not os.path.isfile(args.netlist):
        raise CheckError("no netlist %s" % args.netlist)
    with open(args.netlist) as source:
        macros = sorted(set(re.findall(r"^\s*(%s\w+)\s" % MEMORY_PREFIX, source.read(), flags=re.M)))
    libraries = [args.liberty]
    for macro in macros:
        path = os.path.join(args.memory_liberty_dir, "%s_%s.lib" % (macro, args.memory_corner))
        if not os.path.isfile(path):
            raise CheckError("no Liberty for the memory %s: %s" % (macro, path))
        libraries.append(path)
    os.makedirs(work, exist_ok=True)
    netlist_json = os.path.join(work, "%s_flat.json" % args.block)
    log = os.path.join(work, "%s_yosys.log" % args.block)
    script = "".join("read_liberty -lib %s; " % path for path in libraries)
    script += "read_verilog %s; hierarchy -top %s; flatten; write_json %s" % (args.netlist, args.block, netlist_json)
    with open(log, "w") as handle:
        status = subprocess.call([args.yosys, "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        with open(log) as handle:
            tail = handle.read().strip().splitlines()[-3:]
        raise CheckError("yosys could not read the netlist (%s): %s" % (log, " / ".join(tail)))
    with open(netlist_json) as handle:
        design = json.load(handle)
    if args.block not in design.get("modules", {}):
        raise CheckError("the netlist has no module %s" % args.block)
    return design["modules"][args.block]


class Design:
    def __init__(self, module, cells):
        self.cells = cells
        self.instances = {}
        self.drivers = {}
        self.undirected = {}
        self.names = {}
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    self.drivers.setdefault(bit, []).append(("port", pin_name(name, index, len(port["bits"])), None))
        for name, instance in module["cells"].items():
            if instance["type"] == "$scopeinfo":
                continue
            self.instances[name] = instance
            directions = instance.get("port_directions", {})
            for pin, bits in instance["connections"].items():
                direction = directions.get(pin)
                for index, bit in enumerate(bits):
                    if direction in ("output", "inout"):
                        self.drivers.setdefault(bit, []).append(("cell", name, pin_name(pin, index, len(bits))))
                    elif direction is None:
                        self.undirected.setdefault(bit, []).append(name)
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = pin_name(name, index, len(net["bits"]))

    def net(self, bit):
        return self.names.get(bit, "net %s" % bit)

    def pin_bit(self, instance, pin):
        base, index = split_pin(pin)
        bits = self.instances[instance]["connections"].get(base)
        if bits is None or index >= len(bits):
            return None
        return bits[index]

    # the constant level of a net, through tie cells and combinational cells, or None
    def constant(self, bit, depth=0):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int) or depth > 16:
            return None
        drivers = self.drivers.get(bit, [])
        if len(drivers) != 1 or drivers[0][0] != "cell":
            return None
        _, instance, pin = drivers[0]
        cell = self.cells.get(self.instances[instance]["type"])
        if cell is None or cell["class"] not in ("constant", "combinational"):
            return None
        function = cell["outputs"].get(pin)
        if function == ("three state",):
            return None
        values = {name: self.constant(self.pin_bit(instance, name), depth + 1) for name in function_pins(function)}
        return evaluate(function, values)


def plural(count, one, many):
    return "%d %s" % (count, one if count == 1 else many)


def pin_name(name, index, width):
    return name if width == 1 else "%s[%d]" % (name, index)


def split_pin(pin):
    match = re.match(r"(.*)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, 0)


# every driver of one memory pin: the trace runs back through combinational cells and stops at
# sequential cells, clock gates, constants, memories and the level's ports. A clock gate is no data
# driver and is passed over.
def trace(design, bit, found, faults, seen):
    if bit in ("0", "1"):
        found["constants"] += 1
        return
    if not isinstance(bit, int):
        faults.append("undefined level %s" % bit)
        return
    if bit in seen:
        return
    seen.add(bit)
    drivers = design.drivers.get(bit, [])
    if not drivers:
        unknown = design.undirected.get(bit)
        if unknown:
            faults.append("%s is driven by %s of type %s, which the Liberty does not classify"
                          % (design.net(bit), unknown[0], design.instances[unknown[0]]["type"]))
        else:
            faults.append("%s has no driver" % design.net(bit))
        return
    if len(drivers) > 1:
        faults.append("%s has %d drivers" % (design.net(bit), len(drivers)))
    for kind, name, pin in drivers:
        if kind == "port":
            faults.append("reaches the level's input %s, whose driver lies outside the level" % name)
            continue
        cell_type = design.instances[name]["type"]
        cell = design.cells.get(cell_type)
        if cell_type.startswith(MEMORY_PREFIX):
            faults.append("%s is driven by the memory %s, whose outputs this check does not judge"
                          % (design.net(bit), name))
        elif cell is None or cell["class"] == "unknown":
            faults.append("%s is driven by %s of type %s, which the Liberty does not classify"
                          % (design.net(bit), name, cell_type))
        elif cell["class"] == "constant":
            found["constants"] += 1
        elif cell["class"] == "clock gate":
            found["clock gates"].add(name)
        elif cell["class"] == "sequential":
            found["registers"].add(name)
        else:
            for input_pin in sorted(cell["sources"][pin]):
                trace(design, design.pin_bit(name, input_pin), found, faults, seen)


# a register passes when each of its clear and preset expressions is held at 0 by constant pins
def asynchronous_controls(design, register):
    cell = design.cells[design.instances[register]["type"]]
    active = []
    for control in cell["controls"]:
        pins = sorted(function_pins(control))
        values = {pin: design.constant(design.pin_bit(register, pin)) for pin in pins}
        if evaluate(control, values) != 0:
            for pin in pins:
                bit = design.pin_bit(register, pin)
                where = "on %s" % design.net(bit) if isinstance(bit, int) else "tied to %s" % bit
                active.append("%s %s" % (pin, where))
    return active


def judge_memory(design, name):
    connections = design.instances[name]["connections"]
    judged = {"pins": [], "registers": set(), "cleared": set(), "constant pins": 0}
    for base in JUDGED_PINS:
        bits = connections.get(base)
        if not bits:
            judged["pins"].append((base, ["unconnected"]))
            continue
        for index, bit in enumerate(bits):
            pin = pin_name(base, index, len(bits))
            found = {"constants": 0, "registers": set(), "clock gates": set()}
            faults = []
            if bit in ("x", "z"):
                faults.append("unconnected")
            else:
                trace(design, bit, found, faults, set())
            for register in sorted(found["registers"]):
                controls = asynchronous_controls(design, register)
                if controls:
                    judged["cleared"].add(register)
                for control in controls:
                    faults.append("%s (%s) has %s" % (register, design.instances[register]["type"], control))
            if not faults and not (found["registers"] or found["constants"]):
                faults.append("no register or constant drives it")
            if found["constants"] and not found["registers"]:
                judged["constant pins"] += 1
            judged["registers"] |= found["registers"]
            judged["pins"].append((pin, faults))
    return judged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", default=CELL_LIBERTY)
    parser.add_argument("--memory-liberty-dir", default=MEMORY_LIBERTY_DIR)
    parser.add_argument("--memory-corner", default=MEMORY_CORNER)
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    lines = ["memory pins of %s in %s" % (args.block, args.netlist)]
    failures = []
    walk_memories = 0
    try:
        cells = classify_cells(read_liberty(args.liberty))
        design = Design(read_netlist(args, args.work), cells)
        memories = sorted(name for name, instance in design.instances.items()
                          if instance["type"].startswith(MEMORY_PREFIX))
        for name in memories:
            cell_type = design.instances[name]["type"]
            if cell_type != WALK_MEMORY:
                kind = UNJUDGED_MEMORIES.get(cell_type)
                if kind is None:
                    failures.append("%s: memory %s of unknown use" % (name, cell_type))
                    lines.append("%s %s: FAIL, a memory of unknown use" % (name, cell_type))
                else:
                    lines.append("%s %s (%s): not judged, %s" % (name, cell_type, kind, UNJUDGED_REASON))
                continue
            walk_memories += 1
            judged = judge_memory(design, name)
            failing = [(pin, faults) for pin, faults in judged["pins"] if faults]
            pins = len(judged["pins"])
            verdict = "FAIL on %s" % plural(len(failing), "pin", "pins") if failing else "PASS"
            lines.append("%s %s (walk memory): %d pins, %d driven by %d registers and %d constant, %s with an "
                         "asynchronous clear or set: %s"
                         % (name, cell_type, pins, pins - judged["constant pins"], len(judged["registers"]),
                            judged["constant pins"], plural(len(judged["cleared"]), "register", "registers"), verdict))
            for pin, faults in failing:
                for fault in faults:
                    lines.append("  %s: %s" % (pin, fault))
                failures.append("%s %s" % (name, pin))
        if walk_memories == 0:
            failures.append("no walk memory")
            lines.append("FAIL: no walk memory %s in %s" % (WALK_MEMORY, args.block))
    except CheckError as error:
        failures.append(str(error))
        lines.append("FAIL: %s" % error)

    counted = plural(walk_memories, "walk memory", "walk memories")
    if failures:
        lines.append("memory-pins: FAIL, %s, %s" % (counted, plural(len(failures), "failure", "failures")))
    else:
        lines.append("memory-pins: PASS, %s" % counted)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
