#!/usr/bin/env python3
# Metal-only ECO cones

import argparse
import collections
import json
import os
import random
import re
import subprocess
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1
SEED = 7
sys.setrecursionlimit(200000)

ABC_GATES = {"nand2_1": "NAND", "nor2_1": "NOR", "xor2_1": "XOR", "xnor2_1": "XNOR",
             "mux2_1": "MUX", "a21oi_1": "AOI3", "o21ai_1": "OAI3"}
SPARE_GATES = {
    "$_NOT_": ("inv_2", {"A": "A"}, "Y"),
    "$_NAND_": ("nand2_1", {"A": "A", "B": "B"}, "Y"),
    "$_NOR_": ("nor2_1", {"A": "A", "B": "B"}, "Y"),
    "$_XOR_": ("xor2_1", {"A": "A", "B": "B"}, "X"),
    "$_XNOR_": ("xnor2_1", {"A": "A", "B": "B"}, "Y"),
    "$_MUX_": ("mux2_1", {"A": "A0", "B": "A1", "S": "S"}, "X"),
    "$_AOI3_": ("a21oi_1", {"A": "A1", "B": "A2", "C": "B1"}, "Y"),
    "$_OAI3_": ("o21ai_1", {"A": "A1", "B": "A2", "C": "B1"}, "Y"),
    "$_BUF_": ("buf_2", {"A": "A"}, "X"),
}


def log(message):
    print(f"eco cones: {message}", flush=True)


def fail(message):
    print(f"eco cones: FAILED: {message}", flush=True)
    sys.exit(1)


# Read cell functions from Liberty
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return parse_or()


def python_text(node):
    kind = node[0]
    if kind == "pin":
        return f"v[{node[1]!r}]"
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"({python_text(node[1])} ^ M)"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(node[1])} {operator} {python_text(node[2])})"


