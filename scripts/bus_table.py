#!/usr/bin/env python3
"""Bus table for the spine bus plan document"""

import argparse
import json
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def label(name):
    if name.startswith("slice") and "_" in name:
        index, side = name[5:].split("_")
        return f"slice {index} ``{side}_*``"
    if name == "axi":
        return "AXI4-Lite"
    return f"``{name}``"


def over_text(measured):
    by_slice = measured.get("over_by_slice", {})
    if not by_slice:
        return "none"
    slices = sorted({key.split()[0] for key in by_slice})
    names = " and ".join(f"``{name}``" for name in slices)
    total = {layer: sum(length for key, length in by_slice.items() if key.endswith(" " + layer)) for layer in ("M6", "M7")}
    nets = measured.get("nets_over", 0)
    return f"{names}, {nets} net{'s' if nets != 1 else ''}: M6 {total['M6']:.0f} um, M7 {total['M7']:.0f} um"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--measured", required=True)
    args = parser.parse_args()

    # read both files
    plan = json.load(open(args.plan))
    measured = json.load(open(args.measured))

    # write one row a bus, in the plan's order
    rows = []
    for bus in plan["buses"]:
        if bus["name"] not in measured:
            print(f"bus_table: {bus['name']} is missing from {args.measured}", file=sys.stderr)
            return 2
        result = measured[bus["name"]]
        unused = len(result["unused"])
        width = f"{result['width']} ({unused})" if unused else f"{result['width']}"
        lengths = ", ".join(f"{layer} {result['lengths'].get(layer, 0.0) / 1000:.1f}" for layer in LAYERS)
        stations = ", ".join(station["name"] for station in bus["stations"])
        cells = [label(bus["name"]), width, bus["from"], bus["to"], stations, lengths, over_text(result),
                 str(result["feedthroughs"])]
        rows.append("   * - " + "\n     - ".join(cells))
    print("\n".join(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
