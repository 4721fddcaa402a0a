#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERT_CELL = re.compile(r"^INV")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|SRAM)\b")


def log(message):
    print(f"scan_shift: {message}", flush=True)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_statements(text):
    # split at semicolons outside escaped names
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
        return token.split()[0]
    return re.sub(r"\s+", "", token)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def declared_range(text):
    match = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", text, re.S)
    if match:
        return int(match.group(1)), int(match.group(2)), match.group(3)
    return None, None, text


def parse_netlist(path):
    modules = {}
    module = None
    text = strip_comments(Path(path).read_text())
    for statement in split_statements(text):
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
            if not statement:
                continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            name = statement.split(None, 1)[1].split("(")[0].strip()
            module = Module(name)
            modules[name] = module
        elif keyword in ("input", "output", "inout", "wire"):
            msb, lsb, rest = declared_range(statement[len(keyword):])
            for name in rest.split(","):
                name = normal_name(name)
                if not name:
                    continue
                if msb is not None:
                    module.widths[name] = (msb, lsb)
                if keyword != "wire":
                    module.ports[name] = keyword
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            module.assigns.append((left.strip(), right.strip()))
        elif module is not None:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"{path}: unparsed statement: {statement[:120]}")
            pins = parse_pins(match.group(3))
            module.instances.append((match.group(1), normal_name(match.group(2)), pins))
    return modules


def parse_pins(text):
    pins = {}
    i = 0
    while True:
        i = text.find(".", i)
        if i < 0:
            return pins
        match = re.match(r"\.(\w+)\s*\(", text[i:])
        if not match:
            i += 1
            continue
        start = i + match.end()
        depth = 1
        j = start
        while depth:
            if text[j] == "\\":
                while not text[j].isspace():
                    j += 1
            elif text[j] == "(":
                depth += 1
            elif text[j] == ")":
                depth -= 1
            j += 1
        pins[match.group(1)] = text[start:j - 1].strip()
        i = j


def expand(expression, widths):
    # bits of a connection, most significant first
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", expression)
    if constant:
        value = constant.group(2).replace("_", "")
        return ["1'b" + c for c in value.rjust(int(constant.group(1)), value[0])]
    name = normal_name(expression)
    if name.startswith("\\"):
        return [name]
    part = re.match(r"(\w+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", name)
    if part:
        msb, lsb = int(part.group(2)), int(part.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{part.group(1)}[{k}]" for k in range(msb, lsb + step, step)]
    if name in widths and "[" not in name:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]
    return [name]


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    i = 0
    while i < len(text):
        c = text[i]
        if c == "\\":
            j = i
            while j < len(text) and not text[j].isspace():
                j += 1
            current += text[i:j] + " "
            i = j
            continue
        if c == "{":
            depth += 1
        elif c == "}":
            depth -= 1
        if c == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += c
        i += 1
    if current.strip():
        parts.append(current)
    return parts


def cell_directions(model_files):
    # pin directions from the kit's and the macros' models
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\b((?:(?!\b(?:input|output|inout)\b)[^;)])*)")
    for path in model_files:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = {}
            for found in declaration.finditer(match.group(2)):
                for name in found.group(2).split(","):
                    words = re.sub(r"\[.*?\]|\b(logic|wire|reg)\b", " ", name).split()
                    if words:
                        pins[words[-1]] = found.group(1)
            directions[match.group(1)] = pins
    return directions


# connectivity of one netlist module
class Level:
    def __init__(self, module, directions, blocks):
        self.module = module
        self.sinks = {}
        self.driver = {}
        self.flops = {}
        for cell, name, pins in module.instances:
            base = FLAVOUR.sub("_ASAP7_75t_R", cell)
            pin_directions = directions.get(base, {})
            if cell in blocks:
                pin_directions = blocks[cell].module.ports
            for pin, expression in pins.items():
                bits = expand(expression, module.widths)
                direction = pin_directions.get(pin)
                if direction is None:
                    raise SystemExit(f"{module.name}: no direction for {cell}.{pin}")
                width = len(bits)
                for position, net in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    if direction == "output":
                        self.driver[net] = (cell, name, pin_bit)
                    else:
                        self.sinks.setdefault(net, []).append((cell, name, pin_bit))
            if SCAN_FLOP.match(cell):
                self.flops[name] = pins
        self.output_net = {}
        for net, (cell, name, pin) in self.driver.items():
            self.output_net[(name, pin)] = net
        for left, right in module.assigns:
            for target, source in zip(expand(left, module.widths), expand(right, module.widths)):
                self.sinks.setdefault(source, []).append(("assign", target, "A"))

    def port_bits(self, name):
        return expand(name, self.module.widths)


