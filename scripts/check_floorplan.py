#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import glob
import os
import re
import sys

# Targets by level
TARGETS = {
    "slice": {
        "utilization": (44.0, 52.0),
        "aspect": (1.8, 2.2),
        "pin_edges": {"*": "E"},
        "pin_band": ("E", 0.5, 1.0),
        "orients": {"fakeram_256x64": {"N", "FN"}, "fakeregfile_64x64": {"N", "FN"}},
        "chains": 4,
        "slvt_pct": 28.0,
        "top_layer": "M5",
        "top_supply_layer": "M5",
    },
    "top": {
        "utilization": (0.0, 100.0),
        "aspect": (0.5, 3.0),
        "pin_edges": {"buf_*": "N", "*": "S"},
        "pin_band": None,
        "orients": {"mda_slice": {"N", "FS", "FN", "S"}},
        "slices": {"u_slice0": ("N", "SW"), "u_slice1": ("FS", "NW"), "u_slice2": ("FN", "SE"), "u_slice3": ("S", "NE")},
        "channel_um": 10.0,
        "strips": {"u_south_port.": "S", "u_north_port.": "N"},
        "chains": 24,
        "slvt_pct": 28.0,
        "top_layer": "M7",
        "top_supply_layer": "M9",
    },
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Pin edge of a macro whose pins lie on its west edge in R0
PIN_EDGE = {"N": "W", "FN": "E", "FS": "W", "S": "E"}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


def note(text):
    print(f"  {text}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit(f"{path}: no UNITS")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise SystemExit(f"{path}: no DIEAREA")
    design["die"] = [int(v) / scale for v in die.groups()]
    design["components"] = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        status, x, y, orient = (place.group(1), int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else ("UNPLACED", 0.0, 0.0, "N")
        design["components"][words[1]] = {"master": words[2], "status": status, "x": x, "y": y, "orient": orient}
    design["pins"] = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        design["pins"][words[1]] = {
            "net": net.group(1) if net else words[1],
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }
    design["nets"] = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    design["supply_layers"] = set(re.findall(r"\+ (?:ROUTED|NEW|FIXED|SHIELD) (\w+) ", "\n".join(re.findall(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M))))
    design["supply_layers"] |= set(re.findall(r"\n\s+(?:NEW )?(M\d) \d+ ", "\n".join(re.findall(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M))))
    return design


def oriented_size(size, orient):
    width, height = size
    return (height, width) if orient in {"W", "E", "FW", "FE"} else (width, height)


def pattern_match(name, pattern):
    return re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), name) is not None


def pin_edge(pin, die):
    left, bottom, right, top = die
    distances = {"W": abs(pin["x"] - left), "E": abs(right - pin["x"]), "S": abs(pin["y"] - bottom), "N": abs(top - pin["y"])}
    return min(distances, key=distances.get)


def routing_settings(level):
    layers = {}
    for path in sorted(glob.glob(f"flow/{level}/*.tcl")):
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"set_routing_layers -signal (M\d)-(M\d)", text)
        if match:
            layers["signal"] = match.group(2)
        for layer in re.findall(r"add_pdn_stripe .*?-layer (M\d)", text):
            layers.setdefault("supply", []).append(layer)
        for layer in re.findall(r"add_pdn_ring .*?-layers \{?(M\d)", text):
            layers.setdefault("supply", []).append(layer)
    return layers


def scan_successors(design, net, pin_to_net, sizes):
    """Scan loads, slice scan inputs and scan output ports behind a net, through buffers"""
    components = design["components"]
    found = []
    frontier = [net]
    seen = set()
    for _ in range(64):
        following = []
        for current in frontier:
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                master = components.get(inst, {}).get("master", "")
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("port", pin))
                elif pin == "SI" and master.startswith("SDFH"):
                    found.append(("flop", inst))
                elif pin.startswith("scan_in") and master == "mda_slice":
                    found.append(("slice", inst, pin))
                elif pin == "A" and master.startswith(("BUF", "INV", "CKINV", "HB")):
                    following.append(pin_to_net.get((inst, "Y")))
        if found:
            return found
        frontier = following
    return found


def trace_chains(design, sizes):
    components = design["components"]
    pin_to_net = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            pin_to_net[(inst, pin)] = net
    flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    chains = []
    visited = set()
    scan_inputs = sorted((name for name in design["pins"] if name.startswith("scan_in")), key=lambda n: int(re.search(r"\d+", n).group()))
    for port in scan_inputs:
        net = design["pins"][port]["net"]
        chain = []
        end = None
        for _ in range(len(flops) + 64):
            found = scan_successors(design, net, pin_to_net, sizes)
            steps = [f for f in found if f[0] in {"flop", "slice"}]
            ends = [f for f in found if f[0] == "port"]
            if len(steps) == 1:
                step = steps[0]
                if step[0] == "flop":
                    if step[1] in visited:
                        break
                    visited.add(step[1])
                    chain.append(step[1])
                    net = pin_to_net.get((step[1], "QN"))
                else:
                    chain.append(f"{step[1]}/{step[2]}")
                    net = pin_to_net.get((step[1], step[2].replace("scan_in", "scan_out")))
            elif not steps and len(ends) == 1:
                end = ends[0][1]
                break
            else:
                break
        chains.append((port, end, chain))
    return chains, flops, visited


