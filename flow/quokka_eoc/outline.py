#!/usr/bin/env python3
# Top-level outline from the first synthesis

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from floorplan import LIBERTY, cell_areas, is_flop, scan_twin, snap  # noqa: E402

# Kit and floorplan figures
UTILIZATION = 0.45
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
CORE_MARGIN_X = 4 * SITE_WIDTH
CORE_MARGIN_Y = ROW_HEIGHT
SERIALIZER_KEEPOUT = 40.0
SRAM_GAP = 60.0
# Column-port band of the top
# Make the band 70 um, because the ports' input buffers and the column inputs'
# hold buffers stand there, and a 35 um band overflowed in global routing.
TOP_PORT_BAND = 70.0

# Put SRAM top edges 0.8 um above a multiple of 6.9 um, where they route cleanly
SRAM_TOP_PITCH = 6.9
SRAM_TOP_OFFSET = 0.8

# Narrowest band whose rows get tap cells
LEAST_BAND = 14.0


def macro_size(lef_path):
    with open(lef_path) as lef:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    return float(found.group(1)), float(found.group(2))


def site_snap(value):
    return snap(round(value / SITE_WIDTH) * SITE_WIDTH)


def row_snap_down(value, origin):
    return snap(origin + math.floor((value - origin) / ROW_HEIGHT) * ROW_HEIGHT)


