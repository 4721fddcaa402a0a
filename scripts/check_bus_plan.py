#!/usr/bin/env python3
# Spine bus plan check

import argparse
import json
import os
import re
import sys
import time
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
SCAN_IN = {"SI"}
START = time.time()


class InputError(Exception):
    pass


def progress(message):
    print(f"[{time.time() - START:6.1f} s] {message}", flush=True)


def unescape(name):
    return name.replace("\\", "")


# Technology and cell abstracts

def read_tech_lef(path):
    layers = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
                current = words[1]
            elif current and words[:2] == ["TYPE", "ROUTING"]:
                layers.append(current)
            elif current and words[:1] == ["END"] and words[1:2] == [current]:
                current = None
    if not layers:
        raise InputError(f"{path}: no routing layers")
    return layers


def read_cell_lef(path, macros):
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"pins": {}, "size": None}
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = "INPUT"
            elif macro and pin and words[0] == "DIRECTION":
                macros[macro]["pins"][pin] = words[1]
            elif macro and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None


# Routed top

def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "dbu": None}
    sections = set()
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "COMPONENTS":
                read_components(lines, design["components"])
                sections.add("COMPONENTS")
            elif words[0] == "PINS":
                read_pins(lines, design["pins"])
                sections.add("PINS")
            elif words[0] == "NETS":
                read_nets(lines, design["nets"], int(words[1]))
                sections.add("NETS")
            elif words[0] == "SPECIALNETS":
                sections.add("SPECIALNETS")
    missing = {"COMPONENTS", "PINS", "NETS"} - sections
    if missing or design["dbu"] is None or design["die"] is None:
        raise InputError(f"{path}: missing {sorted(missing) or 'UNITS or DIEAREA'}")
    return design


def read_components(lines, components):
    current = None
    for line in lines:
        words = line.split()
        if words[:2] == ["END", "COMPONENTS"]:
            return
        if words[:1] == ["-"]:
            current = unescape(words[1])
            components[current] = {"master": words[2], "origin": None, "orient": None}
        if current and ("PLACED" in words or "FIXED" in words):
            index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            components[current]["origin"] = (int(words[index + 2]), int(words[index + 3]))
            components[current]["orient"] = words[index + 5]
    raise InputError("COMPONENTS has no END")


def read_pins(lines, pins):
    current = None
    for line in lines:
        words = line.split()
        if words[:2] == ["END", "PINS"]:
            return
        if words[:1] == ["-"]:
            current = unescape(words[1])
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            pins[current] = {"net": unescape(words[4]), "direction": direction, "layer": None}
        elif current and "LAYER" in words:
            pins[current]["layer"] = words[words.index("LAYER") + 1]
    raise InputError("PINS has no END")


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_nets(lines, nets, count):
    net = None
    in_routing = False
    number = 0
    for line in lines:
        text = line.strip()
        if text.startswith("END NETS"):
            if len(nets) != count:
                raise InputError(f"NETS declares {count} nets, {len(nets)} read")
            return
        if text.startswith("- "):
            words = text.split()
            net = {"terms": [], "wires": []}
            nets[unescape(words[1])] = net
            in_routing = False
            text = " ".join(words[2:])
            number += 1
            if number % 20000 == 0:
                progress(f"read {number} nets")
        if net is None:
            raise InputError(f"NETS: line outside a net: {text[:60]}")
        if not in_routing:
            if "+ ROUTED" in text or "+ FIXED" in text or "+ COVER" in text:
                head, _, text = text.partition("+ ROUTED") if "+ ROUTED" in text else text.partition("+ FIXED")
                read_terms(head, net)
                in_routing = True
            else:
                read_terms(text, net)
                continue
        read_route(text, net)
    raise InputError("NETS has no END")


TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "SHIELDNET", "FIXEDBUMP", "ORIGINAL", "PATTERN"}


def read_keywords(text):
    for part in text.rstrip(";").split("+")[1:]:
        words = part.split()
        if words and words[0] not in NET_KEYWORDS:
            raise InputError(f"NETS: unparsed statement: +{part[:60]}")


