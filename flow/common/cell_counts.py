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


def main():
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
