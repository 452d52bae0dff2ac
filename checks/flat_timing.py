#!/usr/bin/env python3
# Flat timing across both levels

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SESSION = ROOT / "checks" / "flat_timing.tcl"
MODES = ["func", "ring", "shift", "capture"]
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
ESTIMATE_MARK = "estimate_parasitics"


# Name a corner's SPEF
def parasitics(folder, corner):
    if folder == "-":
        return "-"
    return str(pathlib.Path(folder) / f"{corner}.spef")


# Detect placement estimates
def estimated(path):
    if path == "-" or not os.path.isfile(path):
        return False
    with open(path, errors="replace") as stream:
        for _, line in zip(range(20), stream):
            if line.startswith("*PROGRAM") and ESTIMATE_MARK in line:
                return True
    return False


# Time one mode and corner
def session(arguments, mode, corner):
    folder = pathlib.Path(arguments.out) / mode / corner
    folder.mkdir(parents=True, exist_ok=True)
    top_spef = parasitics(arguments.top_parasitics, corner)
    partition_spef = parasitics(arguments.partition_parasitics, corner)
    environment = dict(os.environ,
                       FLAT_TOP_NETLIST=str(pathlib.Path(arguments.top_netlist).resolve()),
                       FLAT_PARTITION_NETLIST=str(pathlib.Path(arguments.partition_netlist).resolve()),
                       FLAT_TOP_SPEF=top_spef if top_spef == "-" else str(pathlib.Path(top_spef).resolve()),
                       FLAT_PARTITION_SPEF=partition_spef if partition_spef == "-" else str(pathlib.Path(partition_spef).resolve()),
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(folder.resolve()))
    command = [arguments.sta, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(SESSION)]
    print(f"flat: {mode} {corner} started, log in {folder / 'flat.log'}", flush=True)

    # Run the session
    results = {}
    verdict = None
    with open(folder / "flat.log", "w") as log:
        try:
            run = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=arguments.timeout)
            output = run.stdout
            code = run.returncode
        except FileNotFoundError:
            output, code = f"FAIL  {arguments.sta} is not installed\n", None
        except subprocess.TimeoutExpired as error:
            output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
            output += f"FAIL  timed out after {arguments.timeout} s\n"
            code = None
        log.write(output)

    # Collect results and failures
    failures = []
    for line in output.splitlines():
        if line.startswith("RESULT "):
            _, name, *value = line.split(" ", 2)
            results[name] = value[0] if value else ""
        elif line.startswith("FAIL  "):
            failures.append(line[6:])
            print(f"  {mode} {corner}: {line}", flush=True)
        elif line.startswith("FLAT "):
            verdict = line.split()[1]
    if verdict is None and not failures:
        errors = [line for line in output.splitlines() if line.startswith("Error")]
        failures.append("the session ended without a verdict" + (f": {errors[-1]}" if errors else ""))
    expected = {"PASS": 0, "FAIL": 1, "UNCHECKED": 3}
    if verdict is not None and code != expected.get(verdict):
        failures.append(f"sta ended with code {code} after FLAT {verdict}")

    # Withhold a pass on estimates
    if top_spef == "-" or partition_spef == "-":
        results["parasitics"] = "not extracted"
    elif estimated(top_spef) or estimated(partition_spef):
        results["parasitics"] = "placement estimate"
    else:
        results["parasitics"] = "extracted"
    if verdict == "PASS" and results["parasitics"] != "extracted":
        verdict = "UNCHECKED"
    if failures:
        verdict = "FAIL"
    print(f"flat: {mode} {corner} {verdict}: setup {results.get('setup_slack_ns', '?')} ns, "
          f"hold {results.get('hold_slack_ns', '?')} ns", flush=True)
    return verdict, results, failures


def figure(results, name):
    return results.get(name, "-").split(" ")[0]


# Find the worst crossing
def crossing(results, check, way):
    worst = None
    for name, value in results.items():
        if name.startswith(f"crossing_{check}_") and name.endswith(f"_{way}") and value != "none":
            slack = float(value.split(" ")[0])
            if worst is None or slack < worst[0]:
                worst = (slack, name[len(f"crossing_{check}_"):-len(f"_{way}")], value.split(" ", 1)[1])
    return "none" if worst is None else f"{worst[0]:.3f} {worst[1]}: {worst[2]}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


