#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_VERILOG = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
CELL_MODELS = PLATFORM_VERILOG / "stdcell"

# Scan targets of the specification
CHAIN_CLOCKS = ["clk"] * 7 + ["reg_clk"]
SHIFT_PERIOD_NS = 5.0
INACTIVE_HIGH = ["rst_n", "reg_rst_n"]

# The cell models have no delays, so a flop behind a deeper clock tree would
# sample its neighbour's new value. Delay every flop output to keep shift
# race-free, as a real clock-to-output delay does.
CLOCK_TO_OUTPUT_NS = 0.1
EXTRA_CYCLES = 64
PROGRESS_CYCLES = 500
REPORT_LIMIT = 10
SEED = 7

SCAN_FLOP = re.compile(r"^SDFH(x\d+)_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|SDFL|DHL|DLL|ASYNC_DFF)")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
INVERTING = re.compile(r"^(INV|CKINV)")
NON_INVERTING = re.compile(r"^(BUF|HB)")
CLOCK_GATE = re.compile(r"^ICG")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[^\n]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)


class CheckError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, cell_offset):
        self.cell = cell
        self.name = name
        self.cell_offset = cell_offset
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def tokenize(text, source):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{source}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute", "directive"):
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value, position))
        position = match.end()
    return tokens


class Parser:
    """Flat structural Verilog, as written by yosys and OpenROAD"""

    def __init__(self, text, source):
        self.source = source
        self.text = text
        self.tokens = tokenize(text, source)
        self.index = 0

    def error(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise CheckError(f"{self.source}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.error("unexpected end of file")
        kind, value, position = self.tokens[self.index]
        if expected is not None and value != expected:
            self.error(f"expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def name(self):
        if self.index >= len(self.tokens) or self.tokens[self.index][0] != "name":
            self.error("expected a name")
        return self.take()

    def modules(self):
        modules = {}
        while self.index < len(self.tokens):
            keyword = self.take()
            if keyword != "module":
                self.error(f"expected 'module', found '{keyword}'")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            self.error("parameterized modules are not read")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.error("ANSI port lists are not read")
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        bits = self.range() if self.peek() == "[" else None
        while True:
            net = self.name()
            if bits is not None:
                module.ranges[net] = bits
            if kind in ("input", "output", "inout"):
                module.directions[net] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.error("assignment of unequal widths")
        module.aliases.extend(zip(left, right))

    def instance(self, module):
        cell_offset = self.tokens[self.index][2]
        cell = self.name()
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        instance = Instance(cell, self.name(), cell_offset)
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.error(f"instance {instance.name} has positional connections")
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        if kind == "number":
            return constant_bits(self.take())
        net = self.name()
        if self.peek() != "[":
            if net in module.ranges:
                msb, lsb = module.ranges[net]
                return [f"{net}[{bit}]" for bit in bit_span(msb, lsb)]
            return [net]
        self.take("[")
        msb = int(self.take())
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            return [f"{net}[{bit}]" for bit in bit_span(msb, lsb)]
        self.take("]")
        return [f"{net}[{msb}]"]


def bit_span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def constant_bits(text):
    if "'" not in text:
        return [f"const:{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    base = value[0].lower() if value[0].lower() in "bodh" else value[1].lower()
    digits = value[value.lower().index(base) + 1:].replace("_", "")
    size = {"b": 1, "o": 3, "h": 4}.get(base)
    if size is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * size if digit.lower() in "xz?" else format(int(digit, 16), f"0{size}b")
                       for digit in digits)
    if width:
        bits = bits[-int(width):].rjust(int(width), "0")
    return [f"const:{bit}" for bit in bits]


def read_models():
    # Pin directions of every cell model of the platform
    if not CELL_MODELS.is_dir():
        raise CheckError(f"cell models not found at {CELL_MODELS}")
    files = sorted(path for path in CELL_MODELS.glob("*.v") if path.name != "dff.v")
    cells = {}
    for path in files:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            pins = {}
            for direction, names in re.findall(r"\b(input|output|inout)\s+([^;]+);", match.group(3)):
                for pin in re.split(r"\s*,\s*", re.sub(r"\[[^]]*\]", "", names).strip()):
                    pins[pin] = direction
            order = [pin.strip() for pin in (match.group(2) or "").split(",") if pin.strip()]
            cells[match.group(1)] = {"pins": pins, "order": order, "file": path}
    return cells, files


def read_macro_models(cell_names, cells):
    # Macros use the platform's own model, found by module name
    files = []
    for path in sorted(PLATFORM_VERILOG.glob("*.*v")):
        text = path.read_text(errors="replace")
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S):
            if match.group(1) in cell_names and match.group(1) not in cells:
                pins = {}
                direction = None
                for piece in match.group(2).split(","):
                    declared = re.match(r"\s*(input|output|inout)\b", piece)
                    if declared:
                        direction = declared.group(1)
                    pin = re.search(r"(\w+)\s*$", piece)
                    if pin and direction:
                        pins[pin.group(1)] = direction
                cells[match.group(1)] = {"pins": pins, "order": list(pins), "file": path}
                files.append(path)
    return files


def model_of(cell, cells):
    if cell in cells:
        return cells[cell]
    match = FLAVOUR.match(cell)
    if match and match.group(1) + "R" in cells:
        return cells[match.group(1) + "R"]
    return None


class Design:
    def __init__(self, path, top):
        if not path.is_file():
            raise CheckError(f"netlist {path} not found")
        started = time.time()
        text = path.read_text(errors="replace")
        modules = Parser(text, path.name).modules()
        if top not in modules:
            raise CheckError(f"module {top} not found in {path}")
        self.path = path
        self.text = text
        self.module = modules[top]
        self.cells, self.model_files = read_models()
        cell_names = {instance.cell for instance in self.module.instances}
        self.macro_files = read_macro_models(cell_names, self.cells)
        nested = sorted(cell_names & set(modules))
        if nested:
            raise CheckError(f"netlist is hierarchical ({', '.join(nested[:5])}), a flat netlist is needed")
        missing = sorted(cell for cell in cell_names if model_of(cell, self.cells) is None)
        if missing:
            raise CheckError(f"no platform model for {', '.join(missing[:10])}")
        self.connect()
        print(f"  read {path} in {time.time() - started:.1f} s: {len(self.module.instances)} instances, "
              f"{len(cell_names)} cell types")

    def connect(self):
        # Merge nets joined by assign statements
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in self.module.aliases:
            parent[find(left)] = find(right)
        self.find = find

        self.drivers = {}
        self.loads = {}
        self.by_name = {}
        for port in self.module.ports:
            direction = self.module.directions.get(port)
            if direction is None:
                raise CheckError(f"port {port} has no direction")
            bits = [port]
            if port in self.module.ranges:
                bits = [f"{port}[{bit}]" for bit in bit_span(*self.module.ranges[port])]
            for bit in bits:
                if direction == "input":
                    self.drivers[find(bit)] = ("port", bit)
                else:
                    self.loads.setdefault(find(bit), []).append(("port", bit))
        for instance in self.module.instances:
            self.by_name[instance.name] = instance
            pins = model_of(instance.cell, self.cells)["pins"]
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise CheckError(f"{instance.name} ({instance.cell}) has no pin {pin}")
                if len(bits) != 1:
                    continue
                net = find(bits[0])
                if pins[pin] == "output":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def net(self, instance, pin):
        bits = instance.pins.get(pin, [])
        return self.find(bits[0]) if len(bits) == 1 else None


def single_input(cell):
    base = cell.split("_ASAP7")[0]
    if INVERTING.match(base):
        return True
    if NON_INVERTING.match(base):
        return False
    return None


def scan_successors(design, net, inverted=False, depth=0):
    # Follow buffers and inverters to the next SI pin or scan_out bit
    found = []
    if depth > 50:
        return found
    for load, pin in design.loads.get(net, []):
        if load == "port":
            if pin.startswith("scan_out["):
                found.append((pin, inverted))
            continue
        if SCAN_FLOP.match(load.cell) and pin == "SI":
            found.append((load, inverted))
            continue
        polarity = single_input(load.cell)
        if polarity is not None and pin == "A":
            output = design.net(load, "Y")
            if output is not None:
                found.extend(scan_successors(design, output, inverted ^ polarity, depth + 1))
    return found


def trace_back(design, net, through_gates):
    # Walk a clock or enable net back to its port, with its inversion
    inverted = False
    for _ in range(200):
        driver = design.drivers.get(net)
        if driver is None:
            return None, inverted
        instance, pin = driver
        if instance == "port":
            return pin, inverted
        polarity = single_input(instance.cell)
        if polarity is not None:
            inverted ^= polarity
            net = design.net(instance, "A")
        elif through_gates and CLOCK_GATE.match(instance.cell) and pin == "GCLK":
            net = design.net(instance, "CLK")
        else:
            return f"{instance.cell} {instance.name}", inverted
    return None, inverted


def trace_chains(design):
    print("scan_shift: tracing chains")
    problems = []
    chains = []
    on_chain = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        port = f"scan_in[{index}]"
        if design.find(port) not in design.drivers:
            raise CheckError(f"netlist has no port {port}")
        net = design.find(port)
        flops = []
        inversions = 0
        broken = None
        while True:
            successors = scan_successors(design, net)
            if len(successors) != 1:
                where = flops[-1].name if flops else port
                kind = "reaches no SI pin or scan_out" if not successors else f"forks to {len(successors)} loads"
                broken = f"chain {index} broken after {where}: its net {kind}"
                break
            target, inverted = successors[0]
            inversions += inverted
            if isinstance(target, str):
                if target != f"scan_out[{index}]":
                    broken = f"chain {index} ends at {target}"
                break
            if target.name in on_chain:
                broken = f"chain {index} reaches {target.name} a second time"
                break
            on_chain.add(target.name)
            flops.append(target)
            inversions += 1
            net = design.net(target, "QN")
            if net is None:
                broken = f"chain {index} broken at {target.name}: QN is not connected"
                break
        if broken is None and not flops:
            broken = f"chain {index} holds no flop"

        # Clock domain and scan enable of the chain's flops
        roots = {}
        for flop in flops:
            root, inverted = trace_back(design, design.net(flop, "CLK"), True)
            key = f"{'~' if inverted else ''}{root}"
            roots[key] = roots.get(key, 0) + 1
            enable, enable_inverted = trace_back(design, design.net(flop, "SE"), False)
            if enable != "scan_en" or enable_inverted:
                problems.append(f"{flop.name}: SE is driven from {enable}, not scan_en")
        chain = {"index": index, "flops": flops, "length": len(flops), "inverting": inversions % 2 == 1,
                 "clocks": roots, "broken": broken}
        chains.append(chain)
        clocks = ", ".join(f"{root} {count}" for root, count in sorted(roots.items())) or "none"
        state = broken if broken else "complete"
        print(f"  chain {index}: {len(flops)} flops, {'inverting' if chain['inverting'] else 'non-inverting'}, "
              f"clocks {clocks}, {state}")
        if broken:
            problems.append(broken)
        elif list(roots) != [clock]:
            problems.append(f"chain {index} is clocked by {clocks}, not only {clock}")

    # Every flop must be on a chain
    scan_flops = [instance for instance in design.module.instances if SCAN_FLOP.match(instance.cell)]
    plain = [instance for instance in design.module.instances
             if PLAIN_FLOP.match(instance.cell) and not SCAN_FLOP.match(instance.cell)]
    off_chain = [flop for flop in scan_flops if flop.name not in on_chain]
    print(f"  {len(scan_flops)} scan flops, {len(on_chain)} on chains, {len(off_chain)} off chains, "
          f"{len(plain)} other flops")
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0].name}")
    if plain:
        problems.append(f"{len(plain)} flops are not SDFH scan flops, first {plain[0].name} ({plain[0].cell})")
    return chains, problems