def trace(level, start_net, end_net, blocks, chains_of_blocks):
    # walk the buffer tree from a chain's net to its next scan element
    length = 0
    inversions = 0
    flops = []
    net = start_net
    visited = set()
    while True:
        endpoints = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end_net:
                endpoints.append(("end", None, parity, None))
            for cell, name, pin in level.sinks.get(current, []):
                if cell == "assign":
                    stack.append((name, parity))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    endpoints.append(("flop", name, parity, None))
                elif cell in blocks and pin.startswith("scan_in"):
                    endpoints.append(("block", name, parity, (cell, pin)))
                elif PASS_CELL.match(cell) and pin == "A":
                    stack.append((level.output_net.get((name, "Y")), parity))
                elif INVERT_CELL.match(cell) and pin == "A":
                    stack.append((level.output_net.get((name, "Y")), parity ^ 1))
        if len(endpoints) != 1:
            where = f"net {net} after {length} flops"
            if not endpoints:
                return None, f"breaks at {where}"
            names = ", ".join(str(e[1] or "scan_out") for e in endpoints[:4])
            return None, f"forks at {where} into {names}"
        kind, name, parity, extra = endpoints[0]
        inversions += parity
        if kind == "end":
            return {"length": length, "inversions": inversions, "flops": flops}, None
        if kind == "flop":
            if name in visited:
                return None, f"loops back to {name} after {length} flops"
            visited.add(name)
            length += 1
            inversions += 1
            flops.append(name)
            if not level.flops[name].get("QN", "").strip():
                return None, f"ends at {name}, whose output is open"
            net = expand(level.flops[name]["QN"], level.module.widths)[0]
        else:
            cell, pin = extra
            inner = chains_of_blocks[cell][pin]
            length += inner["length"]
            inversions += inner["inversions"]
            flops.append(f"{name}/({inner['length']} flops)")
            out_pin = pin.replace("scan_in", "scan_out")
            net = level.output_net.get((name, out_pin))


def trace_level(level, blocks, chains_of_blocks):
    inputs = level.port_bits("scan_in")
    outputs = level.port_bits("scan_out")
    chains = {}
    problems = []
    for position, (start, end) in enumerate(zip(inputs, outputs)):
        index = len(inputs) - 1 - position
        chain, problem = trace(level, start, end, blocks, chains_of_blocks)
        if problem:
            problems.append(f"chain {index} {problem}")
        else:
            chains[f"scan_in[{index}]"] = chain
    return chains, problems


def count_unchained(level, chains):
    chained = set()
    for chain in chains.values():
        chained.update(chain["flops"])
    return [name for name in level.flops if name not in chained]


