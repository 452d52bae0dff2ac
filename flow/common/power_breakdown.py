#!/usr/bin/env python3
"""Power breakdown of a signed-off level by group, unit, gate and net."""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

CLOCK_CELL = re.compile(r"__(clkbuf|clkinv|dlclkp|sdlclkp)")
PHYSICAL_CELL = re.compile(r"__(decap|fill|tapvpwrvgnd|diode)")
GATE_CELL = re.compile(r"__s?dlclkp")
REGISTER_CELL = re.compile(r"__(s?dfx|s?dfr|s?dfs|s?dfb|s?edf|dlx|dlr|dfr|dfx|dfs)")
BUFFER_CELL = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|probe)")
INVERTER_CELL = re.compile(r"__(inv|clkinv)")
MACRO_BUSES = {"sky130_sram_2kbyte_1rw1r_32x512_8": "SRAM read buses", "colgroup": "partition outputs (word buses)"}


def fail(message):
    print(f"power breakdown: {message}")
    print("POWER BREAKDOWN FAIL")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Read the sign-off's power results
def read_instances(path):
    if not path.is_file():
        fail(f"{path} is missing")
    instances = {}
    with path.open() as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                instances[plain(row["instance"])] = {
                    "cell": row["cell"],
                    "internal": float(row["internal_w"]) * 1e3,
                    "switching": float(row["switching_w"]) * 1e3,
                    "leakage": float(row["leakage_w"]) * 1e3,
                    "total": float(row["total_w"]) * 1e3,
                }
            except (KeyError, ValueError):
                fail(f"{path}: unparsed row {row}")
    if not instances:
        fail(f"{path} has no instances")
    return instances


def read_activity(path):
    if not path.is_file():
        fail(f"{path} is missing")
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    for line in path.open():
        match = pattern.match(line)
        if match:
            activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("set "):
            fail(f"{path}: unparsed line {line.strip()}")
    if not activity:
        fail(f"{path} has no activity")
    return activity


def read_connectivity(path):
    if not path.is_file():
        fail(f"{path} is missing")
    pins = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    drivers = {}
    nets = {}
    for line in path.open():
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "pin" and len(fields) == 6:
            _, inst, cell, pin, direction, net = fields
            inst, net = plain(inst), plain(net)
            pins[inst].append((pin, direction, net))
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
        elif fields[0] == "net" and len(fields) == 5:
            nets[plain(fields[1])] = {"type": fields[2], "length": float(fields[3]),
                                      "ports": [plain(p) for p in fields[4].split(",") if p]}
        else:
            fail(f"{path}: unparsed line {line.strip()}")
    return pins, loads, drivers, nets


def read_net_caps(path):
    if not path.is_file():
        fail(f"{path} is missing")
    names = {}
    caps = {}
    in_map = False
    for line in path.open():
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and " " in line and not line.startswith("*D_NET"):
                key, value = line.split(None, 1)
                names[key] = plain(value.strip())
                continue
            if line.strip():
                in_map = False
        if line.startswith("*D_NET"):
            _, key, cap = line.split()[:3]
            caps[plain(names.get(key, key))] = float(cap)
    if not caps:
        fail(f"{path} has no nets")
    return caps


# Trace the clock network from the clock ports
# Every gate that a clock reaches ahead of a register belongs to it, clock
# muxes and clock gates too, whatever its name or net type.
def clock_network(pins, loads, drivers, nets):
    frontier = [net for net, info in nets.items() if any(re.search(r"clk", port) for port in info["ports"])]
    frontier += [net for net, (inst, pin) in drivers.items()
                 if "clk" in pin and not pins_cell.get(inst, "").startswith("sky130_fd_sc_hd__")]
    members = set()
    while frontier:
        net = frontier.pop()
        for inst, pin in loads.get(net, []):
            cell = pins_cell.get(inst, "")
            if GATE_CELL.search(cell):
                passes = pin == "CLK"
            else:
                passes = cell.startswith("sky130_fd_sc_hd__") and not REGISTER_CELL.search(cell)
            if passes and inst not in members:
                members.add(inst)
                frontier += [n for p, d, n in pins.get(inst, []) if d == "OUTPUT"]
    return members