def write_simulation(design, chains, work):
    work.mkdir(parents=True, exist_ok=True)

    # Copy the netlist with its scan flops renamed to delayed wrappers
    pieces = ["`timescale 1ns/1ps\n"]
    last = 0
    used = set()
    for instance in sorted(design.module.instances, key=lambda item: item.cell_offset):
        used.add(instance.cell)
        if SCAN_FLOP.match(instance.cell):
            if not design.text.startswith(instance.cell, instance.cell_offset):
                raise CheckError(f"cannot locate {instance.name} in the netlist text")
            pieces.append(design.text[last:instance.cell_offset])
            pieces.append("shift_")
            last = instance.cell_offset
    pieces.append(design.text[last:])
    netlist = work / "netlist.v"
    netlist.write_text("".join(pieces))

    # Wrap other flavours around the RVT models, and delay the scan flops
    lines = ["// Generated by scripts/scan_shift.py", "`timescale 1ns/1ps", ""]
    for cell in sorted(used):
        model = model_of(cell, design.cells)
        flavour = FLAVOUR.match(cell)
        scan = SCAN_FLOP.match(cell)
        if not scan and (cell in design.cells or not flavour):
            continue
        target = flavour.group(1) + "R" if flavour else cell
        order = model["order"]
        name = f"shift_{cell}" if scan else cell
        lines.append(f"module {name} ({', '.join(order)});")
        for pin in order:
            lines.append(f"  {model['pins'][pin]} {pin};")
        connections = []
        for pin in order:
            if scan and pin == "QN":
                lines.append("  wire model_qn;")
                connections.append(".QN(model_qn)")
            else:
                connections.append(f".{pin}({pin})")
        lines.append(f"  {target} model ({', '.join(connections)});")
        if scan:
            lines.append(f"  assign #({CLOCK_TO_OUTPUT_NS}) QN = model_qn;")
        lines.append("endmodule")
        lines.append("")
    wrappers = work / "wrappers.v"
    wrappers.write_text("\n".join(lines))

    # Shift pattern, one bit a chain in each cycle
    longest = max(chain["length"] for chain in chains)
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(SEED)
    pattern = work / "pattern.hex"
    pattern.write_text("".join(f"{generator.getrandbits(len(chains)):02x}\n" for _ in range(cycles)))

    bench = work / "scan_shift_tb.sv"
    bench.write_text(bench_text(design, chains, cycles, pattern))
    return [bench, wrappers, netlist], cycles