def read_terms(text, net):
    head, plus, tail = text.partition("+")
    for match in TERM.finditer(head):
        net["terms"].append((unescape(match.group(1)), unescape(match.group(2))))
    if TERM.sub("", head).strip(" ;"):
        raise InputError(f"NETS: unparsed connection: {head[:60]}")
    read_keywords(plus + tail)


def read_route(text, net):
    text = text.rstrip(";").strip()
    if not text:
        return
    if text.startswith("NEW "):
        text = text[4:]
    elif text.startswith("+ "):
        read_keywords(text)
        return
    words = text.split()
    layer = words[0]
    if not re.fullmatch(r"M\d+", layer):
        raise InputError(f"NETS: unparsed routing: {text[:80]}")
    rest = text[len(layer):].replace("TAPER", "").strip()
    points = POINT.findall(rest)
    if not points:
        raise InputError(f"NETS: unparsed routing: {text[:80]}")
    if "RECT" in rest or len(points) == 1:
        return
    x0, y0 = int(points[0][0]), int(points[0][1])
    for px, py in points[1:]:
        x1 = x0 if px == "*" else int(px)
        y1 = y0 if py == "*" else int(py)
        net["wires"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        x0, y0 = x1, y1


# Slice outlines

def slice_boxes(design, macros, slice_master):
    dbu = design["dbu"]
    width, height = macros[slice_master]["size"]
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] != slice_master:
            continue
        x, y = component["origin"]
        across, up = (height, width) if component["orient"] in ("E", "W", "FE", "FW") else (width, height)
        boxes[name] = (x, y, x + round(across * dbu), y + round(up * dbu))
    return boxes


def overlap(wire, box, inset):
    # Wire length inside a slice outline, less a margin along its edges for pin access
    _, x0, y0, x1, y1 = wire
    left, bottom, right, top = box[0] + inset, box[1] + inset, box[2] - inset, box[3] - inset
    if y0 == y1 and bottom < y0 < top:
        return max(0, min(x1, right) - max(x0, left))
    if x0 == x1 and left < x0 < right:
        return max(0, min(y1, top) - max(y0, bottom))
    return 0


# Connectivity

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.excluded = set()
        self.inst_nets = defaultdict(dict)
        for name, net in design["nets"].items():
            for inst, pin in net["terms"]:
                self.inst_nets[inst][pin] = name

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        master = self.master(inst)
        if master not in self.macros:
            raise InputError(f"no abstract for {master} ({inst})")
        return self.macros[master]["pins"].get(pin, "INPUT")

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"][net]["terms"]
                if inst != "PIN" and self.direction(inst, pin) != "OUTPUT"]

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"][net]["terms"]
                if inst != "PIN" and self.direction(inst, pin) == "OUTPUT"]


REPEATER = re.compile(r"^(BUF|INV|HB)")


def global_nets(netlist, design, rules):
    # Mark the reset, test and clock trees, which reach every register and are no bus
    sources = re.compile(rules["not_bus"])
    todo = [pin["net"] for name, pin in design["pins"].items() if sources.fullmatch(name)]
    for inst, pins in netlist.inst_nets.items():
        if inst != "PIN" and sources.match(inst):
            todo += [net for pin, net in pins.items() if netlist.direction(inst, pin) == "OUTPUT"]
    marked = set()
    while todo:
        net = todo.pop()
        if net in marked:
            continue
        marked.add(net)
        for inst, pin in netlist.loads(net):
            if REPEATER.match(netlist.master(inst)):
                todo += [other for name, other in netlist.inst_nets[inst].items()
                         if netlist.direction(inst, name) == "OUTPUT"]
    return marked


