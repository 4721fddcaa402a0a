#!/usr/bin/env python3
# Power breakdown of one sign-off level: by group, by unit and by macro clock pin

import argparse
import glob
import json
import os
import re
import sys
import time
import tomllib
from collections import defaultdict

SLICE_CELL = "mda_slice"
ENABLES = {("fakeram_256x64", "clk"): "ce_in", ("fakeregfile_64x64", "rclk"): "ren_in",
           ("fakeregfile_64x64", "wclk"): "wen_in"}
CLOCK_NAMES = re.compile(r"^(clkbuf_|macro_clock)|_delay")
INSERTED = re.compile(r"^(rebuffer|load_slew|hold|input|output|remap|max_length|wire)\d")
FLAT_LOGIC = re.compile(r"^(eco\d+_)?_\d+_$")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CAP_UNITS = {"ff": 1e-15, "pf": 1e-12}
VOLT_UNITS = {"1V": 1.0, "1mV": 1e-3}
GROUPS = ["memory clock pins", "memory accesses", "memory fixed (leakage + macro_mw)", "hardened slices",
          "clock tree", "registers", "logic", "logic: inserted buffers"]
START = time.time()


class InputError(Exception):
    pass


def progress(message):
    print(f"[{time.time() - START:6.1f} s] {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    progress(f"reading {path}")
    return path


def read_figures(folder):
    path = need(os.path.join(folder, "report.json"))
    report = json.load(open(path))
    if "power_mw" not in report.get("figures", {}):
        raise InputError(f"{path}: no power_mw")
    return report.get("name", os.path.basename(os.path.normpath(folder))), report["figures"]


def read_instances(path):
    rows = []
    with open(need(path)) as handle:
        if handle.readline().rstrip("\n").split("\t") != HEADER:
            raise InputError(f"{path}:1: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
                if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total) \
                        or not line.endswith("\n"):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: can't parse {line.strip()!r}")
            rows.append((fields[0], fields[1], internal * 1e3, switching * 1e3, leakage * 1e3))
    return rows


def read_activity(path):
    activity, depth = {}, 0
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            # let the closing Tcl block through, watching its braces
            if depth or text.startswith("foreach "):
                depth += text.count("{") - text.count("}")
                continue
            match = ACTIVITY.match(text) if line.endswith("\n") else None
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except (AttributeError, ValueError):
                if text and not text.startswith("#"):
                    raise InputError(f"{path}:{number}: can't parse {text[:80]!r}")
    if depth:
        raise InputError(f"{path}: unbalanced braces at the end")
    return activity


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(need(path)).read(), flags=re.S).replace("\\\n", " ")
    cap = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volt = re.search(r'voltage_unit\s*:\s*"?(\w+)"?', text)
    scale = None
    if cap and volt and cap.group(2).lower() in CAP_UNITS and volt.group(1) in VOLT_UNITS:
        scale = float(cap.group(1)) * CAP_UNITS[cap.group(2).lower()] * VOLT_UNITS[volt.group(1)] ** 2
    # walk the groups; keep each cell-level pin's clock flag and internal_power tables
    cell, stack, pins = None, [], {}
    for line in (line.strip() for line in text.splitlines()):
        header = re.match(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', line)
        if header:
            stack.append(header.groups())
            cell = header.group(2) if header.group(1) == "cell" else cell
            if header.group(1) == "pin" and len(stack) == 3:
                pins[header.group(2)] = {"clock": False, "tables": []}
        stack += [("", "")] * (line.count("{") - bool(header))
        kinds = [kind for kind, _ in stack]
        pin = pins.get(stack[2][1]) if kinds[:3] == ["library", "cell", "pin"] else None
        if pin and len(stack) == 3 and re.match(r"clock\s*:\s*true", line):
            pin["clock"] = True
        if pin and kinds[3:4] == ["internal_power"] and len(stack) == 5 and line.startswith("values"):
            values = [float(x) for quoted in re.findall(r'"([^"]*)"', line) for x in quoted.split(",")]
            pin["tables"].append((kinds[4], values))
        del stack[len(stack) - line.count("}"):]
    if cell is None:
        raise InputError(f"{path}: no cell")
    # take the energy per transition as the mean of the rise and fall tables
    clocks = {}
    for name, pin in ((name, pin) for name, pin in pins.items() if pin["clock"]):
        tables = dict(pin["tables"])
        if len(pin["tables"]) not in (0, 2) or (tables and (set(tables) != {"rise_power", "fall_power"} or not scale)):
            raise InputError(f"{path}: clock pin {name}: not one rise and one fall table, or units not read")
        if any(max(values) - min(values) > 1e-9 for values in tables.values()):
            progress(f"note: {cell}/{name}: energy depends on slew; taking the table mean")
        clocks[name] = sum(sum(v) / len(v) for v in tables.values()) / 2 * scale if tables else 0.0
    return cell, clocks


def table(title, header, rows, out):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    line = lambda row: "  ".join(str(c).ljust(w) if i == 0 else str(c).rjust(w)
                                 for i, (c, w) in enumerate(zip(row, widths)))
    out.append("\n".join(["", title, line(header), line(["-" * w for w in widths])] + [line(row) for row in rows]))


def unit_of(name, cell, macros, known):
    first = name.split(".")[0]
    if not first.startswith("u_"):
        return "synthesized logic without hierarchy" if FLAT_LOGIC.match(name) else "inserted buffers and clock tree"
    if "." not in name and re.sub(r"_\d+$", "", first) in known:
        first = re.sub(r"_\d+$", "", first)
    return f"{first} {name.split('.')[1]} (macro)" if cell in macros and "." in name else first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--limits", required=True, help="locked limits TOML, for [power.macro_mw]")
    parser.add_argument("--slice-power-mw", type=float, help="the hardened slice's power_mw, for the top")
    parser.add_argument("--slice-signoff", help="the slice's sign-off folder, for the top")
    parser.add_argument("--out", help="also write the tables here")
    args = parser.parse_args()

    # read the level's files
    level, figures = read_figures(args.signoff)
    rows = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    macros = dict(read_liberty(path) for path in sorted(glob.glob(os.path.join(args.signoff, "power", "macro*.lib"))))
    macro_mw = tomllib.load(open(need(args.limits), "rb")).get("power", {}).get("macro_mw", {})
    slice_mw = read_figures(args.slice_signoff)[1]["power_mw"] if args.slice_signoff else args.slice_power_mw

    # sort each instance into its group and unit, and price the macros' clock pins
    groups, units, pins = defaultdict(float), defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0]), []
    known = {name.split(".")[0] for name, *_ in rows}
    for name, cell, internal, switching, leakage in rows:
        fixed, clock_mw, own = 0.0, 0.0, internal + switching + leakage
        for pin, energy in sorted(macros.get(cell, {}).items()):
            rate, duty = activity.get(f"{name}.{pin}", (None, None))
            clock_mw += energy * (rate or 0.0) * 1e3
            enable = ENABLES.get((cell, pin))
            pins.append((name, pin, rate, duty, energy * 1e12, energy * (rate or 0.0) * 1e3, enable,
                         *activity.get(f"{name}.{enable}", (None, None))))
        if cell == SLICE_CELL:
            if slice_mw is None:
                raise InputError(f"{name} is a hardened {cell}: give --slice-power-mw or --slice-signoff")
            fixed = slice_mw
            groups["hardened slices"] += own + fixed
        elif cell in macros:
            if cell not in macro_mw:
                progress(f"note: {cell} has no [power.macro_mw] figure in {args.limits}; counting 0")
            fixed = macro_mw.get(cell, 0.0)
            groups["memory clock pins"] += clock_mw
            groups["memory accesses"] += internal + switching - clock_mw
            groups["memory fixed (leakage + macro_mw)"] += leakage + fixed
        elif CLOCK_NAMES.search(name) and "." not in name or cell.startswith("ICG"):
            groups["clock tree"] += own
        elif cell.startswith(("DFF", "SDF")):
            groups["registers"] += own
        else:
            groups["logic: inserted buffers" if INSERTED.match(name) else "logic"] += own
        entry = units[unit_of(name, cell, macros, known)]
        entry[0] += 0 if PHYSICAL.match(cell) else 1
        for i, value in enumerate((internal, switching, leakage, fixed), 1):
            entry[i] += value

    # compare the groups with the report
    out, power, total = [], figures["power_mw"], sum(groups.values())
    percent = lambda mw: f"{100 * mw / power:.1f}"
    lines = [(group, f"{groups[group]:.3f}", percent(groups[group])) for group in GROUPS if group in groups]
    lines += [("total", f"{total:.3f}", percent(total)), ("report.json power_mw", f"{power:.3f}", "100.0"),
              ("difference", f"{total - power:+.6f}", f"{100 * (total - power) / power:+.4f}")]
    slices = sum(1 for _, cell, *_ in rows if cell == SLICE_CELL)
    title = f"Power by group, {level}" + (f" (hardened slices: {slices} x {slice_mw:.3f} mW)" if slices else "")
    table(title, ["group", "mW", "%"], lines, out)
    checks = [("macro_power_mw", sum(groups[group] for group in GROUPS[:4])), ("clock_power_mw", groups["clock tree"]),
              ("sequential_power_mw", groups["registers"]),
              ("combinational_power_mw", groups["logic"] + groups["logic: inserted buffers"])]
    table("Cross-check with report.json's other figures (not part of the pass/fail)", ["figure", "report", "here"],
          [(key, f"{figures.get(key, float('nan')):.3f}", f"{value:.3f}") for key, value in checks], out)

    # list the units, then the macro clock pins
    lines = [(unit, e[0], *(f"{x:.3f}" for x in e[1:]), f"{sum(e[1:]):.3f}", percent(sum(e[1:])))
             for unit, e in sorted(units.items(), key=lambda item: (not item[0].startswith("u_"), item[0]))]
    table("Power by unit (mW; fixed = macro_mw, or the hardened slice's own power_mw)",
          ["unit", "cells", "internal", "switching", "leakage", "fixed", "total", "%"], lines, out)
    show = lambda value, form: "none" if value is None else format(value, form)
    lines = [(n, p, show(r, ".4g"), show(d, ".4f"), f"{e:.4g}", f"{w:.3f}", *((en, show(er, ".4g"), show(ed, ".4f")) if en else "---"))
             for n, p, r, d, e, w, en, er, ed in pins]
    table("Macro clock pins (rate in transitions/s; energy in pJ per transition, from the macro's Liberty)",
          ["instance", "pin", "rate", "duty", "energy", "mW", "enable", "en rate", "en duty"], lines, out)
    missing = [f"{n}.{p}" for n, p, r, *_ in pins if r is None] + [f"{n}.{en}" for n, *_, en, er, _ in pins
                                                                    if en and er is None]
    if missing:
        out.append("\npins without activity (counted at 0): " + ", ".join(missing))
    print("\n".join(out))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(out).lstrip("\n") + "\n")
        progress(f"wrote {args.out}")
    if abs(total - power) > 1e-3 * power:
        raise InputError(f"the groups add up to {total:.3f} mW but report.json's power_mw is {power:.3f} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