def bench_text(design, chains, cycles, pattern):
    module = design.module
    declarations = []
    connections = []
    drives = []
    for port in module.ports:
        width = ""
        if port in module.ranges:
            width = f"[{module.ranges[port][0]}:{module.ranges[port][1]}] "
        declarations.append(f"  logic {width}{port};")
        connections.append(f"    .{port}({port})")
        if module.directions[port] != "input" or port in set(CHAIN_CLOCKS) | {"scan_in"}:
            continue
        value = "1'b1" if port in INACTIVE_HIGH or port == "scan_en" else "'0"
        drives.append(f"    {port} = {value};")
    count = len(chains)
    clocks = sorted(set(CHAIN_CLOCKS))
    half = SHIFT_PERIOD_NS / 2
    return f"""// Generated by scripts/scan_shift.py
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};

{chr(10).join(declarations)}

  logic [CHAINS-1:0] pattern [CYCLES];
  int length [CHAINS];
  logic parity [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failures = 0;
  logic expected;

  {module.name} dut (
{("," + chr(10)).join(connections)}
  );

  // Shift clocks in phase
  initial begin
{chr(10).join(f"    {clock} = 1'b0;" for clock in clocks)}
    forever begin
      #({half});
{chr(10).join(f"      {clock} = ~{clock};" for clock in clocks)}
    end
  end

  initial begin
    $readmemh("{pattern}", pattern);
{chr(10).join(drives)}
{chr(10).join(f"    length[{chain['index']}] = {chain['length']};" for chain in chains)}
{chr(10).join(f"    parity[{chain['index']}] = 1'b{int(chain['inverting'])};" for chain in chains)}
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    scan_in = pattern[0];

    // Compare each chain once its first bit has arrived
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge {CHAIN_CLOCKS[0]});
      if (cycle % {PROGRESS_CYCLES} == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, CYCLES);
        $fflush();
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[cycle - length[chain]][chain] ^ parity[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
            if (failures < {REPORT_LIMIT}) begin
              $display("scan_shift: mismatch chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            failures++;
          end
        end
      end
      scan_in = pattern[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d compared %0d mismatches %0d first %0d", chain, compared[chain],
               mismatches[chain], first_mismatch[chain]);
    end
    $display("scan_shift: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
"""