def trace(netlist, start_nets, forward, fanout_limit, stop):
    # Follow a cone of logic to the next registers, slice pins or top pins
    nets, ends, seen = set(), [], set(netlist.excluded)
    todo = list(start_nets)
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        terms = netlist.loads(net) if forward else netlist.drivers(net)
        if forward and len(terms) > fanout_limit:
            continue
        nets.add(net)
        for inst, pin in terms:
            master = netlist.master(inst)
            if stop(inst, master):
                ends.append((inst, pin))
                continue
            pins = netlist.inst_nets[inst]
            for other, other_net in pins.items():
                direction = netlist.direction(inst, other)
                if forward and direction == "OUTPUT" or not forward and direction == "INPUT":
                    if len(netlist.design["nets"][other_net]["terms"]) <= fanout_limit + 1:
                        todo.append(other_net)
    return nets, ends


# Measurement of one bus

def bus_kind(bus):
    kinds = [key for key in ("ports", "slice_pins", "registers") if key in bus]
    if len(kinds) != 1:
        raise InputError("give exactly one of ports, slice_pins and registers")
    if kinds == ["registers"] and (bus["registers"] is not True or len(bus["stations"]) < 2):
        raise InputError("a register group takes registers: true and at least two stations")
    return kinds[0]


def register_bits(netlist, design, first, last, fanout_limit, is_end):
    # Find the registers of the first station whose logic reaches the last
    candidates, bits = 0, []
    for inst, component in sorted(design["components"].items()):
        master = component["master"]
        if not first.search(inst) or not SEQUENTIAL.match(master) or master.startswith("ICG"):
            continue
        candidates += 1
        outputs = [net for pin, net in netlist.inst_nets[inst].items() if netlist.direction(inst, pin) == "OUTPUT"]
        _, ends = trace(netlist, outputs, True, fanout_limit, is_end)
        if any(last.search(end) and pin not in SCAN_IN for end, pin in ends):
            bits.append((inst, outputs, True))
    return candidates, bits


