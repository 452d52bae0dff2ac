#!/usr/bin/env python3
# Hand-off folder and manifest

import argparse
import datetime
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

DESIGNS = ["colgroup", "quokka_eoc"]
MODES = ["func", "ring", "shift"]
CORNERS = {"ss_100C_1v60": "max", "ff_n40C_1v95": "min", "tt_025C_1v80": "nom"}
FLAT_CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
FLAT_REPORTS = ["flat.log", "setup.rpt", "hold.rpt", "setup_end.rpt", "hold_end.rpt"]
SERIALIZER = Path("views/eoc_serializer")
# Line that the top's flow adds under every input of its partition LEF
# It is taken out again before the two copies are compared.
ANTENNA_LINE = "      ANTENNAGATEAREA 0.06 ;\n"


# Take a design's files from its level's build folder
# The hand-off names them by design at every depth.
def level_files(design, level):
    final = Path("build") / level / "final"
    views = Path("build") / level / "views"
    constraints = Path("constraints") / design
    files = [
        (final / f"{design}.gds", f"{design}/{design}.gds", "GDS of the routed layout"),
        (views / f"{design}.lef", f"{design}/{design}.lef", "abstract LEF, written from the routed layout"),
        (final / f"{design}.v", f"{design}/{design}.v", "final netlist, without power pins or physical-only cells"),
    ]
    for corner in CORNERS:
        files.append((views / f"{design}_{corner}.lib", f"{design}/{design}_{corner}.lib",
                      f"Liberty timing model at {corner}, written in a session with this corner alone"))
    for corner, rules in CORNERS.items():
        files.append((views / f"{design}_{corner}.spef", f"{design}/{design}_{corner}.spef",
                      f"parasitics for {corner}, extracted by OpenRCX with the kit's {rules} rules"))
    for mode in MODES:
        files.append((constraints / f"{mode}.sdc", f"{design}/constraints/{design}/{mode}.sdc",
                      f"constraints of mode {mode}"))
    files.append((constraints / "main.sdc", f"{design}/constraints/{design}/main.sdc",
                  "clocks, port budgets and exceptions, sourced by func.sdc and ring.sdc"))
    return files


def serializer_files():
    files = [(SERIALIZER / "eoc_serializer.lef", "eoc_serializer/eoc_serializer.lef", "serializer abstract LEF")]
    for corner in CORNERS:
        files.append((SERIALIZER / f"eoc_serializer_{corner}.lib", f"eoc_serializer/eoc_serializer_{corner}.lib",
                      f"serializer Liberty at {corner}"))
    files.append((SERIALIZER / "eoc_serializer_model.sv", "eoc_serializer/eoc_serializer_model.sv",
                  "serializer behavioural model"))
    return files


def flat_files(flat):
    files = [flat / "summary.txt"]
    for mode in MODES:
        for corner in FLAT_CORNERS:
            files += [flat / mode / corner / name for name in FLAT_REPORTS]
    return files


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def main():
    parser = argparse.ArgumentParser(description="Hand-off folder and manifest")
    parser.add_argument("out", type=Path, help="hand-off folder, emptied first")
    parser.add_argument("--suffix", default="", help="level suffix of the queue depth, _d4 at depth 4")
    args = parser.parse_args()
    out = args.out
    levels = {design: design + args.suffix for design in DESIGNS}
    flat = Path("build/flat/final" + args.suffix)
    top_partition_lef = Path("build") / levels["quokka_eoc"] / "macros" / "colgroup.lef"
    top_database = Path("build") / levels["quokka_eoc"] / "final" / "quokka_eoc.odb"
    failures = []

    # Clear the old hand-off
    # A failed run must not leave a folder that looks complete.
    if out.exists():
        shutil.rmtree(out)

    # Gather the inputs
    files = [item for design, level in levels.items() for item in level_files(design, level)] + serializer_files()
    reports = {level: Path("build/signoff") / level / "report.json" for level in levels.values()}
    needed = [source for source, _, _ in files] + flat_files(flat) + list(reports.values())
    needed += [top_partition_lef, top_database]
    print(f"handoff: checking {len(needed)} inputs")
    for path in needed:
        if not path.is_file():
            failures.append(f"{path} is missing")
    if failures:
        return finish(failures)

    # Hash the inputs
    print("handoff: hashing the files")
    hashes = {str(source): digest(source) for source, _, _ in files}
    hashes[str(top_database)] = digest(top_database)

    # Compare with what each sign-off run read
    # A file outside build must be in this checkout, and every file at hand must
    # equal the one that the run read.
    runs = {}
    read_by = {}
    for level, path in reports.items():
        report = json.loads(path.read_text())
        runs[level] = (path.parent, report.get("verdict", "unknown"), stamp(path.stat().st_mtime))
        for name, expected in report.get("inputs", {}).items():
            local = Path(name)
            if not local.is_file():
                if not name.startswith("build/"):
                    failures.append(f"{name}, read by sign-off run {path.parent}, is not in this checkout")
                continue
            read_by.setdefault(name, []).append(level)
            if (hashes.get(name) or digest(local)) != expected:
                failures.append(f"{name} differs from the one that sign-off run {path.parent} read")
    print(f"handoff: compared with the inputs of {len(reports)} sign-off runs")

    # Check the partition abstract under the top
    partition_lef = Path("build") / levels["colgroup"] / "views" / "colgroup.lef"
    top_copy = top_partition_lef.read_text().replace(ANTENNA_LINE, "")
    if top_copy != partition_lef.read_text():
        failures.append(f"{top_partition_lef} was not made from {partition_lef}: the top was built on another abstract")
    if failures:
        return finish(failures)

    # Copy the files
    print(f"handoff: copying {len(files)} files and the flat timing reports into {out}")
    for source, target, _ in files:
        destination = out / target
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, destination)
    shutil.copytree(flat, out / "flat")

    # Write the manifest
    manifest = out / "MANIFEST.txt"
    manifest.write_text(manifest_text(files, hashes, runs, read_by, levels, flat))
    print(f"handoff: wrote {manifest}")
    return finish(failures)