def run_streaming(command, work, timeout):
    # Show the simulator's progress lines while it runs
    process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    lines = []
    try:
        for line in process.stdout:
            line = line.rstrip("\n")
            lines.append(line)
            if line.startswith("scan_shift: cycle "):
                print(f"  {line[12:]}", flush=True)
        process.wait()
    finally:
        timed_out = not timer.is_alive()
        timer.cancel()
    if timed_out:
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    if process.returncode != 0:
        raise CheckError(f"{command[0]} exited with {process.returncode}")
    return lines


def simulate(design, chains, work, timeout):
    started = time.time()
    sources, cycles = write_simulation(design, chains, work)
    sources += design.model_files + design.macro_files
    image = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", *map(str, sources)]
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    print(f"scan_shift: compiling {len(sources)} files for {cycles} shift cycles")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog timed out after {timeout} s")
    (work / "compile.log").write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
    for line in errors[:REPORT_LIMIT]:
        print(f"  iverilog: {line}")
    if result.returncode != 0 or not image.is_file():
        raise CheckError(f"Icarus cannot compile the netlist (exit {result.returncode}), see {work / 'compile.log'}")

    print(f"scan_shift: simulating at {SHIFT_PERIOD_NS:g} ns with scan_en high")
    lines = run_streaming(["vvp", "-n", str(image)], work, timeout)
    (work / "run.log").write_text("\n".join(lines) + "\n")

    figures = {}
    verdict = None
    summary = re.compile(r"^scan_shift: chain (\d+) compared (\d+) mismatches (\d+) first (-?\d+)$")
    for line in lines:
        if not line.strip() or re.match(r"^\S+:\d+: \$finish called at", line):
            continue
        if re.match(r"^VCD info|^WARNING: .*readmem", line):
            raise CheckError(f"simulator: {line}")
        if not line.startswith("scan_shift: "):
            raise CheckError(f"unparsed simulator line: {line}")
        match = summary.match(line)
        if match:
            figures[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            continue
        if line in ("scan_shift: PASS", "scan_shift: FAIL"):
            verdict = line.split()[-1]
            continue
        if not line.startswith("scan_shift: cycle "):
            print(f"  {line[12:]}")
    if verdict is None or len(figures) != len(chains):
        raise CheckError("simulation ended without its summary")
    for chain in chains:
        compared, mismatches, first = figures[chain["index"]]
        detail = f", first at cycle {first}" if mismatches else ""
        print(f"  chain {chain['index']}: {compared} bits compared after {chain['length']} cycles, "
              f"{mismatches} mismatches{detail}")
        if compared < EXTRA_CYCLES:
            verdict = "FAIL"
    print(f"  simulated in {time.time() - started:.0f} s")
    return verdict, figures


def break_link(design, chains, work):
    # Disconnect SI of a flop in the middle of chain 0
    flops = chains[0]["flops"]
    if len(flops) < 2:
        raise CheckError("self-test needs a chain 0 of two flops or more")
    victim = flops[len(flops) // 2]
    following = [instance for instance in design.module.instances if instance.cell_offset > victim.cell_offset]
    end = min((instance.cell_offset for instance in following), default=len(design.text))
    statement = design.text[victim.cell_offset:end]
    cut, count = re.subn(r"\.SI\s*\(\s*(\\\S+\s*|[^)]*)\)", ".SI()", statement)
    if count != 1:
        raise CheckError(f"self-test cannot find the SI pin of {victim.name}")
    work.mkdir(parents=True, exist_ok=True)
    broken = work / "broken_link.v"
    broken.write_text(design.text[:victim.cell_offset] + cut + design.text[end:])
    return broken, victim.name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched gate-level netlist")
    parser.add_argument("--top", default="urson_bru")
    parser.add_argument("--self-test", action="store_true",
                        help="break one link of chain 0 in a copy, which must fail")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool call")
    parser.add_argument("--work", default="build/checks/scan_shift", help="output folder")
    options = parser.parse_args()
    work = ROOT / options.work

    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not on PATH")
        print(f"scan_shift: reading {options.netlist}")
        design = Design(Path(options.netlist).resolve(), options.top)
        chains, problems = trace_chains(design)

        if options.self_test:
            if problems:
                raise CheckError(f"self-test needs a netlist that traces cleanly: {problems[0]}")
            broken, victim = break_link(design, chains, work / "self_test")
            print(f"scan_shift: self-test, SI of {victim} disconnected in {broken}")
            bad = Design(broken, options.top)
            bad_chains, bad_problems = trace_chains(bad)
            caught = [problem for problem in bad_problems if problem.startswith("chain 0")]
            for problem in bad_problems[:REPORT_LIMIT]:
                print(f"  problem: {problem}")
            print("scan_shift: self-test, simulating the copy against the traced chains")
            verdict, _ = simulate(bad, chains, work / "self_test", options.timeout)
            if caught and verdict == "FAIL":
                print("SCAN SHIFT SELF-TEST PASS: the broken link fails the trace and the simulation")
                return 0
            print(f"SCAN SHIFT SELF-TEST FAIL: trace {'failed' if caught else 'passed'}, simulation {verdict}")
            return 1

        for problem in problems[:REPORT_LIMIT]:
            print(f"  problem: {problem}")
        if any(chain["broken"] for chain in chains):
            raise CheckError(f"{len(problems)} problems, the chains cannot be simulated")
        verdict, figures = simulate(design, chains, work / "design", options.timeout)
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    lengths = "/".join(str(chain["length"]) for chain in chains)
    parity = "".join("i" if chain["inverting"] else "n" for chain in chains)
    mismatches = sum(values[1] for values in figures.values())
    if problems:
        verdict = "FAIL"
    print(f"SCAN SHIFT {verdict}: chains {lengths} flops, parity {parity} (i inverting), "
          f"{mismatches} mismatches, {len(problems)} trace problems")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
