#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODEL = "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
PROBE_PACKAGE = "tb/bench_probe_pkg.sv"
SERIALIZER_MODEL = "views/eoc_serializer/eoc_serializer_model.sv"
LEVELS = ("colgroup", "quokka_eoc")
PERIOD_NS = 50
PATTERN_CYCLES = 200
RUN_LONGEST = 16
CHAIN_SPREAD = 0.10
TRACE_DEPTH = 16

TOKEN = re.compile(r"""
    (?P<space>\s+) |
    (?P<comment>//[^\n]*|/\*.*?\*/) |
    (?P<escaped>\\\S+) |
    (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+) |
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*) |
    (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def say(text):
    print(f"scan: {text}", flush=True)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise ValueError(f"cannot read netlist text at {text[position:position + 40]!r}")
        position = found.end()
        kind = found.lastgroup
        if kind in ("space", "comment"):
            continue
        value = found.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    return result


# Netlist module
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.parent = {}
        self.loads = {}

    def root(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first != second:
            self.parent[first] = second

    def port_bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Parse an OpenROAD netlist
class Reader:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        value = self.take()
        if "'" in value:
            width, digits = value.split("'")
            number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()])
            return [f"const{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return module.port_bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take())
        while self.take() != ";":
            pass
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                width = self.range()
                while True:
                    name = self.take()
                    if width is not None:
                        module.ranges[name] = width
                    if word != "wire":
                        module.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                for first, second in zip(left, right):
                    module.join(first, second)
            else:
                cell = word
                if self.peek() == "#":
                    depth = 0
                    self.take("#")
                    while True:
                        value = self.take()
                        depth += {"(": 1, ")": -1}.get(value, 0)
                        if depth == 0:
                            break
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    pins[pin] = bits
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append({"cell": cell, "name": name, "pins": pins})
        self.take("endmodule")
        return module


def read_netlist(path):
    with open(path) as stream:
        reader = Reader(stream.read())
    modules = {}
    while reader.peek() is not None:
        module = reader.module()
        modules[module.name] = module
    return modules


# Connect pins and list loads
def connect(module, modules):
    for instance in module.instances:
        bits = {}
        inner = modules.get(instance["cell"])
        for pin, nets in instance["pins"].items():
            names = inner.port_bits(pin) if inner is not None else [pin]
            if len(names) != len(nets):
                names = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
            for name, net in zip(names, nets):
                bits[name] = module.root(net)
                module.loads.setdefault(module.root(net), []).append((instance, name))
        instance["bits"] = bits


def is_scan_flop(cell):
    return re.search(r"__s(e)?df", cell) is not None


def is_latch(cell):
    return re.search(r"__dlx", cell) is not None


def is_buffer(cell):
    return re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)", cell) is not None


def is_inverter(cell):
    return re.search(r"__(inv|clkinv)_", cell) is not None


def output_of(instance, pins=("Q", "X", "Y")):
    for pin in pins:
        if pin in instance["bits"]:
            return instance["bits"][pin]
    return None


# Find the next scan stages
# Buffers and inverters are passed through.
def next_stages(module, modules, net, end):
    found = []
    frontier = [(net, False, 0)]
    seen = set()
    while frontier:
        current, inverted, depth = frontier.pop()
        if current in seen or depth > TRACE_DEPTH:
            continue
        seen.add(current)
        if current == end:
            found.append(("end", None, None, inverted))
        for instance, pin in module.loads.get(current, []):
            cell = instance["cell"]
            if is_scan_flop(cell) and pin == "SCD":
                found.append(("flop", instance, None, inverted))
            elif is_latch(cell) and pin == "D":
                found.append(("latch", instance, None, inverted))
            elif cell in modules and pin.startswith("scan_in["):
                found.append(("partition", instance, pin, inverted))
            elif pin == "A" and (is_buffer(cell) or is_inverter(cell)):
                following = output_of(instance, ("X", "Y"))
                if following is not None:
                    frontier.append((following, inverted ^ is_inverter(cell), depth + 1))
    return found


# Trace one scan chain
def trace(module, modules, chain, cache):
    key = (module.name, chain)
    if key in cache:
        return cache[key]
    result = {"flops": 0, "latches": 0, "inverted": False, "ok": False, "stop": "", "members": set()}
    start = module.root(f"scan_in[{chain}]")
    end = module.root(f"scan_out[{chain}]")
    if f"scan_in[{chain}]" not in module.port_bits("scan_in") or f"scan_out[{chain}]" not in module.port_bits("scan_out"):
        result["stop"] = "no such ports"
        cache[key] = result
        return result
    net = start
    last = f"scan_in[{chain}]"
    while True:
        stages = next_stages(module, modules, net, end)
        kinds = [stage[0] for stage in stages]
        choice = None
        for kind in ("flop", "latch", "partition", "end"):
            if kind in kinds:
                matching = [stage for stage in stages if stage[0] == kind]
                if len(matching) > 1 and kind != "end":
                    result["stop"] = f"{len(matching)} scan inputs behind {last}"
                    cache[key] = result
                    return result
                choice = matching[0]
                break
        if choice is None:
            result["stop"] = f"nothing behind {last}"
            break
        kind, instance, pin, inverted = choice
        result["inverted"] ^= inverted
        if kind == "end":
            result["ok"] = True
            break
        if instance["name"] in result["members"]:
            result["stop"] = f"loop at {instance['name']}"
            break
        result["members"].add(instance["name"])
        last = instance["name"]
        if kind == "flop":
            result["flops"] += 1
            net = output_of(instance, ("Q",))
        elif kind == "latch":
            result["latches"] += 1
            net = output_of(instance, ("Q",))
        else:
            index = int(pin[len("scan_in["):-1])
            inner = trace(modules[instance["cell"]], modules, index, cache)
            if not inner["ok"]:
                result["stop"] = f"{instance['name']} chain {index}: {inner['stop']}"
                break
            result["flops"] += inner["flops"]
            result["latches"] += inner["latches"]
            result["inverted"] ^= inner["inverted"]
            net = instance["bits"].get(f"scan_out[{index}]")
        if net is None:
            result["stop"] = f"{last} has no output net"
            break
    cache[key] = result
    return result


def ports_of(module):
    ports = []
    for name, direction in module.ports.items():
        width = module.ranges.get(name)
        ports.append((name, direction, 1 if width is None else abs(width[0] - width[1]) + 1))
    return ports


# Write the shift testbench
def write_bench(path, level, top, chains, cycles):
    drives = {
        "scan_in": "scan_in",
        "test_mode": "1'b1",
        "scan_en": "1'b1",
        "rst_n": "1'b1",
        "rst_ring_n": "1'b1",
    }
    if level == "colgroup":
        drives.update({"clk": "test_clk", "ring_clk": "test_clk"})
    else:
        drives.update({"test_clk": "test_clk", "ring_clk": "1'b0", "ref_clk": "1'b0"})
    connections = []
    for name, direction, width in ports_of(top):
        if direction == "input":
            connections.append(f"    .{name}({drives.get(name, f'{width}' + chr(39) + 'b0')})")
        elif name == "scan_out":
            connections.append(f"    .{name}(scan_out)")
        else:
            connections.append(f"    .{name}()")
    bench = f"""// Scan shift testbench, written by checks/scan_shift.py

`timescale 1ns / 1ps

module scan_shift_tb;

  reg                test_clk = 1'b0;
  reg  [{chains - 1}:0]         scan_in = {chains}'b0;
  wire [{chains - 1}:0]         scan_out;
  reg  [{chains - 1}:0]         stimulus [0:{cycles - 1}];
  integer            response;
  integer            cycle;

  {level} dut (
{(',' + chr(10)).join(connections)}
  );

  // Shift one bit per cycle
  // The clock stays low for the first half of each cycle, so the clock gates'
  // latches open on scan_en before the first rising edge.
  initial begin
    $readmemb("stimulus.txt", stimulus);
    response = $fopen("response.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #10;
      scan_in = stimulus[cycle];
      #10;
      $fdisplay(response, "%b", scan_out);
      #5;
      test_clk = 1'b1;
      #{PERIOD_NS // 2};
      test_clk = 1'b0;
      if (cycle % 500 == 499) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
    end
    $fclose(response);
    $display("scan: shift done");
    $finish;
  end

endmodule
"""
    with open(path, "w") as stream:
        stream.write(bench)


# Copy the SRAM model for Icarus
# Import the probe package in the copy and call the function by its own name,
# because Icarus does not parse a package function called as a statement.
def icarus_sram_model(path):
    with open(os.path.join(ROOT, SRAM_MODEL)) as stream:
        text = stream.read()
    if "bench_probe_pkg::record_write(" not in text or "  timeprecision 1ps;\n" not in text:
        raise ValueError(f"{SRAM_MODEL} no longer has the probe call that the copy rewrites")
    text = text.replace("bench_probe_pkg::record_write(", "record_write(")
    text = text.replace("  timeprecision 1ps;\n", "  timeprecision 1ps;\n  import bench_probe_pkg::*;\n", 1)
    with open(path, "w") as stream:
        stream.write(f"// Copy of {SRAM_MODEL} for Icarus, written by checks/scan_shift.py\n" + text)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("netlists", nargs="+", help="colgroup: its netlist; quokka_eoc: the top's netlist, then colgroup's")
    parser.add_argument("--out", default=None, help="work folder (default build/scan_shift/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, default=2, help="queue depth, which sets the chain count")
    arguments = parser.parse_args()
    failures = []

    # Check tools and inputs
    expected = 1 if arguments.level == "colgroup" else 2
    if len(arguments.netlists) != expected:
        parser.error(f"{arguments.level} takes {expected} netlist(s)")
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), KIT)
    missing = [tool for tool in ("iverilog", "vvp") if shutil.which(tool) is None]
    missing += [path for path in arguments.netlists if not os.path.isfile(path)]
    missing += [path for path in (os.path.join(kit, "primitives.v"), os.path.join(kit, "sky130_fd_sc_hd.v")) if not os.path.isfile(path)]
    if missing:
        print(f"SCAN SHIFT FAIL: missing {', '.join(missing)}")
        return 1
    work = os.path.abspath(arguments.out or os.path.join(ROOT, "build", "scan_shift", arguments.level))
    os.makedirs(work, exist_ok=True)

    # Read the netlists
    modules = {}
    for path in arguments.netlists:
        say(f"reading {path}")
        modules.update(read_netlist(path))
    if arguments.level not in modules or "colgroup" not in modules:
        print(f"SCAN SHIFT FAIL: the netlists lack module {arguments.level} or colgroup")
        return 1
    for module in modules.values():
        connect(module, modules)
    top = modules[arguments.level]

    # Trace every chain
    # A partition has 2 chains up to depth 2, else 3, and the top adds its own 2.
    partition_chains = 2 if arguments.depth <= 2 else 3
    chains = partition_chains if arguments.level == "colgroup" else 4 * partition_chains + 2
    say(f"{chains} chains expected at queue depth {arguments.depth}")
    ports = len(top.port_bits("scan_in"))
    if ports != chains:
        failures.append(f"{ports} scan inputs, expected {chains}")
    cache = {}
    results = [trace(top, modules, chain, cache) for chain in range(chains)]
    for chain, result in enumerate(results):
        if result["ok"]:
            say(f"chain {chain} traced: {result['flops']} scan flops, {result['latches']} lockup latches"
                + (", inverted" if result["inverted"] else ""))
        else:
            say(f"chain {chain} broken after {result['flops']} scan flops: {result['stop']}")
            failures.append(f"chain {chain} not traced ({result['stop']})")

    # Compare chain lengths
    # Every pattern shifts for as many cycles as the longest chain has flops, so
    # the longest may exceed the shortest by at most CHAIN_SPREAD.
    if all(result["ok"] for result in results):
        longest = max(result["flops"] for result in results)
        shortest = min(result["flops"] for result in results)
        spread = (longest - shortest) / shortest if shortest else float("inf")
        say(f"chains of {shortest} to {longest} scan flops, the longest {100 * spread:.1f}% over the shortest")
        if spread > CHAIN_SPREAD:
            failures.append(f"longest chain {longest} scan flops, {100 * spread:.1f}% over the shortest ({shortest}), "
                            f"allowed {100 * CHAIN_SPREAD:.0f}%")

    # Find scan flops off the chains
    for module in modules.values():
        members = set()
        for (name, _), result in cache.items():
            if name == module.name:
                members |= result["members"]
        flops = [instance["name"] for instance in module.instances if is_scan_flop(instance["cell"])]
        if not flops:
            continue
        off = [name for name in flops if name not in members]
        say(f"{module.name}: {len(flops)} scan flops, {len(off)} off the chains")
        if off:
            failures.append(f"{module.name}: {len(off)} scan flops off the chains, first {off[0]}")

    # Write stimulus and testbench
    # Use runs of 1 to 16 equal bits, because they toggle the flops about a quarter
    # as often as random bits, which more than halves the simulation time.
    lengths = [result["flops"] for result in results if result["ok"]]
    cycles = (max(lengths) if lengths else max(result["flops"] for result in results)) + PATTERN_CYCLES
    generator = random.Random(arguments.seed)
    columns = []
    for _ in range(chains):
        bits = []
        value = generator.randint(0, 1)
        while len(bits) < cycles:
            bits.extend([value] * generator.randint(1, RUN_LONGEST))
            value ^= 1
        columns.append(bits[:cycles])
    stimulus = [[columns[chain][cycle] for chain in range(chains)] for cycle in range(cycles)]
    with open(os.path.join(work, "stimulus.txt"), "w") as stream:
        for bits in stimulus:
            stream.write("".join(str(bits[chain]) for chain in reversed(range(chains))) + "\n")
    write_bench(os.path.join(work, "scan_shift_tb.sv"), arguments.level, top, chains, cycles)

    # Compile with Icarus
    sources = [os.path.join(kit, "primitives.v"), os.path.join(kit, "sky130_fd_sc_hd.v")]
    if arguments.level == "quokka_eoc":
        icarus_sram_model(os.path.join(work, "sram_model.sv"))
        sources += [os.path.join(ROOT, PROBE_PACKAGE), os.path.join(work, "sram_model.sv"), os.path.join(ROOT, SERIALIZER_MODEL)]
    sources += [os.path.abspath(path) for path in arguments.netlists] + [os.path.join(work, "scan_shift_tb.sv")]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", "scan_shift.vvp"] + sources
    say(f"compiling {len(sources)} files with Icarus")
    with open(os.path.join(work, "compile.log"), "w") as log:
        status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(os.path.join(work, "compile.log")) as log:
            print(log.read()[-3000:])
        print("SCAN SHIFT FAIL: the testbench did not compile")
        return 1

    # Simulate
    say(f"shifting {cycles} cycles of {PERIOD_NS} ns in {work}")
    started = time.time()
    if os.path.exists(os.path.join(work, "response.txt")):
        os.remove(os.path.join(work, "response.txt"))
    with open(os.path.join(work, "simulation.log"), "w") as log:
        process = subprocess.Popen(["vvp", "-n", "scan_shift.vvp"], cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan:"):
                print(line.rstrip(), flush=True)
        status = process.wait()
    say(f"simulation took {time.time() - started:.0f} s")
    with open(os.path.join(work, "simulation.log")) as log:
        errors = [line.rstrip() for line in log if re.match(r"(ERROR|FATAL|Error|%Error)", line)]
    for line in errors[:5]:
        print(line)
    if errors:
        failures.append(f"{len(errors)} errors from the models")
    responses = []
    if os.path.exists(os.path.join(work, "response.txt")):
        with open(os.path.join(work, "response.txt")) as stream:
            responses = [line.strip().lower() for line in stream if line.strip()]
    if status != 0 or len(responses) != cycles:
        print(f"SCAN SHIFT FAIL: the simulation ended with status {status} after {len(responses)} of {cycles} cycles")
        return 1

    # Compare each chain with its stimulus
    print(f"{'chain':>5} {'traced':>7} {'latches':>7} {'first out':>9} {'compared':>8} {'wrong':>5} {'unknown':>7}  result")
    for chain, result in enumerate(results):
        outputs = [line[chains - 1 - chain] for line in responses]
        first = next((cycle for cycle, value in enumerate(outputs) if value in "01"), None)
        length = result["flops"] if result["ok"] else None
        wrong = unknown = compared = 0
        if length is not None:
            for cycle in range(length, cycles):
                expected_bit = str(stimulus[cycle - length][chain] ^ int(result["inverted"]))
                compared += 1
                if outputs[cycle] not in "01":
                    unknown += 1
                elif outputs[cycle] != expected_bit:
                    wrong += 1
        passed = length is not None and first == length and compared > 0 and wrong == 0 and unknown == 0
        print(f"{chain:>5} {length if length is not None else '-':>7} {result['latches']:>7} {first if first is not None else '-':>9} "
              f"{compared:>8} {wrong:>5} {unknown:>7}  {'pass' if passed else 'FAIL'}")
        if not passed and result["ok"]:
            if first is None:
                failures.append(f"chain {chain}: no known bit came out in {cycles} cycles ({length} flops)")
            else:
                failures.append(f"chain {chain}: first known bit after {first} cycles against {length} flops, "
                                f"{wrong} wrong and {unknown} unknown of {compared}")

    # Report the verdict
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"SCAN SHIFT FAIL: {len(failures)} failed")
        return 1
    print(f"SCAN SHIFT PASS: {chains} chains of {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