def manifest_text(files, hashes, runs, read_by, levels, flat):
    commit = git("rev-parse", "HEAD") or "unknown (not a git checkout)"
    modified = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    state = f"{len(modified)} tracked file(s) modified" if modified else "no tracked file modified"
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        "Quokka-EOC hand-off",
        "",
        f"Written {now} by make handoff at commit {commit}, {state}.",
        "",
        "Sign-off runs",
        "",
    ]
    for level, (folder, verdict, date) in runs.items():
        lines.append(f"  {level:<11} {str(folder):<25} {verdict:<5} report of {date}")
    lines += [
        "",
        "Every file below that a sign-off run read is the one it read (SHA-256), and",
        "the RTL, testbench, mode constraints and serializer views that the runs read",
        "equal this checkout's.",
    ]

    # Note constraints changed after a run
    # Sign-off lists the mode files only, not the main.sdc that they source.
    for design, level in levels.items():
        folder = runs[level][0]
        changed = git("log", "-1", "--format=%h %ct", "--", f"constraints/{design}")
        if changed:
            short, seconds = changed.split()
            report_time = (folder / "report.json").stat().st_mtime
            if int(seconds) > report_time:
                lines += [
                    "",
                    f"Note: constraints/{design} changed at commit {short} ({stamp(int(seconds))}), after the",
                    f"sign-off run {folder}. The {level} layout and views predate that change.",
                ]

    # List the flat timing run
    flat_log = (flat / "func" / FLAT_CORNERS[0] / "flat.log").read_text().splitlines()
    netlists = next((line for line in flat_log if "final.v" in line), "netlists not stated in flat.log")
    netlists = re.sub(r"^flat: | \(\d+ s\)$", "", netlists)
    summary = (flat / "summary.txt").read_text().splitlines()
    table = [line for line in summary[2:] if line.strip()][:7]
    lines += [
        "",
        f"Flat timing: flat/ is {flat} in full, summary of {stamp((flat / 'summary.txt').stat().st_mtime)}",
        f"({netlists}).",
        "",
    ]
    lines += [f"  {line}" for line in table]

    # List the files
    lines += [
        "",
        "Files",
        "",
        "The func and ring SDC files source constraints/LEVEL/main.sdc by that",
        "relative path, so read them from the level's folder. Every mode SDC also",
        "sources the sign-off tool's sdc.tcl for at_mean_arrival.",
        "",
    ]
    for source, target, description in files:
        sign_offs = read_by.get(str(source))
        read = f", read by the {' and '.join(sign_offs)} sign-off" if sign_offs else ""
        lines += [f"{target}", f"  {description}{read}"]
        if source.parts[0] == "build":
            made = stamp(source.stat().st_mtime)
        else:
            made = "commit " + (git("log", "-1", "--format=%h %cs", "--", str(source)) or "unknown")
        lines.append(f"  from {source}, {made}, {source.stat().st_size} bytes, sha256 {hashes[str(source)][:16]}")
        if source.suffix == ".lib" and source.parts[0] == "build":
            lines.append(f"  {arc_summary(source)}")
    lines.append("")
    return "\n".join(lines)


# Count the pins that carry timing arcs, and their clocks
def arc_summary(path):
    pins = re.split(r'\n\s*pin\("', path.read_text())[1:]
    timed = [pin for pin in pins if "timing()" in pin]
    clocks = sorted({clock for pin in timed for clock in re.findall(r'related_pin\s*:\s*"([^"]+)"', pin)})
    return f"timing arcs at {len(timed)} of {len(pins)} pins, related to {', '.join(clocks) or 'no clock'}"


def finish(failures):
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"HANDOFF FAIL: {len(failures)} failed")
        return 1
    print("HANDOFF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