def measure(bus, netlist, design, boxes, rules, slice_master):
    fanout_limit = rules["control_fanout"]
    stations = [(station["name"], re.compile(station["registers"])) for station in bus["stations"]]
    kind = bus_kind(bus)

    def is_end(inst, master):
        return master == slice_master or SEQUENTIAL.match(master) is not None

    def station_of(inst):
        for name, pattern in stations:
            if pattern.search(inst):
                return name
        return None

    starts, candidates = [], None
    if kind == "ports":
        pattern = re.compile(bus["ports"])
        for name, pin in design["pins"].items():
            if pattern.fullmatch(name):
                starts.append((pin["net"], [pin["net"]], pin["direction"] == "INPUT"))
    elif kind == "slice_pins":
        pattern = re.compile(bus["slice_pins"])
        for pin, net in netlist.inst_nets[bus["slice"]].items():
            if pattern.fullmatch(pin):
                starts.append((net, [net], netlist.direction(bus["slice"], pin) == "OUTPUT"))
    else:
        candidates, starts = register_bits(netlist, design, stations[0][1], stations[-1][1], fanout_limit, is_end)

    nets, reached, feedthroughs, foreign, unended, unused = set(), defaultdict(int), 0, set(), [], []
    others = defaultdict(int)
    for start, start_nets, forward in starts:
        # Unloaded and tied bits are counted in the width and carry no station
        if kind != "registers":
            terms = netlist.loads(start) if forward else netlist.drivers(start)
            if not terms or not forward and all(netlist.master(inst).startswith("TIE") for inst, _ in terms):
                unused.append(start)
                continue
        frontier, visited, hops = list(start_nets), set(), 0
        bit_nets, bit_reached = set(), set()
        if kind == "registers":
            bit_reached.add(stations[0][0])
        while frontier and hops < rules["max_hops"]:
            hops += 1
            cone, ends = trace(netlist, frontier, forward, fanout_limit, is_end)
            bit_nets |= cone
            frontier = []
            for inst, pin in ends:
                # Skip scan-in pins and the group's own station, because the scan chain links
                # the launch registers to registers that take none of their data
                if kind == "registers" and (pin in SCAN_IN or stations[0][1].search(inst)):
                    continue
                master = netlist.master(inst)
                if master == slice_master:
                    if inst != bus.get("slice"):
                        foreign.add(inst)
                        feedthroughs += 1
                    continue
                name = station_of(inst)
                if name is None:
                    others[re.sub(r"\[\d+\]|\$.*", "", inst)] += 1
                if name is None or inst in visited:
                    continue
                visited.add(inst)
                bit_reached.add(name)
                if name != stations[-1][0]:
                    pins = netlist.inst_nets[inst]
                    frontier += [net for other, net in pins.items()
                                 if (netlist.direction(inst, other) == "OUTPUT") == forward]
        nets |= bit_nets
        for name in bit_reached:
            reached[name] += 1
        if not bit_reached:
            unended.append(start)

    lengths, over, over_slice, depth = defaultdict(float), defaultdict(float), defaultdict(float), defaultdict(float)
    nets_over = set()
    dbu = design["dbu"]
    inset = round(rules["pin_reach"] * dbu)
    for net in nets:
        for wire in design["nets"][net]["wires"]:
            layer = wire[0]
            lengths[layer] += (wire[3] - wire[1] + wire[4] - wire[2]) / dbu
            for name, box in boxes.items():
                inside = overlap(wire, box, inset) / dbu
                if inside <= 0:
                    continue
                over[layer] += inside
                over_slice[f"{name} {layer}"] += inside
                nets_over.add(net)
                middle_x, middle_y = (wire[1] + wire[3]) / 2, (wire[2] + wire[4]) / 2
                reach = min(middle_x - box[0], box[2] - middle_x, middle_y - box[1], box[3] - middle_y) / dbu
                depth[layer] = max(depth[layer], reach)
    result = {
        "width": len(starts), "nets": len(nets), "stations": dict(reached), "unended": unended,
        "lengths": dict(lengths), "over": {layer: length for layer, length in over.items() if length > 0},
        "over_by_slice": dict(over_slice), "over_depth": dict(depth), "nets_over": len(nets_over),
        "feedthroughs": feedthroughs, "foreign_slices": sorted(foreign), "unused": unused,
        "other_registers": dict(others),
    }
    if kind == "registers":
        result["candidates"] = candidates
        result["registers"] = [start for start, _, _ in starts]
    return result


# Checks against the plan

def check(bus, result, rules, layers):
    misses = []
    if "registers" in result:
        first, last = bus["stations"][0]["name"], bus["stations"][-1]["name"]
        if result["candidates"] == 0:
            misses.append(f"no register of the {first} in the DEF")
        elif result["width"] == 0:
            misses.append(f"group not found, none of the {result['candidates']} registers of the {first} reaches the {last}")
    if result["width"] != bus["width"]:
        misses.append(f"width {result['width']}, planned {bus['width']}")
        if result.get("registers"):
            names = ", ".join(result["registers"][:12])
            misses.append(f"found {names}" + (" ..." if len(result["registers"]) > 12 else ""))
    if len(result["unused"]) != bus["unused"]:
        misses.append(f"{len(result['unused'])} unloaded or tied bits, planned {bus['unused']}")
    total = sum(result["lengths"].values())
    if total == 0:
        misses.append("no routed wire found")
    for layer, length in sorted(result["lengths"].items()):
        if layer not in layers:
            misses.append(f"{layer} is no routing layer of the technology")
        share = length / total if total else 0
        if layer in bus["layers"]:
            continue
        limit = rules["access_share"].get(layer)
        if limit is None:
            misses.append(f"{length:.1f} um on {layer}, not planned")
        elif share > limit:
            misses.append(f"{share:.1%} of the length on {layer}, access limit {limit:.0%}")
    for key, length in sorted(result["over_by_slice"].items()):
        name, layer = key.split()
        if layer not in rules["over_slice_layers"]:
            misses.append(f"{length:.1f} um over {name} on {layer}")
        elif layer not in bus["over_slices"].get(name, []):
            misses.append(f"{length:.1f} um over {name} on {layer}, not planned")
    if result["feedthroughs"] != bus["feedthroughs"]:
        misses.append(f"{result['feedthroughs']} feedthroughs, planned {bus['feedthroughs']}")
    if result["foreign_slices"]:
        misses.append(f"reaches {', '.join(result['foreign_slices'])}")
    used = result["width"] - len(result["unused"])
    for station in bus["stations"]:
        reached = result["stations"].get(station["name"], 0)
        if reached != used:
            misses.append(f"{station['name']} reached by {reached} of {used} used bits")
    return misses