def generate(arguments):
    print(f"outline: reading {arguments.stat}")
    with open(arguments.stat) as stat_file:
        counts = json.load(stat_file)["design"]["num_cells_by_type"]
    with open(arguments.partition) as partition_file:
        partition_plan = json.load(partition_file)
    strip = partition_plan["strip"]
    sram_width, sram_height = macro_size(arguments.sram_lef)
    serializer_width, serializer_height = macro_size(arguments.serializer_lef)

    # Read the partition size from its abstract
    # The abstract is what gets placed, and it can lag the partition floorplan.
    partition_width, partition_height = macro_size(arguments.partition_lef)

    # Sum own cells with their scan twins
    areas = cell_areas(LIBERTY)
    cell_area = 0.0
    scan_growth = 0.0
    cells = 0
    srams = 0
    for cell, count in counts.items():
        if cell == "sky130_sram_2kbyte_1rw1r_32x512_8":
            srams += count
        if not cell.startswith("sky130_fd_sc_hd__"):
            continue
        cells += count
        cell_area += count * areas[cell]
        if is_flop(cell) and scan_twin(cell) in areas:
            scan_growth += count * (areas[scan_twin(cell)] - areas[cell])
    if srams != 6:
        raise SystemExit(f"outline: expected 6 SRAMs in the netlist, found {srams}")
    macro_area = srams * sram_width * sram_height + serializer_width * serializer_height
    top_area = (cell_area + scan_growth + macro_area) / UTILIZATION

    # Derive the height from the area
    # The top's own area and the partitions' footprints share the core.
    die_width = strip["width_um"]
    core_width = die_width - 2 * CORE_MARGIN_X
    footprints = 4 * partition_width * partition_height
    rows = math.ceil((top_area + footprints) / core_width / ROW_HEIGHT)
    if arguments.rows:
        rows = arguments.rows
    core_height = rows * ROW_HEIGHT
    die_height = snap(core_height + 2 * CORE_MARGIN_Y)
    core = [snap(CORE_MARGIN_X), snap(CORE_MARGIN_Y), snap(die_width - CORE_MARGIN_X), snap(CORE_MARGIN_Y + core_height)]

    # Place partitions under the band
    partition_top = core[3] - max(strip["column_port_band_um"], TOP_PORT_BAND)
    partition_y = row_snap_down(partition_top - partition_height, core[1])
    partition_x = [site_snap(x) for x in strip["partition_x_um"]]

    # Place the SRAM row midway
    free_height = partition_y - core[1] - sram_height
    sram_top = core[1] + free_height / 2 + sram_height
    sram_top = snap(SRAM_TOP_OFFSET + round((sram_top - SRAM_TOP_OFFSET) / SRAM_TOP_PITCH) * SRAM_TOP_PITCH)
    sram_y = snap(sram_top - sram_height)
    lower_band = snap(sram_y - core[1])
    upper_band = snap(partition_y - sram_top)
    if min(lower_band, upper_band) < LEAST_BAND:
        raise SystemExit(f"outline: bands of {lower_band} and {upper_band} um leave rows without taps")

    # Centre the serializer on the bottom edge
    # Raise it by its keep-out, so that the keep-out stays inside the die.
    serializer_x = snap(die_width / 2 - serializer_width / 2)
    serializer_y = SERIALIZER_KEEPOUT

    # Collect the figures
    top_core = (core[2] - core[0]) * (core[3] - core[1]) - footprints
    utilization = round((cell_area + scan_growth + macro_area) / top_core, 3)
    plan = {
        "top": {
            "die_area": [0.0, 0.0, die_width, die_height],
            "core_area": core,
            "cells": cells,
            "cell_area_um2": round(cell_area, 1),
            "scan_growth_um2": round(scan_growth, 1),
            "macro_area_um2": round(macro_area, 1),
            "utilization": utilization,
            "partition_x_um": partition_x,
            "partition_y_um": partition_y,
            "partition_size_um": [partition_width, partition_height],
            "sram_y_um": sram_y,
            "sram_gap_um": SRAM_GAP,
            "lower_band_um": lower_band,
            "upper_band_um": upper_band,
            "serializer_x_um": serializer_x,
            "serializer_y_um": serializer_y,
            "serializer_keepout_um": SERIALIZER_KEEPOUT,
        },
        "strip": dict(strip, top_utilization=utilization),
    }

    # Write JSON and Tcl
    os.makedirs(arguments.output, exist_ok=True)
    json_path = os.path.join(arguments.output, "quokka_eoc.json")
    with open(json_path, "w") as json_file:
        json.dump(plan, json_file, indent=2)
        json_file.write("\n")
    tcl_path = os.path.join(arguments.output, "quokka_eoc.tcl")
    with open(tcl_path, "w") as tcl_file:
        tcl_file.write("# Quokka-EOC floorplan figures\n")
        for section in ("top", "strip"):
            for key, value in plan[section].items():
                text = " ".join(str(item) for item in value) if isinstance(value, list) else str(value)
                tcl_file.write(f"set ::floorplan({section}.{key}) {{{text}}}\n")

    print(f"outline: {cells} cells, {cell_area:.0f} um2, scan growth {scan_growth:.0f} um2, macros {macro_area:.0f} um2")
    print(f"outline: die {die_width} x {die_height} um, top utilization {utilization}")
    print(f"outline: partitions at y {partition_y}, SRAMs at y {sram_y} to {sram_top}, bands {lower_band} and {upper_band} um")
    print(f"outline: wrote {json_path} and {tcl_path}")


def get(json_path, key):
    with open(json_path) as json_file:
        value = json.load(json_file)
    for part in key.split("."):
        value = value[part]
    print(" ".join(str(item) for item in value) if isinstance(value, list) else value)


def main():
    parser = argparse.ArgumentParser(description="Top-level outline from the synthesized cell area")
    commands = parser.add_subparsers(dest="command", required=True)
    generate_command = commands.add_parser("generate")
    generate_command.add_argument("stat", help="Yosys stat -json of the top")
    generate_command.add_argument("partition", help="partition floorplan JSON")
    generate_command.add_argument("sram_lef")
    generate_command.add_argument("serializer_lef")
    generate_command.add_argument("partition_lef")
    generate_command.add_argument("output", help="folder for quokka_eoc.json and quokka_eoc.tcl")
    generate_command.add_argument("--rows", type=int, help="hold the core at this many rows")
    get_command = commands.add_parser("get")
    get_command.add_argument("json")
    get_command.add_argument("key", help="for example top.die_area")
    arguments = parser.parse_args()

    if arguments.command == "generate":
        generate(arguments)
    else:
        get(arguments.json, arguments.key)


if __name__ == "__main__":
    sys.exit(main())
