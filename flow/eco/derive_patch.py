#!/usr/bin/env python3
# Functional patch from two synthesized netlists

import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^BUF")


def log(message):
    print(f"derive_patch: {message}", flush=True)


def split_statements(text):
    # split at semicolons outside escaped names
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statements = []
    current = []
    i = 0
    while i < len(text):
        c = text[i]
        if c == "\\":
            j = i
            while j < len(text) and not text[j].isspace():
                j += 1
            current.append(text[i:j] + " ")
            i = j
            continue
        if c == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(c)
        i += 1
    return statements


def normal_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


class Netlist:
    def __init__(self, path, outputs_of):
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.constants = {}
        self.read(path, outputs_of)

    def read(self, path, outputs_of):
        with open(path) as handle:
            statements = split_statements(handle.read())
        instance = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
        pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
                continue
            if words[0] in ("module", "wire", "endmodule", "assign"):
                if words[0] == "assign":
                    raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
                continue
            match = instance.match(statement)
            if not match:
                continue
            cell, name, body = match.groups()
            name = normal_name(name)
            pins = {}
            for pin_name, net in pin.findall(body):
                if not net:
                    continue
                if net.startswith("{"):
                    # a bus pin, most significant bit first
                    bits = [normal_name(b) for b in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin_name}[{index}]"] = bit
                else:
                    pins[pin_name] = normal_name(net)
            self.cells[name] = (cell, pins)
            outs = outputs_of(cell)
            for pin_name, net in pins.items():
                if pin_name in outs:
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin_name)
                else:
                    self.loads[net].append((name, pin_name))

    def declare(self, kind, text):
        text = text.strip()
        width = None
        match = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", text)
        if match:
            width = (int(match.group(1)), int(match.group(2)))
            text = match.group(3)
        for port in [normal_name(p) for p in text.split(",")]:
            bits = [port] if width is None else [f"{port}[{i}]" for i in range(min(width), max(width) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)


def pin_directions(lefs):
    outputs = defaultdict(set)
    for path in lefs:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def cell_functions(libs):
    # output pin functions of every cell, as Python expressions on bit vectors
    functions = {}
    cell = None
    pin = None
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = re.sub(r"!\s*([A-Za-z_]\w*)", r"(MASK ^ \1)", text)
                    text = text.replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b1\b", "MASK", text)
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


class Simulation:
    """Values of every net under the same random leaf values in both netlists"""

    WIDTH = 512
    # Each segment of the vectors draws leaves its own way. Single bits are
    # even or biased. A bus (bits of one name) takes small values or their
    # complements in most segments, so that decodes of a register address or
    # a count see their match often, which even bits almost never give.
    SEGMENTS = ["even", "even", "low1", "high1"] + [f"small{k}" for k in range(1, 11)] + \
               [f"large{k}" for k in range(1, 11)]

    def __init__(self, netlist, functions, outputs_of):
        self.netlist = netlist
        self.functions = functions
        self.outputs_of = outputs_of
        self.mask = (1 << (self.WIDTH * len(self.SEGMENTS))) - 1
        self.values = {}
        self.buses = {}

    def draw(self, key, index):
        seed = hashlib.sha256(f"{key}/{index}".encode()).digest()
        return random.Random(seed)

    def bus_values(self, base, index):
        key = (base, index)
        if key not in self.buses:
            generator = self.draw("bus:" + base, index)
            kind = self.SEGMENTS[index]
            if kind.startswith("small"):
                bits = int(kind[5:])
                values = [generator.getrandbits(bits) for _ in range(self.WIDTH)]
            elif kind.startswith("large"):
                bits = int(kind[5:])
                values = [~generator.getrandbits(bits) for _ in range(self.WIDTH)]
            else:
                values = None
            self.buses[key] = values
        return self.buses[key]

    def random(self, name, bit_name):
        # bit_name is the name of the state bit: a bus bit is base[i]
        match = re.match(r"^(.*)\[(\d+)\](.*)$", bit_name)
        value = 0
        for index, kind in enumerate(self.SEGMENTS):
            generator = self.draw(name, index)
            segment = None
            if match:
                values = self.bus_values(match.group(1) + match.group(3), index)
                if values is not None:
                    bit = int(match.group(2))
                    segment = 0
                    for position, word in enumerate(values):
                        if (word >> bit) & 1:
                            segment |= 1 << position
            if segment is None:
                segment = generator.getrandbits(self.WIDTH)
                if kind == "low1":
                    segment &= generator.getrandbits(self.WIDTH) & generator.getrandbits(self.WIDTH)
                elif kind == "high1":
                    segment |= generator.getrandbits(self.WIDTH) | generator.getrandbits(self.WIDTH)
            value |= segment << (index * self.WIDTH)
        return value

    def leaf(self, net):
        if net in self.netlist.inputs:
            return self.random("port:" + net, net)
        if net not in self.netlist.driver:
            return 0
        name, out_pin = self.netlist.driver[net]
        cell, _ = self.netlist.cells[name]
        if cell.startswith("TIEHI"):
            return self.mask
        if cell.startswith("TIELO"):
            return 0
        if REGISTER.match(cell):
            # QN is the complement of the state that the register holds
            state = self.random(f"state:{name}", name)
            return state ^ self.mask if out_pin == "QN" else state
        if not cell.endswith(("_L", "_R", "_SL")):
            return self.random(f"source:{name}/{out_pin}", f"{name}/{out_pin}")
        return None

    def evaluate(self, cell, out_pin, pins):
        if cell.startswith("ICG"):
            # a gated clock counts as its enable
            return pins.get("ENA", 0) | pins.get("SE", 0)
        code = self.functions.get((cell, out_pin))
        if code is None:
            raise SystemExit(f"no function for {cell}/{out_pin}")
        scope = dict(pins)
        scope["MASK"] = self.mask
        return eval(code, {"__builtins__": {}}, scope) & self.mask

    def of(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        opened = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf
                stack.pop()
                continue
            name, out_pin = self.netlist.driver[current]
            cell, pins = self.netlist.cells[name]
            outs = self.outputs_of(cell)
            inputs = [(p, n) for p, n in pins.items() if p not in outs]
            if current not in opened:
                opened.add(current)
                for _, in_net in inputs:
                    if in_net not in self.values:
                        if in_net in opened:
                            raise SystemExit(f"{self.netlist.path}: combinational loop through {in_net}")
                        stack.append(in_net)
                continue
            self.values[current] = self.evaluate(cell, out_pin, {p: self.values[n] for p, n in inputs})
            opened.discard(current)
            stack.pop()
        return self.values[net]


def tcl_value(value):
    # a Tcl list or dict literal; names hold no braces
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(k)} {tcl_value(v)}" for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(v) for v in value) + "}"
    text = str(value)
    if "{" in text or "}" in text:
        raise SystemExit(f"name with a brace: {text}")
    return "{" + text + "}"


