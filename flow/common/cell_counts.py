#!/usr/bin/env python3
# Synthesized cell counts by kind

import json
import re
import sys

KINDS = [
    ("flops", r"__(s?e?df|dlx)"),
    ("clock gates", r"__s?dlclkp"),
    ("buffers", r"__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)"),
]


# Sort a cell into its kind
def kind(cell):
    for name, pattern in KINDS:
        if re.search(pattern, cell):
            return name
    return "logic"


# Sum cells, flops and area by unit
# A unit is a module type of the kept hierarchy, summed over its instances.
# The partition's own glue counts under its top module, and the cells are
# kit cells only, without the instances of the units.
def units(paths):
    tables = []
    for path in paths:
        with open(path) as stat_file:
            modules = json.load(stat_file)["modules"]
        table = {}
        # Take the top's own area from its total, which includes every instance
        own_area = {name: module["area"] for name, module in modules.items()}
        for name in own_area:
            if "$" not in name:
                own_area[name] -= sum(module["area"] for other, module in modules.items() if other != name)
        for name, module in modules.items():
            unit = name.lstrip("\\").split("$")[0]
            flops = sum(count for cell, count in module["num_cells_by_type"].items() if kind(cell) == "flops")
            cells = sum(count for cell, count in module["num_cells_by_type"].items() if cell.startswith("sky130_"))
            row = table.setdefault(unit, [0, 0, 0, 0.0])
            row[0] += 1
            row[1] += cells
            row[2] += flops
            row[3] += own_area[name]
        tables.append(table)
    names = sorted(set().union(*tables), key=lambda unit: -tables[-1].get(unit, [0, 0])[1])
    print(f"{'unit':<16}" + "".join(f" {'inst':>5} {'cells':>7} {'flops':>6} {'area um2':>9}" for _ in tables))
    for unit in names:
        line = f"{unit:<16}"
        for table in tables:
            instances, cells, flops, area = table.get(unit, [0, 0, 0, 0.0])
            line += f" {instances:>5} {cells:>7} {flops:>6} {area:>9.0f}"
        print(line)
    line = f"{'total':<16}"
    for table in tables:
        line += f" {'':>5} {sum(row[1] for row in table.values()):>7} {sum(row[2] for row in table.values()):>6}" \
                f" {sum(row[3] for row in table.values()):>9.0f}"
    print(line)


def main():
    if sys.argv[1:2] == ["--units"]:
        units(sys.argv[2:])
        return
    columns = ["logic", "buffers", "flops", "clock gates"]
    print(f"{'stat file':<60} {'cells':>7} " + " ".join(f"{column:>11}" for column in columns) + f" {'area um2':>10}")
    for path in sys.argv[1:]:
        with open(path) as stat_file:
            design = json.load(stat_file)["design"]
        counts = dict.fromkeys(columns, 0)
        for cell, count in design["num_cells_by_type"].items():
            counts[kind(cell)] += count
        total = sum(counts.values())
        print(f"{path:<60} {total:>7} " + " ".join(f"{counts[column]:>11}" for column in columns) + f" {design['area']:>10.0f}")


if __name__ == "__main__":
    main()
