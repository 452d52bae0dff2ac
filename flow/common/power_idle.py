#!/usr/bin/env python3
# Idle power summary of both levels

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parents[2]
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SERIALIZER = "eoc_serializer"
PARTITION = "colgroup"
SRAM_COUNT = 6
PARTITION_COUNT = 4
LEAST_CYCLES = 2000
# The serializer model reports every lane change off a clk_out edge, and the
# kit's flops switch 1 ns after their edge under UNIT_DELAY.
UNIT_DELAY_REPORT = "eoc_serializer: lane_data changed 1.000 ns after"
CELL_GROUPS = ["clock", "sequential", "combinational"]

failures = []


def check(condition, text):
    print(("pass  " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)
    return condition


def finish(level):
    if failures:
        print(f"POWER IDLE FAIL {level}: {len(failures)} failed")
        sys.exit(1)
    print(f"POWER IDLE PASS {level}")


def read_json(path, what):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, json.JSONDecodeError) as error:
        check(False, f"{what} {path} can't be read: {error}")
        return None


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# Name a file from the repository's root, through the build link as given
def relative(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


# Check the simulation log
def simulation(args):
    level = args.level
    try:
        lines = Path(args.log).read_text().splitlines()
    except OSError as error:
        check(False, f"simulation log {args.log} can't be read: {error}")
        finish(level)
    verdict = f"IDLE {level.upper()} PASS"
    check(verdict in lines, f"the testbench ends with {verdict}")
    released = None
    for line in lines:
        found = re.search(r"both resets released at ([0-9.]+) ns", line)
        if found:
            released = float(found.group(1))
    check(released is not None, "the log gives the reset release")

    # Sort the model's reports
    # Leaving shift mode changes the lanes at once, and the outputs have no
    # defined value until both resets have followed it.
    reports = 0
    before_reset = 0
    errors = []
    for line in lines:
        if not re.match(r"(ERROR|FATAL|Error|%Error)", line):
            continue
        edge = re.search(r"eoc_serializer: lane_data changed [0-9.]+ ns after the clk_out edge at ([0-9.]+) ns", line)
        if UNIT_DELAY_REPORT in line:
            reports += 1
        elif edge and released is not None and float(edge.group(1)) < released:
            before_reset += 1
        else:
            errors.append(line)
    if reports:
        print(f"note  the serializer model reported {reports} lane changes 1 ns after clk_out, the cell models' unit delay")
    if before_reset:
        print(f"note  the serializer model reported {before_reset} lane changes on leaving shift mode, before the resets")
    check(not errors, f"no other model error ({len(errors)} found{': ' + errors[0] if errors else ''})")
    stretch = None
    for line in lines:
        found = re.search(r"idle stretch ([0-9.]+) to ([0-9.]+) ns, (\d+) clk cycles", line)
        if found:
            stretch = (float(found.group(1)), float(found.group(2)), int(found.group(3)))
    if check(stretch is not None, "the log gives the idle stretch"):
        start, end, cycles = stretch
        check(cycles >= LEAST_CYCLES, f"{cycles} idle clk cycles, {start:.3f} to {end:.3f} ns (at least {LEAST_CYCLES})")
        dump(args.vcd, start, end)
    finish(level)


# Check the dump's span and unknowns
# A net that moves to or from X gets half a transition from the timer, which
# is a guess, so the dump must have none within the stretch.
def dump(path, start, end):
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    unit = None
    first = last = None
    unknown = set()
    initial = True
    opened = False
    moves = 0
    try:
        with open(path) as stream:
            header = []
            for text in stream:
                header.append(text)
                if text.startswith("$enddefinitions"):
                    break
            found = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", " ".join(header))
            if found:
                unit = int(found.group(1)) * scale[found.group(2)]
            for text in stream:
                head = text[:1]
                if head == "#":
                    last = int(text[1:])
                    if first is None:
                        first = last
                elif head == "$":
                    if text.startswith("$dumpvars"):
                        opened = True
                    elif text.startswith("$end") and opened:
                        initial = False
                elif head in "01xzXZ":
                    moves += track(unknown, text[1:].strip(), head, initial)
                elif head in "bB":
                    value, code = text[1:].split()
                    moves += track(unknown, code, value, initial)
    except OSError as error:
        check(False, f"dump {path} can't be read: {error}")
        return
    if not check(unit is not None and first is not None, f"{path} has a timescale and times"):
        return
    span = (first * unit, last * unit)
    check(abs(span[0] - start) < 0.01 and abs(span[1] - end) < 0.01,
          f"the dump spans {span[0]:.3f} to {span[1]:.3f} ns, the idle stretch")
    print(f"note  {len(unknown)} signals of the dump stay unknown throughout the stretch")
    check(moves == 0, f"no signal moves to or from X in the stretch ({moves} moves)")


def track(unknown, code, value, initial):
    if any(bit in "xzXZ" for bit in value):
        moved = not initial and code not in unknown
        unknown.add(code)
        return moved
    if code in unknown:
        unknown.discard(code)
        return not initial
    return False


# Read a power run of the Tcl script
def power_results(path, design, scopes):
    data = read_json(path, "power results")
    if data is None:
        return None
    if not check(data.get("design") == design, f"{path} is a run of {design} ({data.get('design')})"):
        return None
    results = {result["scope"]: result for result in data.get("results", [])}
    if not check(sorted(results) == sorted(scopes), f"{path} covers the scopes {', '.join(scopes)}"):
        return None
    return data, results


# Read the sign-off's workload figures
def signoff_figures(path, design, odb):
    report = read_json(path, "sign-off report")
    if report is None:
        return None
    check(report.get("top") == design, f"{path} is the report of {design} ({report.get('top')})")
    figures = report.get("figures", {})
    names = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    if not check(all(isinstance(figures.get(name), (int, float)) for name in names),
                 f"{path} gives {', '.join(names)}"):
        return None

    # The parasitics come from this sign-off run, so it must have read the same
    # database. A copy elsewhere is compared with the level's final database,
    # which is in the build folder named after the run (colgroup_d4 at depth 4).
    released = f"build/{report.get('name', design)}/final/{design}.odb"
    recorded = report.get("inputs", {}).get(released)
    if check(recorded is not None, f"the sign-off run lists {released} among its inputs"):
        check(recorded == digest(odb), f"{relative(odb)} is the database that the sign-off run read (sha256 {recorded[:12]})")
    return {name: figures[name] for name in names}


def line(text, value, workload=None):
    compared = f"{workload:10.3f}" if workload is not None else ""
    return f"{text:<44} {value:10.3f} {compared}"


def write(out, summary, table, level):
    if failures:
        finish(level)
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").write_text("\n".join(table) + "\n")
    (out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    print("\n".join(table))
    finish(level)


# Sum the partition
def partition(args):
    level = PARTITION
    found = power_results(args.power, PARTITION, [args.scope])
    workload = signoff_figures(args.signoff, PARTITION, args.odb)
    if found is None or workload is None:
        finish(level)
    data, results = found
    result = results[args.scope]
    check(result["annotated_pct"] >= args.least_annotated,
          f"{result['annotated_pct']:.2f} % of {result['pins']} pins annotated from the dump (at least {args.least_annotated})")
    groups = result["groups"]
    check(sorted(groups) == sorted(CELL_GROUPS), f"the partition has the groups {', '.join(CELL_GROUPS)} ({', '.join(sorted(groups))})")
    if failures:
        finish(level)
    total = sum(groups[group]["total_mw"] for group in CELL_GROUPS)

    table = [
        f"Idle power of {PARTITION} at tt_025C_1v80 in mW",
        "",
        f"{'':<44} {'idle':>10} {'workload':>10}",
        line("clock network", groups["clock"]["total_mw"], workload["clock_power_mw"]),
        line("sequential", groups["sequential"]["total_mw"], workload["sequential_power_mw"]),
        line("combinational", groups["combinational"]["total_mw"], workload["combinational_power_mw"]),
        line("total", total, workload["power_mw"]),
        "",
        "workload: the sign-off's test=workload run",
        "internal, switching, leakage: " + ", ".join(
            f"{sum(groups[group][part] for group in CELL_GROUPS):.4f}"
            for part in ("internal_mw", "switching_mw", "leakage_mw")),
        f"pins annotated from the dump: {result['annotated_pins']} of {result['pins']} "
        f"({result['annotated_pct']:.2f} %), {result['diode_pins']} antenna diode pins propagated",
    ]
    summary = {
        "design": PARTITION,
        "power_mw": total,
        "groups": groups,
        "pins": {name: result[name] for name in ("pins", "annotated_pins", "annotated_pct", "diode_pins")},
        "odb_sha256": digest(args.odb),
        "vcd": relative(data["vcd"]),
        "signoff_workload": workload,
    }
    write(Path(args.out), summary, table, level)


# Sum the top by the sign-off's convention
def top(args):
    level = "quokka_eoc"
    scope = args.scope
    found = power_results(args.power, level, [scope])
    partition_scopes = [f"{scope}/u_colgroup_{index}" for index in range(PARTITION_COUNT)]
    crossed = power_results(args.cross, PARTITION, partition_scopes)
    partition_summary = read_json(args.partition, "partition summary")
    workload = signoff_figures(args.signoff, level, args.odb)
    try:
        with open(args.limits, "rb") as stream:
            static = tomllib.load(stream).get("power", {}).get("macro_mw", {}).get(SRAM)
    except (OSError, tomllib.TOMLDecodeError) as error:
        static = None
        check(False, f"{args.limits} can't be read: {error}")
    check(isinstance(static, (int, float)), f"{args.limits} gives power.macro_mw.{SRAM} ({static})")
    if None in (found, crossed, partition_summary, workload) or failures:
        finish(level)

    data, results = found
    result = results[scope]
    groups = result["groups"]
    check(result["annotated_pct"] >= args.least_annotated,
          f"{result['annotated_pct']:.2f} % of {result['pins']} pins annotated from the dump (at least {args.least_annotated})")
    expected = {f"macro {SRAM}": SRAM_COUNT, f"macro {SERIALIZER}": 1, f"macro {PARTITION}": PARTITION_COUNT}
    for group, count in expected.items():
        check(groups.get(group, {}).get("cells") == count,
              f"{count} cells in the group {group} ({groups.get(group, {}).get('cells')})")
    unknown = sorted(set(groups) - set(CELL_GROUPS) - set(expected))
    check(not unknown, f"no other group ({', '.join(unknown) or 'none'})")

    # Compare the partitions inside the top with their own run
    own = partition_summary["power_mw"]
    _, cross_results = crossed
    for cross_scope in partition_scopes:
        inside = cross_results[cross_scope]["total_mw"]
        check(abs(inside - own) <= args.tolerance / 100.0 * own,
              f"{cross_scope.rsplit('/', 1)[1]} with the top's activity: {inside:.4f} mW, "
              f"within {args.tolerance} % of the partition's own {own:.4f} mW")
    if failures:
        finish(level)

    cells = sum(groups[group]["total_mw"] for group in CELL_GROUPS)
    sram = groups[f"macro {SRAM}"]["total_mw"]
    serializer = groups[f"macro {SERIALIZER}"]["total_mw"]
    view = groups[f"macro {PARTITION}"]["total_mw"]
    macros = sram + SRAM_COUNT * static + serializer + PARTITION_COUNT * own
    total = cells + macros
    table = [
        f"Idle power of {level} at tt_025C_1v80 in mW",
        "",
        f"{'':<44} {'idle':>10} {'workload':>10}",
        line("top clock network", groups["clock"]["total_mw"], workload["clock_power_mw"]),
        line("top sequential", groups["sequential"]["total_mw"], workload["sequential_power_mw"]),
        line("top combinational", groups["combinational"]["total_mw"], workload["combinational_power_mw"]),
        line(f"SRAM Liberty ({SRAM_COUNT} macros)", sram),
        line(f"SRAM static ({SRAM_COUNT} x {static} mW)", SRAM_COUNT * static),
        line("serializer Liberty", serializer),
        line(f"partitions ({PARTITION_COUNT} x {own:.4f} mW)", PARTITION_COUNT * own),
        line("macros together", macros, workload["macro_power_mw"]),
        line("total", total, workload["power_mw"]),
        "",
        "workload: the sign-off's test=workload run",
        f"partition view's own Liberty power, not counted: {view:.4f} mW",
        "top cells internal, switching, leakage: " + ", ".join(
            f"{sum(groups[group][part] for group in CELL_GROUPS):.4f}"
            for part in ("internal_mw", "switching_mw", "leakage_mw")),
        f"pins annotated from the dump: {result['annotated_pins']} of {result['pins']} "
        f"({result['annotated_pct']:.2f} %), {result['diode_pins']} antenna diode pins propagated",
        "partitions with the top's activity: " + ", ".join(
            f"{cross_results[item]['total_mw']:.4f}" for item in partition_scopes),
    ]
    summary = {
        "design": level,
        "power_mw": total,
        "parts_mw": {
            "top_cells": cells,
            "sram_liberty": sram,
            "sram_static": SRAM_COUNT * static,
            "serializer_liberty": serializer,
            "partitions": PARTITION_COUNT * own,
        },
        "partition_mw": own,
        "partition_view_mw": view,
        "groups": groups,
        "pins": {name: result[name] for name in ("pins", "annotated_pins", "annotated_pct", "diode_pins")},
        "partitions_in_top_mw": {item.rsplit("/", 1)[1]: cross_results[item]["total_mw"] for item in partition_scopes},
        "odb_sha256": digest(args.odb),
        "vcd": relative(data["vcd"]),
        "signoff_workload": workload,
    }
    write(Path(args.out), summary, table, level)


def main():
    parser = argparse.ArgumentParser(description="Idle power summary")
    commands = parser.add_subparsers(dest="command", required=True)

    simulated = commands.add_parser("simulation", help="check an idle simulation log")
    simulated.add_argument("level", choices=[PARTITION, "quokka_eoc"])
    simulated.add_argument("log")
    simulated.add_argument("vcd")
    simulated.set_defaults(run=simulation)

    for name, run in ((PARTITION, partition), ("quokka_eoc", top)):
        summed = commands.add_parser(name, help=f"sum the idle power of {name}")
        summed.add_argument("--power", required=True, help="results of power_idle.tcl")
        summed.add_argument("--scope", required=True, help="scope of the design in the dump")
        summed.add_argument("--odb", required=True, help="database that the power was found on")
        summed.add_argument("--signoff", required=True, help="the sign-off run's report.json")
        summed.add_argument("--least-annotated", type=float, required=True, help="least share of annotated pins, %%")
        summed.add_argument("--out", required=True, help="folder for summary.json and summary.txt")
        if name == "quokka_eoc":
            summed.add_argument("--cross", required=True, help="partition results with the top's activity")
            summed.add_argument("--partition", required=True, help="the partition's summary.json")
            summed.add_argument("--limits", required=True, help="the top's sign-off limits")
            summed.add_argument("--tolerance", type=float, required=True, help="partition agreement, %%")
        summed.set_defaults(run=run)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