# Summarize every session
def summary(runs):
    rows = []
    for (mode, corner), (verdict, results, _) in runs.items():
        clock = next((name for name in ("clk", "test_clk") if f"{name}_flops" in results), "-")
        rows.append([mode, corner, results.get("parasitics", "?"), figure(results, "setup_slack_ns"),
                     figure(results, "hold_slack_ns"), figure(results, "setup_tns_ns"), figure(results, "hold_tns_ns"),
                     clock, figure(results, f"{clock}_latency_min_ns"), figure(results, f"{clock}_latency_max_ns"),
                     figure(results, f"{clock}_skew_ns"), verdict])
    lines = ["Flat timing", ""]
    lines += table(["mode", "corner", "parasitics", "setup ns", "hold ns", "setup TNS", "hold TNS", "clock", "latency min",
                    "latency max", "skew", "verdict"], rows)
    lines += ["", "Main clock insertion, worst flop", ""]
    for (mode, corner), (_, results, _) in runs.items():
        if "clk_latency_max_ns" in results:
            worst, _, pin = results["clk_latency_max_ns"].partition(" ")
            lines.append(f"{mode} {corner}: {worst} ns at {pin}; top {results.get('clk_latency_max_top_ns', '-')}, "
                         f"partitions {results.get('clk_latency_max_partition_ns', '-')}; {results.get('clk_flops', '?')} flops, "
                         f"{results.get('clk_stopped_flops', '?')} stopped by case analysis")
            if "clk_latency_max_macro_ns" in results:
                worst, _, pin = results["clk_latency_max_macro_ns"].partition(" ")
                lines.append(f"{mode} {corner}: SRAM clock pins up to {worst} ns at {pin}")
    lines += ["", "Worst paths across the partition boundaries (slack ns, group: start -> end)", ""]
    for (mode, corner), (_, results, _) in runs.items():
        for check in ("setup", "hold"):
            for way in ("in", "out"):
                lines.append(f"{mode} {corner} {check} {way}: {crossing(results, check, way)}")
    lines += ["", "External delays at the partitions' ports, worst of the four partitions (ns from the registers' mean clock)", ""]
    rows = []
    for (mode, corner), (_, results, _) in runs.items():
        delays = {}
        for name, value in results.items():
            match = re.match(r"port_delay_u_colgroup_\d_(\w+)$", name)
            if match and value:
                late, early = (float(number) for number in value.split())
                latest, earliest = delays.get(match.group(1), (late, early))
                delays[match.group(1)] = (max(latest, late), min(earliest, early))
        rows += [[mode, corner, interface, f"{late:.3f}", f"{early:.3f}"] for interface, (late, early) in delays.items()]
    lines += table(["mode", "corner", "interface", "latest", "earliest"], rows) if rows else ["none"]
    lines += ["", "Failures", ""]
    failed = [f"{mode} {corner}: {text}" for (mode, corner), (_, _, failures) in runs.items() for text in failures]
    lines += failed or ["none"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its four partitions linked in.")
    parser.add_argument("top_netlist")
    parser.add_argument("partition_netlist")
    parser.add_argument("top_parasitics", help="folder with CORNER.spef, or - for none")
    parser.add_argument("partition_parasitics", help="folder with CORNER.spef, or - for none")
    parser.add_argument("out")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    # Time each mode and corner
    runs = {}
    for mode in arguments.modes.split(","):
        for corner in arguments.corners.split(","):
            runs[(mode, corner)] = session(arguments, mode, corner)

    # Fail every session that was not run
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in runs:
                print(f"flat: {mode} {corner} FAIL: not run", flush=True)
                runs[(mode, corner)] = ("FAIL", {"parasitics": "not run"}, ["session not run"])

    # Report the verdict
    text = summary(runs)
    pathlib.Path(arguments.out, "summary.txt").write_text(text)
    print(text)
    verdicts = {verdict for verdict, _, _ in runs.values()}
    if "FAIL" in verdicts:
        failed = sum(verdict == "FAIL" for verdict, _, _ in runs.values())
        print(f"FLAT TIMING FAIL: {failed} of {len(runs)} sessions failed")
        sys.exit(1)
    if verdicts != {"PASS"}:
        print("FLAT TIMING UNCHECKED: development run without extracted parasitics, no verdict")
        sys.exit(3)
    print(f"FLAT TIMING PASS: {len(runs)} sessions")


main()