def clock_root(design, inst, pin_to_net, drivers):
    net = pin_to_net.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        driver = drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "PIN":
            return pin
        master = design["components"][name]["master"]
        if master.startswith("ICG"):
            net = pin_to_net.get((name, "CLK"))
        elif master.startswith(("BUF", "INV", "CKINV", "HB")):
            net = pin_to_net.get((name, "A"))
        else:
            return None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=TARGETS, required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--macro-lef", action="append", default=[])
    args = parser.parse_args()
    targets = TARGETS[args.level]

    platform = os.environ.get("MDA_PLATFORM", "/opt/orfs/flow/platforms/asap7")
    lefs = (args.lef or sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))) + args.macro_lef
    for path in lefs:
        if not os.path.exists(path):
            raise SystemExit(f"missing LEF {path}")
    sizes = read_lef_sizes(lefs)
    print(f"checking {args.def_path} against the {args.level} targets")
    design = read_def(args.def_path)
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom

    # Outline and utilization
    used = 0.0
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            fail(f"no LEF size for {component['master']} ({name})")
            continue
        w, h = sizes[component["master"]]
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        used += w * h
    utilization = 100.0 * used / (width * height)
    aspect = height / width
    note(f"outline {width:.3f} x {height:.3f} um, aspect {aspect:.2f}, utilization {utilization:.1f}%")
    low, high = targets["utilization"]
    if not low <= utilization <= high:
        fail(f"utilization {utilization:.1f}% outside {low}% to {high}%")
    low, high = targets["aspect"]
    if not low <= aspect <= high:
        fail(f"aspect {aspect:.2f} outside {low} to {high}")

    # Threshold flavours of the logic cells
    flavours = {}
    for component in design["components"].values():
        match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", component["master"])
        if match and not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
    logic_cells = sum(flavours.values())
    slvt = 100.0 * flavours.get("SL", 0) / max(logic_cells, 1)
    note(f"{logic_cells} logic cells: " + ", ".join(f"{k}VT {100.0 * v / logic_cells:.1f}%" for k, v in sorted(flavours.items())))
    if slvt > targets["slvt_pct"]:
        fail(f"SLVT is {slvt:.1f}% of the cells, above {targets['slvt_pct']}%")

    # Macros: orientation, pins facing logic, keep-outs
    macros = {n: c for n, c in design["components"].items() if c["master"] in targets["orients"] or c["master"].startswith(("fakeram", "fakeregfile"))}
    boxes = {}
    for name, component in macros.items():
        w, h = oriented_size(sizes[component["master"]], component["orient"])
        boxes[name] = (component["x"], component["y"], component["x"] + w, component["y"] + h)
        allowed = targets["orients"].get(component["master"], set())
        if component["orient"] not in allowed:
            fail(f"macro {name} ({component['master']}) is turned {component['orient']}, allowed {sorted(allowed)}")
        if component["status"] not in {"FIXED", "FIRM"}:
            fail(f"macro {name} is {component['status']}")
        x0, y0, x1, y1 = boxes[name]
        if x0 < left - 1e-6 or y0 < bottom - 1e-6 or x1 > right + 1e-6 or y1 > top + 1e-6:
            fail(f"macro {name} lies outside the die")
    for name, component in macros.items():
        if not component["master"].startswith(("fakeram", "fakeregfile")):
            continue
        edge = PIN_EDGE.get(component["orient"])
        x0, y0, x1, y1 = boxes[name]
        reach = 5.0
        front = (x0 - reach, y0, x0, y1) if edge == "W" else (x1, y0, x1 + reach, y1)
        if front[0] < left - 1e-6 or front[2] > right + 1e-6:
            fail(f"macro {name} has its pins against the die edge")
        for other, box in boxes.items():
            if other != name and front[0] < box[2] and box[0] < front[2] and front[1] < box[3] and box[1] < front[3]:
                fail(f"pins of {name} face {other} within {reach} um")
    halo = 1.0
    for name, component in design["components"].items():
        if name in macros or component["master"] not in sizes or component["status"] == "UNPLACED":
            continue
        if component["master"].startswith("TAPCELL"):
            continue
        w, h = oriented_size(sizes[component["master"]], component["orient"])
        cx0, cy0, cx1, cy1 = component["x"], component["y"], component["x"] + w, component["y"] + h
        for macro, (x0, y0, x1, y1) in boxes.items():
            if cx0 < x1 + halo and x0 - halo < cx1 and cy0 < y1 + halo and y0 - halo < cy1:
                fail(f"cell {name} stands in the keep-out of {macro}")
                break
    note(f"{len(macros)} macros checked")

    # Slices at the top: places and the channel
    if "slices" in targets:
        mid_x, mid_y = (left + right) / 2, (bottom + top) / 2
        for name, (orient, quadrant) in targets["slices"].items():
            if name not in boxes:
                fail(f"slice {name} is missing")
                continue
            x0, y0, x1, y1 = boxes[name]
            here = ("N" if (y0 + y1) / 2 > mid_y else "S") + ("E" if (x0 + x1) / 2 > mid_x else "W")
            if here != quadrant:
                fail(f"slice {name} stands {here}, not {quadrant}")
            if macros[name]["orient"] != orient:
                fail(f"slice {name} is {macros[name]['orient']}, not {orient}")
        for west, east in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
            if west in boxes and east in boxes:
                gap = boxes[east][1] - boxes[west][3]
                note(f"channel between {west} and {east}: {gap:.2f} um")
                if gap > targets["channel_um"] or gap < 0:
                    fail(f"channel between {west} and {east} is {gap:.2f} um")

    # Pin registers in the edge strips, below and above the slices
    if "strips" in targets and boxes:
        south_edge = min(box[1] for box in boxes.values())
        north_edge = max(box[3] for box in boxes.values())
        counts = {}
        for name, component in design["components"].items():
            for prefix, side in targets["strips"].items():
                if name.replace("\\", "").startswith(prefix) and component["master"].startswith("SDFH"):
                    counts[prefix] = counts.get(prefix, 0) + 1
                    inside = component["y"] < south_edge if side == "S" else component["y"] > north_edge
                    if not inside:
                        fail(f"register {name} stands outside the {side} strip")
        for prefix in targets["strips"]:
            note(f"{counts.get(prefix, 0)} registers of {prefix}* checked in their strip")
            if not counts.get(prefix):
                fail(f"no registers of {prefix}* found")

    # Pins: sides, grouping, layers
    band = targets["pin_band"]
    for name, pin in design["pins"].items():
        if name in {"VDD", "VSS"} or pin["x"] is None:
            if pin["x"] is None and name not in {"VDD", "VSS"}:
                fail(f"pin {name} is not placed")
            continue
        wanted = next(edge for pattern, edge in targets["pin_edges"].items() if pattern_match(name, pattern))
        edge = pin_edge(pin, design["die"])
        if edge != wanted:
            fail(f"pin {name} is on the {edge} edge, not {wanted}")
        if band and edge == band[0]:
            share = (pin["y"] - bottom) / height
            if not band[1] <= share <= band[2]:
                fail(f"pin {name} at {pin['y']:.2f} um lies outside the pin group")
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(targets["top_layer"]):
            fail(f"pin {name} is on {pin['layer']}, above {targets['top_layer']}")
    note(f"{len(design['pins'])} pins checked")

    # Routing and supply layers, in the flow and the DEF
    settings = routing_settings(args.level)
    if "signal" not in settings:
        fail(f"flow/{args.level} sets no routing layers")
    elif LAYERS.index(settings["signal"]) > LAYERS.index(targets["top_layer"]):
        fail(f"signal routing reaches {settings['signal']}, above {targets['top_layer']}")
    supply = settings.get("supply", []) + sorted(design["supply_layers"])
    if not supply:
        fail("no supply layers found")
    for layer in supply:
        if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(targets["top_supply_layer"]):
            fail(f"supply on {layer}, above {targets['top_supply_layer']}")
    note(f"signal routing up to {settings.get('signal')}, supply on {sorted(set(supply))}")

    # Scan chains
    chains, flops, visited = trace_chains(design, sizes)
    complete = [c for c in chains if c[1] is not None and c[2]]
    lengths = [len([f for f in c[2] if "/" not in f]) for c in chains]
    note(f"{len(complete)} chains traced, flops per chain {lengths}, {len(visited)} of {len(flops)} flops")
    if len(complete) != targets["chains"] or len(chains) != targets["chains"]:
        fail(f"{len(complete)} complete chains, expected {targets['chains']}")
    if len(visited) != len(flops):
        fail(f"{len(flops) - len(visited)} scan flops are on no chain")
    pin_to_net = {}
    drivers = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            pin_to_net[(inst, pin)] = net
            master = design["components"].get(inst, {}).get("master", "")
            if inst == "PIN" and design["pins"].get(pin, {}).get("net") == net and not pin.startswith("scan_out"):
                drivers.setdefault(net, (inst, pin))
            elif pin in {"QN", "Y", "GCLK"} and master:
                drivers[net] = (inst, pin)
    for port, end, chain in chains:
        if end is not None and end.replace("scan_out", "scan_in") != port:
            fail(f"chain from {port} ends at {end}")
        roots = {clock_root(design, f, pin_to_net, drivers) for f in chain if "/" not in f}
        if len(roots) > 1:
            fail(f"chain {port} mixes clocks {sorted(r or 'none' for r in roots)}")

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} faults")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