# Sort cells into the sign-off's groups
def group_of(inst, cell, clock_cells):
    if not cell.startswith("sky130_fd_sc_hd__"):
        return "macro"
    if inst in clock_cells:
        return "clock network"
    if REGISTER_CELL.search(cell):
        return "sequential"
    return "combinational"


# Trace a top-level cell to the unit whose logic it serves
def origin_unit(inst, pins, drivers, nets, unit_of, depth=0):
    if "/" in inst:
        return unit_of(inst)
    inputs = [net for pin, direction, net in pins.get(inst, []) if direction == "INPUT"]
    if depth > 40 or not inputs:
        return None
    net = inputs[0]
    if net in drivers:
        driver = drivers[net][0]
        cell = pins_cell.get(driver, "")
        if not cell.startswith("sky130_fd_sc_hd__"):
            return MACRO_BUSES.get(cell, f"{cell} outputs")
        if driver in clock_members:
            return "clock network (read as data)"
        if "/" in driver:
            return unit_of(driver)
        if BUFFER_CELL.search(cell) or INVERTER_CELL.search(cell):
            return origin_unit(driver, pins, drivers, nets, unit_of, depth + 1)
        return None
    ports = nets.get(net, {}).get("ports", [])
    if ports:
        return "port " + re.sub(r"\[\d+\]$", "", ports[0])
    return None


