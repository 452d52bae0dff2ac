#!/usr/bin/env python3
# Partition floorplan generator

import argparse
import json
import math
import os
import re
import sys

# Strip and kit figures
MATRIX_WIDTH = 6340.0
REGION_COLUMNS = 48
PARTITIONS = 4
CHANNEL = 20.0
COLUMN_PORT_BAND = 30.0
UTILIZATION = 0.50
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
CORE_MARGIN_X = 4 * SITE_WIDTH
CORE_MARGIN_Y = ROW_HEIGHT
GRID = 0.005
LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")


def snap(value):
    return round(round(value / GRID) * GRID, 3)


def cell_areas(path):
    areas = {}
    name = None
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and name:
                areas[name] = float(found.group(1))
                name = None
    return areas


def scan_twin(cell):
    return cell.replace("sky130_fd_sc_hd__", "sky130_fd_sc_hd__s", 1)


def is_flop(cell):
    return re.search(r"__s?e?df", cell) is not None


def generate(stat_path, output_dir):
    print(f"floorplan: reading {stat_path}")
    with open(stat_path) as stat_file:
        design = json.load(stat_file)["design"]
    counts = design["num_cells_by_type"]
    cell_area = design["area"]

    # Add the scan twins' extra area
    areas = cell_areas(LIBERTY)
    scan_growth = 0.0
    for cell, count in counts.items():
        if is_flop(cell) and scan_twin(cell) in areas:
            scan_growth += count * (areas[scan_twin(cell)] - areas[cell])

    # Take the width from the region-columns
    pitch = MATRIX_WIDTH / PARTITIONS
    sites = math.ceil((pitch - CHANNEL) / SITE_WIDTH)
    width = snap(sites * SITE_WIDTH)
    offset = snap((pitch - width) / 2)

    # Derive the height from the cell area
    core_width = width - 2 * CORE_MARGIN_X
    core_area = (cell_area + scan_growth) / UTILIZATION
    rows = math.ceil(core_area / core_width / ROW_HEIGHT)
    core_height = rows * ROW_HEIGHT
    height = snap(core_height + 2 * CORE_MARGIN_Y)

    # Collect the figures
    plan = {
        "partition": {
            "name": "colgroup",
            "width_um": width,
            "height_um": height,
            "die_area": [0.0, 0.0, width, height],
            "core_area": [snap(CORE_MARGIN_X), snap(CORE_MARGIN_Y),
                          snap(width - CORE_MARGIN_X), snap(CORE_MARGIN_Y + core_height)],
            "rows": rows,
            "cell_area_um2": round(cell_area, 1),
            "scan_growth_um2": round(scan_growth, 1),
            "utilization": UTILIZATION,
            "column_width_um": round(width / (REGION_COLUMNS // PARTITIONS), 3),
        },
        "strip": {
            "width_um": MATRIX_WIDTH,
            "region_columns": REGION_COLUMNS,
            "partition_pitch_um": pitch,
            "channel_um": snap(pitch - width),
            "partition_x_um": [snap(offset + index * pitch) for index in range(PARTITIONS)],
            "column_port_band_um": COLUMN_PORT_BAND,
        },
    }

    # Write JSON and Tcl
    os.makedirs(output_dir, exist_ok=True)
    json_path = os.path.join(output_dir, "colgroup.json")
    with open(json_path, "w") as json_file:
        json.dump(plan, json_file, indent=2)
        json_file.write("\n")

    tcl_path = os.path.join(output_dir, "colgroup.tcl")
    with open(tcl_path, "w") as tcl_file:
        tcl_file.write("# Colgroup floorplan figures\n")
        for section in ("partition", "strip"):
            for key, value in plan[section].items():
                text = " ".join(str(item) for item in value) if isinstance(value, list) else str(value)
                tcl_file.write(f"set ::colgroup_floorplan({section}.{key}) {{{text}}}\n")

    partition = plan["partition"]
    print(f"floorplan: cells {cell_area:.0f} um2, scan growth {scan_growth:.0f} um2")
    print(f"floorplan: partition {width} x {height} um, {rows} rows, pitch {pitch} um")
    print(f"floorplan: wrote {json_path} and {tcl_path}")
    return partition


def get(json_path, key):
    with open(json_path) as json_file:
        value = json.load(json_file)
    for part in key.split("."):
        value = value[part]
    print(" ".join(str(item) for item in value) if isinstance(value, list) else value)


def main():
    parser = argparse.ArgumentParser(description="Partition floorplan from the synthesized cell area")
    commands = parser.add_subparsers(dest="command", required=True)
    generate_command = commands.add_parser("generate")
    generate_command.add_argument("stat", help="Yosys stat -json of the partition")
    generate_command.add_argument("output", help="folder for colgroup.json and colgroup.tcl")
    get_command = commands.add_parser("get")
    get_command.add_argument("json")
    get_command.add_argument("key", help="for example partition.die_area")
    arguments = parser.parse_args()

    if arguments.command == "generate":
        generate(arguments.stat, arguments.output)
    else:
        get(arguments.json, arguments.key)


if __name__ == "__main__":
    sys.exit(main())