def write_bench(path, top, ports, widths, chains, cycles, seed):
    # shift bench: pattern in at scan_in, compared at scan_out
    count = len(chains)
    lengths = [chains[i]["length"] for i in range(count)]
    parities = [chains[i]["inversions"] % 2 for i in range(count)]
    lines = ["// Scan shift bench", "", "`timescale 1ns / 1ps", "", "module scan_shift_tb;"]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};")
    lines.append("  localparam bit PARITY [CHAINS] = '{" + ", ".join(map(str, parities)) + "};")
    lines.append("")
    lines.append("  logic clk = 1'b0;")
    lines.append("  logic [CHAINS-1:0] scan_in;")
    lines.append("  logic [CHAINS-1:0] scan_out;")
    lines.append("  logic [CHAINS-1:0] pattern [CYCLES];")
    lines.append("  int errors [CHAINS];")
    lines.append("  int checked [CHAINS];")
    lines.append("")
    lines.append("  always #5 clk = !clk;")
    lines.append("")
    connections = []
    for name, direction in ports.items():
        msb, lsb = widths.get(name, (0, 0))
        width = abs(msb - lsb) + 1
        if name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction != "input":
            connections.append(f".{name}()")
        elif name in ("clk", "axi_clk"):
            connections.append(f".{name}(clk)")
        elif name in ("scan_en", "test_mode") or name.endswith("rst_n"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({width}'d0)")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join("    " + c for c in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    int failures;")
    lines.append("    int unsigned state;")
    lines.append(f"    state = 32'd{seed & 0xffffffff or 1};")
    lines.append("    for (int t = 0; t < CYCLES; t++) begin")
    lines.append("      for (int c = 0; c < CHAINS; c++) begin")
    lines.append("        state ^= state << 13;")
    lines.append("        state ^= state >> 17;")
    lines.append("        state ^= state << 5;")
    lines.append("        pattern[t][c] = state[7];")
    lines.append("      end")
    lines.append("    end")
    lines.append("    for (int c = 0; c < CHAINS; c++) begin")
    lines.append("      errors[c] = 0;")
    lines.append("      checked[c] = 0;")
    lines.append("    end")
    lines.append("    scan_in = '0;")
    lines.append("")
    lines.append("    // drive at the falling edge, compare before the rising one")
    lines.append("    for (int t = 0; t < CYCLES; t++) begin")
    lines.append("      @(negedge clk);")
    lines.append("      scan_in = pattern[t];")
    lines.append("      #1;")
    lines.append("      for (int c = 0; c < CHAINS; c++) begin")
    lines.append("        if (t >= LENGTH[c]) begin")
    lines.append("          checked[c]++;")
    lines.append("          if (scan_out[c] !== (pattern[t - LENGTH[c]][c] ^ PARITY[c])) begin")
    lines.append("            errors[c]++;")
    lines.append("            if (errors[c] <= 3)")
    lines.append("              $display(\"scan_shift: chain %0d cycle %0d: scan_out %b, expected %b\", c, t,")
    lines.append("                       scan_out[c], pattern[t - LENGTH[c]][c] ^ PARITY[c]);")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("      if (t % 1000 == 999)")
    lines.append("        $display(\"scan_shift: cycle %0d of %0d\", t + 1, CYCLES);")
    lines.append("    end")
    lines.append("")
    lines.append("    failures = 0;")
    lines.append("    for (int c = 0; c < CHAINS; c++) begin")
    lines.append("      $display(\"scan_shift: chain %0d length %0d parity %0d: %0d of %0d bits wrong\", c,")
    lines.append("               LENGTH[c], PARITY[c], errors[c], checked[c]);")
    lines.append("      if (errors[c] != 0 || checked[c] == 0)")
    lines.append("        failures++;")
    lines.append("    end")
    lines.append("    if (failures == 0)")
    lines.append("      $display(\"SCAN SHIFT PASS\");")
    lines.append("    else")
    lines.append("      $display(\"SCAN SHIFT FAIL: %0d chains\", failures);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def netlist_copy(source, target):
    # The kit models only the RVT flavour, whose function the others share.
    text = FLAVOUR.sub("_ASAP7_75t_R", Path(source).read_text())

    # Give every flop output a clock-to-output delay. In zero-delay simulation a
    # flop behind a clock gate sees its neighbour's new value on the same edge.
    parts = text.split("endmodule")
    counter = 0
    for index, part in enumerate(parts[:-1]):
        wires = []
        assigns = []

        def delay_output(match):
            nonlocal counter
            counter += 1
            inner = f"scan_clock_to_output_{counter}"
            wires.append(f" wire {inner};\n")
            assigns.append(f" assign #0.01 {match.group(1)} = {inner};\n")
            return f".QN({inner})"

        header = part.find(";", part.find("module")) + 1
        body = re.sub(r"\.QN\(\s*(\\\S+ |[^)\s]+)\s*\)", delay_output, part[header:])
        parts[index] = part[:header] + "\n" + "".join(wires) + body + "".join(assigns)
    Path(target).write_text("`timescale 1ns / 1ps\n" + "endmodule".join(parts))


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and simulate shift mode")
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--extra", type=int, default=300, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 4)
    parser.add_argument("--trace-only", action="store_true")
    arguments = parser.parse_args()

    started = time.time()
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get("PLATFORM_DIR", os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7")) / "verilog" / "stdcell"
    kit_files = [kit / name for name in KIT_MODELS]
    for path in kit_files + [Path(p) for p in arguments.model]:
        if not path.exists():
            raise SystemExit(f"scan_shift: missing model {path}")
    directions = cell_directions(kit_files + [Path(p) for p in arguments.model])

    # trace the blocks, then the level
    blocks = {}
    chains_of_blocks = {}
    block_files = []
    for entry in arguments.block:
        name, netlist = entry.split("=", 1)
        log(f"reading block {name} from {netlist}")
        module = parse_netlist(netlist)[name]
        level = Level(module, directions, {})
        chains, problems = trace_level(level, {}, {})
        if problems:
            for problem in problems:
                log(f"{name}: {problem}")
            log("SCAN SHIFT FAIL: broken chains in a block")
            return 1
        blocks[name] = level
        chains_of_blocks[name] = chains
        for pin, chain in chains.items():
            log(f"{name} {pin}: {chain['length']} flops, {chain['inversions']} inversions")
        unchained = count_unchained(level, chains)
        log(f"{name}: {len(level.flops) - len(unchained)} of {len(level.flops)} scan flops on chains")
        copy = build / f"{name}.v"
        netlist_copy(netlist, copy)
        block_files.append(copy)

    log(f"reading {arguments.netlist}")
    modules = parse_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"scan_shift: no module {arguments.top} in {arguments.netlist}")
    level = Level(modules[arguments.top], directions, blocks)
    chains, problems = trace_level(level, blocks, chains_of_blocks)
    ordered = []
    for index in range(len(level.port_bits("scan_in"))):
        chain = chains.get(f"scan_in[{index}]")
        if chain:
            log(f"chain {index}: {chain['length']} flops, {chain['inversions']} inversions")
        ordered.append(chain)
    unchained = count_unchained(level, chains)
    log(f"{arguments.top}: {len(level.flops) - len(unchained)} of {len(level.flops)} own scan flops on chains")
    for name in unchained[:10]:
        log(f"  not on a chain: {name}")
    for problem in problems:
        log(problem)
    if problems:
        log(f"SCAN SHIFT FAIL: {len(problems)} chains do not reach their scan_out")
        return 1
    if not ordered:
        log("SCAN SHIFT FAIL: the level has no scan_in port")
        return 1
    log(f"traced in {time.time() - started:.1f} s")
    if arguments.trace_only:
        log("SCAN SHIFT PASS (trace only)")
        return 0

    # shift bench
    longest = max(chain["length"] for chain in ordered)
    cycles = longest + arguments.extra
    bench = build / "scan_shift_tb.sv"
    write_bench(bench, arguments.top, level.module.ports, level.module.widths,
                {i: c for i, c in enumerate(ordered)}, cycles, arguments.seed)
    netlist_file = build / f"{arguments.top}.v"
    netlist_copy(arguments.netlist, netlist_file)

    # Build the bench without optimization. At the stock -Os the compiler spent
    # over an hour on the top's initialization units, and at -O1 each of its
    # large units took 7 GB; the shift runs only a few thousand cycles.
    log(f"building the shift bench with Verilator, {cycles} cycles")
    objects = build / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps", "-Wno-UNOPTFLAT", "--x-initial", "unique",
               "--x-assign", "unique", "--top-module", "scan_shift_tb", "--Mdir", str(objects),
               "-j", str(arguments.jobs), "--output-split", "20000", "-O1",
               "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               str(bench), str(netlist_file)] + [str(f) for f in block_files] \
              + [str(f) for f in kit_files] + [str(Path(m).resolve()) for m in arguments.model]
    (build / "build.cmd").write_text(" ".join(command) + "\n")
    with open(build / "build.log", "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print((build / "build.log").read_text()[-3000:])
        log("SCAN SHIFT FAIL: the bench did not build")
        return 1
    log(f"built in {time.time() - started:.1f} s")

    simulation = subprocess.Popen([str(objects / "Vscan_shift_tb"), f"+verilator+seed+{arguments.seed}",
                                   "+verilator+rand+reset+2"], stdout=subprocess.PIPE,
                                  stderr=subprocess.STDOUT, text=True)
    verdict = None
    with open(build / "run.log", "w") as output:
        for line in simulation.stdout:
            output.write(line)
            if line.startswith("scan_shift") or line.startswith("SCAN SHIFT"):
                print(line.rstrip(), flush=True)
            if line.startswith("SCAN SHIFT"):
                verdict = line.strip()
    status = simulation.wait()
    log(f"finished in {time.time() - started:.1f} s")
    if status != 0 or verdict != "SCAN SHIFT PASS":
        if verdict is None:
            log("SCAN SHIFT FAIL: the simulation ended without a verdict")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