pins_cell = {}
clock_members = set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("units", type=Path, help="JSON file: per design, the clock port and the unit prefixes")
    args = parser.parse_args()

    print(f"power breakdown: reading {args.signoff_dir}")
    report_path = args.signoff_dir / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{report_path} has no {key}")

    # Take the units of the run's design, which both depths share
    design = report.get("top", args.level)
    try:
        setting = json.loads(args.units.read_text())[design]
        args.clock = setting["clock"]
        unit_list = setting["units"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.units}: no settings for {design} ({error})")

    instances = read_instances(args.signoff_dir / "power" / "instances.tsv")
    activity = read_activity(args.signoff_dir / "activity" / "activity.tcl")
    pins, loads, drivers, nets = read_connectivity(args.out_dir / "connectivity.tsv")
    caps = read_net_caps(args.signoff_dir / "parasitics" / "tt_025C_1v80.spef")
    for inst in pins:
        pins_cell[inst] = ""
    with (args.out_dir / "connectivity.tsv").open() as table:
        for line in table:
            fields = line.split("\t")
            if fields[0] == "pin":
                pins_cell[plain(fields[1])] = fields[2]
    if args.clock not in activity:
        fail(f"no activity for the clock port {args.clock}")
    clock_rate = activity[args.clock][0]
    clock_members.update(clock_network(pins, loads, drivers, nets))
    cycle_rate = clock_rate / 2.0

    # Name each unit by its instance prefix
    unit_patterns = [(name, re.compile(pattern)) for name, pattern in unit_list]

    def unit_of(inst):
        for name, pattern in unit_patterns:
            if pattern.search(inst):
                return name
        return inst.split("/")[0]

    # Sum by group and by unit
    groups = collections.defaultdict(lambda: collections.Counter())
    units = collections.defaultdict(lambda: collections.Counter())
    macro_rows = []
    unassigned = 0
    for inst, power in instances.items():
        cell = power["cell"]
        group = group_of(inst, cell, clock_members)
        for key in ("internal", "switching", "leakage", "total"):
            groups[group][key] += power[key]
        groups[group]["cells"] += 1
        if group == "macro":
            macro_rows.append((inst, cell, power["total"]))
            continue
        if PHYSICAL_CELL.search(cell):
            unit = "decap, tap, fill and diodes"
        elif inst.startswith("spare_"):
            unit = "spare cells"
        elif group == "clock network":
            unit = "clock network"
        else:
            unit = origin_unit(inst, pins, drivers, nets, unit_of)
            if unit is None:
                unit = "top-level logic"
                unassigned += 1
        units[unit]["cells"] += 1
        units[unit]["total"] += power["total"]
        units[unit][group] += power["total"]

    # Compare the groups with the sign-off's figures
    own_total = sum(g["total"] for g in groups.values())
    print(f"power breakdown: {len(instances)} instances, {own_total:.3f} mW in the table")
    lines = [f"Power breakdown of {args.level}", ""]
    lines.append(f"Sign-off power_mw {figures['power_mw']:.3f} (the instance table holds {own_total:.3f};"
                 f" the rest is what the sign-off adds for macros and partitions).")
    lines += ["", "By group (mW)", "", f"{'group':24s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'sign-off':>8s}"]
    signoff_key = {"clock network": "clock_power_mw", "sequential": "sequential_power_mw",
                   "combinational": "combinational_power_mw", "macro": "macro_power_mw"}
    for name in ("clock network", "sequential", "combinational", "macro"):
        g = groups[name]
        lines.append(f"{name:24s} {g['cells']:7d} {g['internal']:9.3f} {g['switching']:9.3f} {g['leakage']:8.4f} {g['total']:8.3f} {figures[signoff_key[name]]:8.3f}")
    lines += ["", "Macros (mW, instance table only)", ""]
    for inst, cell, total in sorted(macro_rows):
        lines.append(f"{inst:40s} {cell:36s} {total:8.3f}")

    # List the units
    lines += ["", "By unit (mW, instance table, top-level buffers traced to their source)", "",
              f"{'unit':40s} {'cells':>7s} {'total':>8s} {'uW/cell':>8s} {'clock':>7s} {'seq':>7s} {'comb':>7s}"]
    for unit, u in sorted(units.items(), key=lambda item: -item[1]["total"]):
        lines.append(f"{unit:40s} {u['cells']:7d} {u['total']:8.3f} {1e3 * u['total'] / u['cells']:8.2f} "
                     f"{u['clock network']:7.3f} {u['sequential']:7.3f} {u['combinational']:7.3f}")
    lines.append(f"(cells left as top-level logic: {unassigned})")

    # Find registers and their gates
    registers = [inst for inst, power in instances.items() if REGISTER_CELL.search(power["cell"]) and not inst.startswith("spare_")]
    gated = collections.Counter()
    free = collections.defaultdict(lambda: collections.Counter())
    for inst in registers:
        key = inst.replace("/", ".")
        clock = next((activity[key + "." + pin] for pin in ("CLK", "GATE_N", "GATE") if key + "." + pin in activity), None)
        q = activity.get(key + ".Q")
        if clock is None or q is None:
            fail(f"no activity for register {inst}")
        unit = unit_of(inst) if "/" in inst else "top-level registers"
        share = clock[0] / clock_rate
        changes = q[0] / cycle_rate
        entry = free[unit]
        entry["registers"] += 1
        if share > 0.95:
            entry["free"] += 1
            entry["free_mw"] += instances[inst]["total"]
            if changes < 0.05:
                entry["idle_free"] += 1
                entry["idle_free_mw"] += instances[inst]["total"]
        else:
            gated["registers"] += 1
        entry["clocked_edges"] += share
        entry["changes"] += changes
    lines += ["", "Registers by unit: clock edges taken against value changes", "",
              f"{'unit':40s} {'regs':>5s} {'free':>5s} {'free mW':>8s} {'free, Q<5%':>10s} {'its mW':>7s} {'edges/cyc':>9s} {'changes/cyc':>11s}"]
    for unit, entry in sorted(free.items(), key=lambda item: -item[1]["free_mw"]):
        n = entry["registers"]
        lines.append(f"{unit:40s} {n:5d} {entry['free']:5d} {entry['free_mw']:8.3f} {entry['idle_free']:10d} "
                     f"{entry['idle_free_mw']:7.3f} {entry['clocked_edges'] / n:9.3f} {entry['changes'] / n:11.4f}")
    lines.append(f"Registers behind a clock gate: {gated['registers']} of {len(registers)}"
                 f" ({100.0 * gated['registers'] / len(registers):.1f}%).")

    # List the gates by enable duty
    gate_rows = []
    for inst, power in instances.items():
        if not GATE_CELL.search(power["cell"]):
            continue
        clock = activity.get(inst.replace("/", ".") + ".GCLK")
        if clock is None:
            fail(f"no activity for clock gate {inst}")
        sinks = 0
        frontier = [net for pin, direction, net in pins.get(inst, []) if direction == "OUTPUT"]
        while frontier:
            net = frontier.pop()
            for load, pin in loads.get(net, []):
                cell = pins_cell.get(load, "")
                if CLOCK_CELL.search(cell) and not GATE_CELL.search(cell):
                    frontier += [n for p, d, n in pins.get(load, []) if d == "OUTPUT"]
                elif pin in ("CLK", "clk0", "clk1", "GATE_N"):
                    sinks += 1
        gate_rows.append((clock[0] / clock_rate, sinks, inst))
    gate_rows.sort(key=lambda row: -row[0] * row[1])
    lines += ["", f"Clock gates: {len(gate_rows)}; the 20 with the most enabled register edges", "",
              f"{'gate':60s} {'duty':>6s} {'sinks':>6s}"]
    for duty, sinks, inst in gate_rows[:20]:
        lines.append(f"{inst:60s} {duty:6.3f} {sinks:6d}")

    # List the nets with the most switching power
    net_rows = []
    for net, (inst, pin) in drivers.items():
        if inst not in instances:
            continue
        outputs = [p for p, d, n in pins.get(inst, []) if d == "OUTPUT"]
        if len(outputs) != 1:
            continue
        toggle = activity.get(inst.replace("/", ".") + "." + pin, (0.0, 0.0))[0]
        net_rows.append((instances[inst]["switching"], net, nets.get(net, {}).get("length", 0.0),
                         caps.get(net, 0.0), len(loads.get(net, [])), toggle / cycle_rate, nets.get(net, {}).get("type", "")))
    net_rows.sort(reverse=True)
    lines += ["", "Nets with the most switching power", "",
              f"{'net':50s} {'mW':>7s} {'um':>7s} {'pF':>7s} {'loads':>5s} {'toggles/cyc':>11s} type"]
    for switching, net, length, cap, fanout, toggles, kind in net_rows[:25]:
        lines.append(f"{net[:50]:50s} {switching:7.3f} {length:7.0f} {cap:7.4f} {fanout:5d} {toggles:11.3f} {kind}")

    # Compare data toggles with their valid
    lines += ["", "Port and partition buses: toggles of data against their valid", ""]
    buses = collections.defaultdict(list)
    for name, (rate, _) in activity.items():
        match = re.match(r"^(u_colgroup_\d+\.)?([a-z_]+)\[(\d+)\]$", name)
        if match and "." not in name.replace(match.group(1) or "", ""):
            buses[(match.group(1) or "") + match.group(2)].append(rate / cycle_rate)
    for bus, rates in sorted(buses.items()):
        if len(rates) >= 8:
            lines.append(f"{bus:40s} bits {len(rates):4d} mean toggles/cycle {sum(rates) / len(rates):.3f}")
    for name, (rate, duty) in sorted(activity.items()):
        if re.search(r"(^|\.)(col_valid\[0\]|word_valid|[a-z_]*_valid)$", name) and name.count(".") <= 1:
            lines.append(f"{name:40s} valid duty {duty:.3f} toggles/cycle {rate / cycle_rate:.3f}")

    args.out_dir.mkdir(parents=True, exist_ok=True)
    (args.out_dir / "breakdown.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power breakdown: wrote {args.out_dir / 'breakdown.txt'}")


if __name__ == "__main__":
    main()