def check_slice_ports(macros, slice_master, pattern):
    # A slice pin outside its own ports would be a feedthrough
    expected = re.compile(pattern)
    return [pin for pin in macros[slice_master]["pins"] if not expected.fullmatch(pin)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/mda_top/final.def")
    parser.add_argument("--plan", default="scripts/bus_plan.json")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--slice-lef", default="build/flow/mda_slice/views/mda_slice.lef")
    parser.add_argument("--report", help="write the measured figures as JSON")
    args = parser.parse_args()

    # Read the plan, the abstracts and the routed top
    try:
        with open(args.plan) as handle:
            plan = json.load(handle)
        rules = plan["rules"]
        buses = plan["buses"]
        lef_dir = os.path.join(args.platform, "lef")
        tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
        progress(f"reading {tech_lef}")
        layers = read_tech_lef(tech_lef)
        macros = {}
        for name in sorted(os.listdir(lef_dir)):
            if name.startswith("asap7sc7p5t") or name.startswith("fake"):
                read_cell_lef(os.path.join(lef_dir, name), macros)
        progress(f"reading {args.slice_lef}")
        read_cell_lef(args.slice_lef, macros)
        slice_master = rules["slice_master"]
        if slice_master not in macros or macros[slice_master]["size"] is None:
            raise InputError(f"{args.slice_lef}: no {slice_master} abstract")
        progress(f"reading {args.def_file}")
        design = read_def(args.def_file)
        progress(f"read {len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets")
        netlist = Netlist(design, macros)
        netlist.excluded = global_nets(netlist, design, rules)
        progress(f"{len(netlist.excluded)} nets of the reset, test and clock trees set aside")
        boxes = slice_boxes(design, macros, slice_master)
        if sorted(boxes) != sorted(rules["slices"]):
            raise InputError(f"slices found: {sorted(boxes)}")
    except (OSError, KeyError, ValueError, IndexError, InputError) as error:
        print(f"FAIL: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    failures = 0
    extra = check_slice_ports(macros, slice_master, rules["slice_ports"])
    if extra:
        print(f"FAIL slice abstract: pins outside the slice's ports: {', '.join(extra[:8])}")
        failures += 1
    else:
        progress(f"slice abstract: {len(macros[slice_master]['pins'])} pins, all slice ports, no feedthrough pin")

    # Check each bus
    results = {}
    for bus in buses:
        try:
            result = measure(bus, netlist, design, boxes, rules, slice_master)
            misses = check(bus, result, rules, layers)
        except (KeyError, InputError, re.error) as error:
            print(f"FAIL {bus.get('name', '?')}: cannot check: {error}")
            failures += 1
            continue
        results[bus["name"]] = result
        total = sum(result["lengths"].values())
        shares = " ".join(f"{layer} {length:.0f}" for layer, length in sorted(result["lengths"].items()))
        over = " ".join(f"{layer} {length:.0f}" for layer, length in sorted(result["over"].items())) or "none"
        status = "FAIL" if misses else "ok"
        progress(f"{status:4} {bus['name']:16} width {result['width']:4}  {result['nets']:5} nets  {total:8.0f} um ({shares})  over slices: {over}")
        for miss in misses:
            print(f"       {miss}")
        failures += bool(misses)

    # Write the measured figures
    if args.report:
        with open(args.report, "w") as handle:
            json.dump(results, handle, indent=1, sort_keys=True)
    checked = len(buses) + 1
    print(f"{checked - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