def verilog_text(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return "1'b1" if node[1] else "1'b0"
    if kind == "not":
        return f"~{verilog_text(node[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_text(node[1], names)} {operator} {verilog_text(node[2], names)})"


def read_liberty(path):
    cells = {}
    text = open(path).read()
    starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text, re.M)]
    for index, match in enumerate(starts):
        body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
        sequential = bool(re.search(r"^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body, re.M))
        pins = {}
        pin_starts = list(re.finditer(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', body, re.M))
        for pin_index, pin_match in enumerate(pin_starts):
            end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
            pin_body = body[pin_match.end():end]
            direction = re.search(r'^\s*direction\s*:\s*"?(\w+)"?', pin_body, re.M)
            function = re.search(r'^\s*function\s*:\s*"([^"]*)"', pin_body, re.M)
            pins[pin_match.group(1)] = (direction.group(1) if direction else "internal",
                                        parse_function(function.group(1)) if function else None)
        outputs = {name: function for name, (direction, function) in pins.items() if direction == "output"}
        inputs = sorted(name for name, (direction, _) in pins.items() if direction == "input")
        evaluate = {}
        if not sequential:
            for name, function in outputs.items():
                if function is not None:
                    evaluate[name] = eval(f"lambda v, M: {python_text(function)}")
        cells[match.group(1)] = {
            "sequential": sequential or any(function is None for function in outputs.values()),
            "clock_gate": "clock_gating_integrated_cell" in body,
            "inputs": inputs,
            "outputs": outputs,
            "evaluate": evaluate,
        }
    return cells


# Flatten a netlist with Yosys
def flatten(netlist, liberty, top, work, name):
    json_path = os.path.join(work, f"{name}.json")
    script = (f"read_liberty -lib {liberty}; read_verilog {netlist}; hierarchy -top {top}; "
              f"setattr -mod -unset keep_hierarchy; flatten -noscopeinfo -separator /; write_json {json_path}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode:
        fail(f"yosys could not flatten {netlist}: {result.stderr.strip()[-400:]}")
    module = json.load(open(json_path))["modules"][top]
    return module


class Netlist:
    def __init__(self, module, cells_library, label):
        self.label = label
        self.library = cells_library
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.outputs = {}
        for port, data in module["ports"].items():
            bits = data["bits"]
            for index, bit in enumerate(bits):
                bit_name = port if len(bits) == 1 else f"{port}[{index}]"
                if data["direction"] == "input":
                    self.driver[bit] = ("port", bit_name)
                else:
                    self.outputs[bit_name] = bit
        for name, data in module["cells"].items():
            cell_type = data["type"].lstrip("\\")
            if cell_type not in cells_library:
                fail(f"{label}: cell {name} of type {cell_type} is not in the Liberty file")
            info = cells_library[cell_type]
            connections = {pin: bits[0] for pin, bits in data["connections"].items() if bits}
            self.cells[name] = (cell_type, connections)
            for pin, bit in connections.items():
                if pin in info["outputs"]:
                    if isinstance(bit, int):
                        self.driver[bit] = ("cell", name, pin)
                elif isinstance(bit, int):
                    self.loads.setdefault(bit, []).append((name, pin))
        self.registers = {name for name, (cell_type, _) in self.cells.items()
                          if cells_library[cell_type]["sequential"] and not cells_library[cell_type]["clock_gate"]}
        self.clock_gates = {}
        for name, (cell_type, connections) in self.cells.items():
            if cells_library[cell_type]["clock_gate"]:
                gated = sorted(load for load, pin in self.loads.get(connections.get("GCLK"), []) if load in self.registers)
                self.clock_gates[name] = gated[0] if gated else f"unloaded:{name}"
        log(f"{label}: {len(self.cells)} cells, {len(self.registers)} registers, {len(self.clock_gates)} clock gates")

    # Name the leaf behind a bit
    def leaf(self, bit):
        if not isinstance(bit, int):
            return ("const", 1 if bit == "1" else 0)
        source = self.driver.get(bit)
        if source is None:
            return ("const", 0)
        if source[0] == "port":
            return ("port", source[1])
        cell_type, connections = self.cells[source[1]]
        info = self.library[cell_type]
        if info["clock_gate"]:
            return ("gate", self.clock_gates[source[1]])
        if info["sequential"]:
            return ("register", source[1], source[2])
        function = info["outputs"][source[2]]
        if function is not None and function[0] == "const":
            return ("const", function[1])
        return None

    # List sequential inputs and outputs
    def endpoints(self):
        points = {}
        for name in self.registers:
            cell_type, connections = self.cells[name]
            for pin in self.library[cell_type]["inputs"]:
                if pin in connections:
                    points[("register", name, pin)] = connections[pin]
        for name, key in self.clock_gates.items():
            cell_type, connections = self.cells[name]
            for pin in self.library[cell_type]["inputs"]:
                if pin in connections:
                    points[("gate", key, pin)] = connections[pin]
        for name, bit in self.outputs.items():
            points[("output", name)] = bit
        return points

    # Hash cones by structure
    def structure(self, bit, memo, intern):
        key = bit if isinstance(bit, int) else ("constbit", bit)
        if key in memo:
            return memo[key]
        leaf = self.leaf(bit)
        if leaf is not None:
            value = intern.setdefault(leaf, len(intern))
        else:
            _, name, pin = self.driver[bit]
            cell_type, connections = self.cells[name]
            info = self.library[cell_type]
            if info["outputs"][pin] == ("pin", "A") and len(info["inputs"]) == 1:
                value = self.structure(connections["A"], memo, intern)
            else:
                term = (cell_type, pin) + tuple(self.structure(connections.get(input_pin, "0"), memo, intern)
                                                for input_pin in info["inputs"])
                value = intern.setdefault(term, len(intern))
        memo[key] = value
        return value

    # Simulate every bit from leaf patterns
    def simulate(self, leaf_value):
        values = {}
        visiting = set()
        for start in self.driver:
            stack = [(start, False)]
            while stack:
                bit, expanded = stack.pop()
                if bit in values:
                    continue
                leaf = self.leaf(bit)
                if leaf is not None:
                    values[bit] = leaf_value(leaf)
                    continue
                _, name, pin = self.driver[bit]
                cell_type, connections = self.cells[name]
                inputs = self.library[cell_type]["inputs"]
                if not expanded:
                    if bit in visiting:
                        values[bit] = 0
                        continue
                    visiting.add(bit)
                    stack.append((bit, True))
                    stack.extend((connections[p], False) for p in inputs
                                 if isinstance(connections.get(p), int) and connections[p] not in values)
                    continue
                pins = {p: self.value_of(connections.get(p, "0"), values, leaf_value) for p in inputs}
                values[bit] = self.library[cell_type]["evaluate"][pin](pins, MASK)
        return values

    def value_of(self, bit, values, leaf_value):
        if isinstance(bit, int):
            if bit not in values:
                values[bit] = leaf_value(self.leaf(bit) or ("const", 0))
            return values[bit]
        return MASK if bit == "1" else 0

    # Collect the gates of a cone
    def cone(self, bit):
        seen = set()
        gates = []
        stack = [bit]
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if self.leaf(bit) is not None:
                continue
            _, name, pin = self.driver[bit]
            gates.append(bit)
            cell_type, connections = self.cells[name]
            for input_pin in self.library[cell_type]["inputs"]:
                stack.append(connections.get(input_pin, "0"))
        return gates


def leaf_pattern(leaf):
    if leaf[0] == "const":
        return MASK if leaf[1] else 0
    return random.Random(f"{SEED}:{leaf!r}").getrandbits(WIDTH)


def leaf_signal(leaf):
    return "l_" + re.sub(r"[^A-Za-z0-9_]", "_", "_".join(str(part) for part in leaf)) + f"_{abs(hash(leaf)) % 100000}"


# Write cones as Verilog over named leaves
def write_cones(netlist, module, targets, leaves):
    wires = []
    body = []
    written = set()
    for output, bit in targets:
        for gate_bit in netlist.cone(bit):
            if gate_bit in written:
                continue
            written.add(gate_bit)
            _, name, pin = netlist.driver[gate_bit]
            cell_type, connections = netlist.cells[name]
            names = {p: bit_signal(netlist, connections.get(p, "0"), leaves) for p in netlist.library[cell_type]["inputs"]}
            wires.append(f"  wire w_{gate_bit};")
            body.append(f"  assign w_{gate_bit} = {verilog_text(netlist.library[cell_type]['outputs'][pin], names)};")
        body.append(f"  assign {output} = {bit_signal(netlist, bit, leaves)};")
    signals = sorted(set(leaves.values()))
    lines = [f"module {module} ({', '.join(signals + [output for output, _ in targets])});"]
    lines += [f"  input {signal};" for signal in signals]
    lines += [f"  output {output};" for output, _ in targets]
    return "\n".join(lines + wires + body + ["endmodule"]) + "\n"


def bit_signal(netlist, bit, leaves):
    if not isinstance(bit, int):
        return "1'b1" if bit == "1" else "1'b0"
    leaf = netlist.leaf(bit)
    if leaf is None:
        return f"w_{bit}"
    if leaf[0] == "const":
        return "1'b1" if leaf[1] else "1'b0"
    return leaves.setdefault(leaf, leaf_signal(leaf))


# Prove pairs of cones equal with Yosys
def prove(gold, gate, pairs, work, name):
    if not pairs:
        return set()
    leaves = {}
    gold_targets = [(f"o_{index}", gold_bit) for index, (gold_bit, _, _) in enumerate(pairs)]
    gate_targets = [(f"t_{index}", gate_bit) for index, (_, gate_bit, _) in enumerate(pairs)]
    write_cones(gold, "gold", gold_targets, leaves)
    write_cones(gate, "gate_inner", gate_targets, leaves)
    signals = sorted(set(leaves.values()))
    outputs = [f"o_{index}" for index in range(len(pairs))]
    wrapper = [f"module gate ({', '.join(signals + outputs)});"]
    wrapper += [f"  input {signal};" for signal in signals]
    wrapper += [f"  output {output};" for output in outputs]
    wrapper += [f"  wire t_{index};" for index in range(len(pairs))]
    connections = [f".{signal}({signal})" for signal in signals] + [f".t_{index}(t_{index})" for index in range(len(pairs))]
    wrapper.append(f"  gate_inner inner ({', '.join(connections)});")
    for index, (_, _, inverted) in enumerate(pairs):
        wrapper.append(f"  assign o_{index} = {'~' if inverted else ''}t_{index};")
    wrapper.append("endmodule")
    gold_text = write_cones(gold, "gold", gold_targets, leaves)
    gate_inner_text = write_cones(gate, "gate_inner", gate_targets, leaves)
    path = os.path.join(work, f"{name}.v")
    with open(path, "w") as handle:
        handle.write(gold_text + gate_inner_text + "\n".join(wrapper) + "\n")
    script = (f"read_verilog {path}; hierarchy; proc; flatten; opt_clean; "
              f"equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; equiv_status")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    with open(os.path.join(work, f"{name}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode or "Found" not in result.stdout:
        fail(f"the equivalence run {name} did not finish, see {name}.log")
    unproven = set(int(index) for index in re.findall(r"Unproven \$equiv \S+: \\o_(\d+)_gold", result.stdout))
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", result.stdout)
    if not counts or int(counts.group(1)) + int(counts.group(2)) != len(pairs) or int(counts.group(2)) != len(unproven):
        fail(f"the equivalence run {name} gave an unexpected summary, see {name}.log")
    return {index for index in range(len(pairs)) if index not in unproven}


# Map one cone onto the spare gate types with ABC
def map_cone(patched, root, register, matches, gate_types, path):
    inputs = {}
    body = []
    done = set()

    def signal(bit):
        leaf = patched.leaf(bit)
        if leaf is not None:
            if leaf[0] == "const":
                return "1'b1" if leaf[1] else "1'b0"
            if leaf[0] == "port":
                reference = ("port", leaf[1])
            elif leaf[0] == "register":
                reference = ("pin", leaf[1], leaf[2])
            else:
                fail(f"{register}: its new cone reads the clock gate output {leaf}")
            return inputs.setdefault(reference, f"i_{len(inputs)}")
        if bit in matches:
            source, inverted = matches[bit]
            name = inputs.setdefault(("pin", source[1], source[2]), f"i_{len(inputs)}")
            return f"~{name}" if inverted else name
        if bit not in done:
            done.add(bit)
            _, name, pin = patched.driver[bit]
            cell_type, connections = patched.cells[name]
            names = {p: signal(connections.get(p, "0")) for p in patched.library[cell_type]["inputs"]}
            body.append(f"  assign w_{bit} = {verilog_text(patched.library[cell_type]['outputs'][pin], names)};")
        return f"w_{bit}"

    result = signal(root)
    ports = sorted(inputs.values())
    verilog = [f"module cone ({', '.join(ports + ['y'])});"]
    verilog += [f"  input {name};" for name in ports] + ["  output y;"]
    verilog += [f"  wire w_{bit};" for bit in sorted(done)]
    verilog += body + [f"  assign y = {result};", "endmodule"]
    with open(f"{path}.v", "w") as handle:
        handle.write("\n".join(verilog) + "\n")
    script = (f"read_verilog {path}.v; hierarchy -top cone; proc; flatten; techmap; opt -fast; "
              f"abc -g {','.join(gate_types)}; opt_clean -purge; write_json {path}.json")
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if run.returncode:
        fail(f"{register}: ABC could not map the cone: {run.stderr.strip()[-300:]}")
    return json.load(open(f"{path}.json"))["modules"]["cone"], inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released synthesized netlist")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--final", required=True, help="netlist of the released database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", default="colgroup")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", required=True, help="Tcl patch for the layout stage")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    library = read_liberty(arguments.liberty)
    released = Netlist(flatten(arguments.released, arguments.liberty, arguments.top, arguments.work, "released"), library, "released")
    patched = Netlist(flatten(arguments.patched, arguments.liberty, arguments.top, arguments.work, "patched"), library, "patched")
    final = Netlist(flatten(arguments.final, arguments.liberty, arguments.top, arguments.work, "final"), library, "final")

    # Pair the endpoints by name
    released_points = released.endpoints()
    patched_points = patched.endpoints()
    only_released = sorted(set(released_points) - set(patched_points), key=repr)
    only_patched = sorted(set(patched_points) - set(released_points), key=repr)
    if only_released or only_patched:
        fail(f"the changed RTL adds or removes state or ports: only released {only_released[:8]}, "
             f"only patched {only_patched[:8]}; a metal-only change needs the same registers and clock gates")

    # Compare structure, then simulation, then SAT
    intern = {}
    released_memo, patched_memo = {}, {}
    differing = [point for point in sorted(released_points, key=repr)
                 if released.structure(released_points[point], released_memo, intern)
                 != patched.structure(patched_points[point], patched_memo, intern)]
    log(f"{len(released_points)} endpoints, {len(differing)} differ in structure")
    released_values = released.simulate(leaf_pattern)
    patched_values = patched.simulate(leaf_pattern)

    def value(netlist, values, bit):
        return netlist.value_of(bit, values, leaf_pattern)

    changed = [point for point in differing
               if value(released, released_values, released_points[point]) != value(patched, patched_values, patched_points[point])]
    alike = [point for point in differing if point not in changed]
    proved = prove(released, patched, [(released_points[point], patched_points[point], False) for point in alike],
                   arguments.work, "unchanged")
    changed += [point for index, point in enumerate(alike) if index not in proved]
    log(f"{len(changed)} endpoints changed their function, {len(proved)} restructured ones proved equal")
    for point in changed:
        log(f"changed: {' '.join(map(str, point))}")
    if not changed:
        fail("the changed RTL gives the released function; there is nothing to patch")
    unsupported = [point for point in changed if point[0] != "register" or point[2] != "D"]
    if unsupported:
        fail(f"only register data inputs can be patched, and these changed too: {unsupported}")
    missing = [point for point in changed if point[1] not in final.registers]
    if missing:
        fail(f"registers missing from the released database: {missing}")

    # Simulate the released database
    final_values = final.simulate(leaf_pattern)
    candidates = {}
    for bit, source in final.driver.items():
        if source[0] != "cell":
            continue
        cell_type = final.cells[source[1]][0]
        if source[1].startswith("spare_") or "clk" in cell_type or final.library[cell_type]["sequential"]:
            continue
        signature = final_values.get(bit)
        if signature is None or signature in (0, MASK):
            continue
        candidates.setdefault(signature, source)
    for name in final.registers:
        cell_type, connections = final.cells[name]
        for pin in final.library[cell_type]["outputs"]:
            if isinstance(connections.get(pin), int):
                candidates.setdefault(final_values[connections[pin]], ("cell", name, pin))
    log(f"released database: {len(candidates)} distinct net functions to reuse")

    # Match cone nets of the new logic to released nets
    matches = {}
    for point in changed:
        for bit in [patched_points[point]] + patched.cone(patched_points[point]):
            signature = value(patched, patched_values, bit)
            if signature in candidates:
                matches[bit] = (candidates[signature], False)
            elif signature ^ MASK in candidates:
                matches[bit] = (candidates[signature ^ MASK], True)
    final_bits = {}
    for bit, (source, inverted) in matches.items():
        cell_type, connections = final.cells[source[1]]
        final_bits[bit] = connections[source[2]]
    pairs = [(bit, final_bits[bit], matches[bit][1]) for bit in matches]
    proved = prove(patched, final, pairs, arguments.work, "reuse")
    matches = {bit: matches[bit] for index, (bit, _, _) in enumerate(pairs) if index in proved}
    log(f"{len(matches)} nets of the new cones exist in the released database (proved)")

    # List the spare types of the released database
    spare_types = {match.group(1) for match in (re.match(r"spare_[0-9]+_(.+)_[0-9]+$", name) for name in final.cells) if match}
    gate_types = sorted(ABC_GATES[name] for name in spare_types if name in ABC_GATES)
    log(f"spare types: {', '.join(sorted(spare_types))}; ABC maps onto {','.join(gate_types)}")
    if "NAND" not in gate_types and "NOR" not in gate_types:
        fail("the released database has no spare NAND or NOR gates to map onto")

    # Map each new cone onto spare types
    # Each gate set is tried with the cut at reused nets and at registers and
    # ports, and the smaller result is kept, because a reused net can cost more
    # gates than it saves. The sets without MUX and XOR give the layout step
    # other mappings to try where a cluster's single mux2_1 or xor2_1 is taken.
    gate_sets = [gate_types, [name for name in gate_types if name != "MUX"],
                 [name for name in gate_types if name not in ("MUX", "XOR")]]
    patch_lines = []
    gate_count = 0
    for point in changed:
        register = point[1]
        root = patched_points[point]
        if root in matches and not matches[root][1]:
            source = matches[root][0]
            patch_lines.append(f"{{{register} D {{{{{{pin {{{source[1]}}} {source[2]}}} {{}}}}}}}}")
            log(f"{register}: D moves to the released net of {source[1]}/{source[2]}, no gate")
            continue
        safe = re.sub(r"[^A-Za-z0-9_]", "_", register)
        alternatives = []
        seen = set()
        for index, gate_set in enumerate(gate_sets):
            mapped = [map_cone(patched, root, register, cut, gate_set, os.path.join(arguments.work, f"cone_{safe}_{index}_{label}"))
                      for label, cut in (("reused", matches), ("leaves", {}))]
            module, inputs = min(mapped, key=lambda pair: len(pair[0]["cells"]))
            counts = collections.Counter(SPARE_GATES[data["type"]][0] if data["type"] in SPARE_GATES else data["type"]
                                         for data in module["cells"].values())
            if tuple(sorted(counts.items())) in seen:
                continue
            seen.add(tuple(sorted(counts.items())))
            text, gate_count = patch_alternative(module, inputs, register, gate_count)
            alternatives.append(text)
            log(f"{register}: mapping {len(alternatives)} on {','.join(gate_set)}: {sum(counts.values())} spare gates "
                f"({', '.join(f'{count} {name}' for name, count in sorted(counts.items()))}), {len(inputs)} released nets read")
        patch_lines.append(f"{{{register} D {{{' '.join(alternatives)}}}}}")

    with open(arguments.patch, "w") as handle:
        handle.write("set eco_patch {\n" + "".join(f"  {line}\n" for line in patch_lines) + "}\n")
    log(f"{len(changed)} registers, patch in {arguments.patch}")


# Write one mapping as Tcl
# Gates are numbered across the whole patch.
def patch_alternative(module, inputs, register, gate_count):
    names = {inputs[reference]: reference for reference in inputs}
    bit_source = {}
    for port, data in module["ports"].items():
        if data["direction"] == "input":
            bit_source[data["bits"][0]] = names[port]
    gates = []
    for data in module["cells"].values():
        if data["type"] not in SPARE_GATES:
            fail(f"{register}: ABC left a {data['type']} that no spare type covers")
        spare_type, pin_map, output_pin = SPARE_GATES[data["type"]]
        gate_count += 1
        gates.append((gate_count, spare_type, {pin_map[p]: bits[0] for p, bits in data["connections"].items() if p != "Y"},
                      output_pin))
        bit_source[data["connections"]["Y"][0]] = ("gate", gate_count)

    def reference_text(bit):
        if not isinstance(bit, int):
            return f"{{const {1 if bit == '1' else 0}}}"
        source = bit_source[bit]
        if source[0] == "gate":
            return f"{{gate {source[1]}}}"
        if source[0] == "port":
            return f"{{port {{{source[1]}}}}}"
        return f"{{pin {{{source[1]}}} {source[2]}}}"

    gate_lines = [f"{{{number} {spare_type} {output_pin} {{" +
                  " ".join(f"{pin} {reference_text(bit)}" for pin, bit in sorted(connections.items())) + "}}"
                  for number, spare_type, connections, output_pin in gates]
    output_bit = module["ports"]["y"]["bits"][0]
    return f"{{{reference_text(output_bit)} {{{' '.join(gate_lines)}}}}}", gate_count


if __name__ == "__main__":
    main()