def endpoints(netlist, outputs_of):
    # every input pin of a register or macro, and every output port
    points = {}
    for name, (cell, pins) in netlist.cells.items():
        if REGISTER.match(cell) or not cell.endswith(("_L", "_R", "_SL")):
            for pin_name, net in pins.items():
                if pin_name not in outputs_of(cell):
                    points[("pin", name, pin_name)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser(description="Derive a functional patch of a netlist from its resynthesis")
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", action="append", default=[], help="LEF that gives the cells' pin directions")
    parser.add_argument("--lib", action="append", default=[], help="Liberty that gives the cells' functions")
    parser.add_argument("--prefix", required=True, help="prefix of added gate and net names, new to the start layout")
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    args = parser.parse_args()

    directions = pin_directions(args.lef)

    def outputs_of(cell):
        if cell not in directions:
            raise SystemExit(f"no LEF gives the pins of {cell}")
        return directions[cell]

    # Read both netlists
    log(f"reading {args.old}")
    old = Netlist(args.old, outputs_of)
    log(f"reading {args.new}")
    new = Netlist(args.new, outputs_of)
    log(f"old: {len(old.cells)} cells, new: {len(new.cells)} cells")
    if old.inputs != new.inputs or old.outputs != new.outputs:
        raise SystemExit("the ports differ; an ECO keeps them")

    # Simulate both netlists from the same random values at ports and registers
    # Nets of equal values are taken as equal functions. The sign-off's
    # equivalence check proves the patched layout in the end, so a wrong match
    # cannot pass unseen.
    functions = cell_functions(args.lib)
    log(f"{len(functions)} cell functions read")
    old_sign = Simulation(old, functions, outputs_of)
    new_sign = Simulation(new, functions, outputs_of)
    old_by_signature = {}
    for net in sorted(old.inputs) + list(old.driver):
        value = old_sign.of(net)
        # prefer a net that a gate drives over the buffers behind it
        if value not in old_by_signature:
            old_by_signature[value] = net
    log(f"{len(old_by_signature)} distinct functions among the old nets")

    # Find the endpoints whose function changed or that are new
    old_points = endpoints(old, outputs_of)
    new_points = endpoints(new, outputs_of)
    changed = []
    added_registers = []
    for point, net in sorted(new_points.items()):
        if point[0] == "pin" and point[1] not in old.cells:
            if point[1] not in added_registers:
                added_registers.append(point[1])
            changed.append(point)
            continue
        if point not in old_points:
            raise SystemExit(f"endpoint {point} of the new netlist has no counterpart")
        if new_sign.of(net) != old_sign.of(old_points[point]):
            changed.append(point)
    removed_registers = sorted(name for name, (cell, _) in old.cells.items()
                               if REGISTER.match(cell) and name not in new.cells)
    if removed_registers:
        raise SystemExit(f"registers removed by the patch are not handled: {removed_registers[:5]}")
    log(f"{len(changed)} endpoints changed, {len(added_registers)} registers added")

    # Copy the new logic of each changed endpoint, down to nets the old netlist has
    gates = {}
    net_refs = {}

    def reference(net):
        if net in net_refs:
            return net_refs[net]
        signature = new_sign.of(net)
        if signature in old_by_signature:
            old_net = old_by_signature[signature]
            # follow buffers back, since repair may have removed them
            while old_net in old.driver:
                name, out_pin = old.driver[old_net]
                cell, pins = old.cells[name]
                if not BUFFER.match(cell):
                    break
                old_net = pins["A"]
            if old_net in old.inputs:
                ref = {"port": old_net}
            elif old_net in old.driver:
                name, out_pin = old.driver[old_net]
                ref = {"driver": [name, out_pin]}
            else:
                raise SystemExit(f"net {old_net} has no driver")
            net_refs[net] = ref
            return ref
        if net not in new.driver:
            raise SystemExit(f"new net {net} has no driver and no counterpart")
        name, out_pin = new.driver[net]
        cell, pins = new.cells[name]
        if REGISTER.match(cell):
            ref = {"driver": [name, out_pin]}
            net_refs[net] = ref
            return ref
        ref = {"new": args.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net)}
        net_refs[net] = ref
        gate_name = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)
        if gate_name in gates:
            # a second output of a gate already copied
            gates[gate_name]["pins"][out_pin] = ref
            return ref
        gates[gate_name] = {"master": cell, "pins": {}}
        gates[gate_name]["pins"][out_pin] = ref
        for pin_name, in_net in sorted(pins.items()):
            if pin_name not in outputs_of(cell):
                gates[gate_name]["pins"][pin_name] = reference(in_net)
        return ref

    def clock_source(net):
        # a clock port, or a clock gate that the old netlist has by name
        if net in new.inputs:
            return {"port": net}
        name, out_pin = new.driver[net]
        cell, _ = new.cells[name]
        if cell.startswith("ICG") and name in old.cells:
            return {"driver": [name, out_pin]}
        raise SystemExit(f"clock net {net} comes from neither a port nor a clock gate of the old netlist")

    connections = []
    for point in changed:
        if point[0] == "pin" and point[2] == "CLK" and point[1] in added_registers:
            continue
        net = new_points[point]
        ref = reference(net)
        if point[0] == "port":
            raise SystemExit(f"output port {point[1]} changed; not handled")
        connections.append({"inst": point[1], "pin": point[2], "net": ref})

    registers = []
    for name in added_registers:
        cell, pins = new.cells[name]
        entry = {"name": name, "master": cell, "pins": {}}
        for pin_name, net in sorted(pins.items()):
            if pin_name in outputs_of(cell):
                entry["pins"][pin_name] = {"new": args.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net)}
                net_refs.setdefault(net, entry["pins"][pin_name])
            elif pin_name == "CLK":
                entry["pins"][pin_name] = {"clock": clock_source(net)}
        registers.append(entry)
    # the registers' D pins are changed endpoints, reconnected above

    # Find the old gates that nothing reads once the patch is in
    live = set()
    stack = []
    changed_points = set(changed)
    for point, net in old_points.items():
        if point not in changed_points:
            stack.append(net)
    for gate in gates.values():
        for pin_name, ref in gate["pins"].items():
            if "driver" in ref:
                name, out_pin = ref["driver"]
                stack.append(old.cells[name][1][out_pin] if name in old.cells else None)
            elif "port" in ref:
                pass
    for connection in connections:
        ref = connection["net"]
        if "driver" in ref and ref["driver"][0] in old.cells:
            name, out_pin = ref["driver"]
            stack.append(old.cells[name][1][out_pin])
    while stack:
        net = stack.pop()
        if net is None or net in live:
            continue
        live.add(net)
        if net in old.driver:
            name, out_pin = old.driver[net]
            cell, pins = old.cells[name]
            if REGISTER.match(cell) or not cell.endswith(("_L", "_R", "_SL")):
                continue
            for pin_name, in_net in pins.items():
                if pin_name not in outputs_of(cell):
                    stack.append(in_net)
    dead = []
    for name, (cell, pins) in old.cells.items():
        if REGISTER.match(cell) or not cell.endswith(("_L", "_R", "_SL")) or cell.startswith("TIE"):
            continue
        outs = [net for pin_name, net in pins.items() if pin_name in outputs_of(cell)]
        if outs and not any(net in live for net in outs):
            dead.append(name)
    dead.sort()

    # Write the patch
    patch = {
        "old": args.old,
        "new": args.new,
        "registers": registers,
        "gates": [dict(name=name, **gate) for name, gate in sorted(gates.items())],
        "connections": connections,
        "dead": dead,
    }
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    with open(re.sub(r"\.json$", "", args.out) + ".tcl", "w") as handle:
        handle.write("# Generated by flow/eco/derive_patch.py from the two synthesized netlists\n")
        handle.write(f"set patch {tcl_value(patch)}\n")
    log(f"{len(registers)} registers and {len(gates)} gates to add, {len(connections)} pins to reconnect, "
        f"{len(dead)} old gates left unread")
    masters = defaultdict(int)
    for gate in gates.values():
        masters[gate["master"]] += 1
    for master, count in sorted(masters.items()):
        log(f"  add {count:4d} {master}")
    for connection in connections:
        log(f"  reconnect {connection['inst']}/{connection['pin']}")
    log(f"wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
