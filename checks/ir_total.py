#!/usr/bin/env python3
# Static IR drop of both levels together

import argparse
import json
import re
import sys
import tomllib

# Limit per rail in the specification, shared between the levels
TOTAL_LIMIT_PCT = 3.0

failures = []


def check(condition, text):
    print(("pass  " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)
    return condition


# Read a level's share
def share(limits_path):
    try:
        with open(limits_path, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        check(False, f"{limits_path} can't be read: {error}")
        return None
    value = limits.get("limits", {}).get("ir_drop_pct")
    check(isinstance(value, (int, float)), f"{limits_path} gives ir_drop_pct ({value})")
    return value if isinstance(value, (int, float)) else None


# Read a report's supply drops
def drops(report_path, top):
    try:
        with open(report_path) as stream:
            report = json.load(stream)
    except (OSError, json.JSONDecodeError) as error:
        check(False, f"{report_path} can't be read: {error}")
        return None
    if not check(report.get("top") == top, f"{report_path} is the report of {top} (found {report.get('top')})"):
        return None
    print(f"{top}: {report_path}, verdict {report.get('verdict')}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not check(isinstance(figure, (int, float)), f"{top} has the figure ir_drop_pct ({figure})"):
        return None
    nets = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        found = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if check(found is not None, f"{top} {net}: a drop is given ({item.get('text')})"):
            nets[net] = float(found.group(1))
    if not check(nets, f"{top} gives a drop for each supply net ({len(nets)} found)"):
        return None
    # Compare within 1e-4, because the items print five significant digits and the
    # figure full precision.
    check(abs(max(nets.values()) - figure) <= 1e-4 * max(1.0, figure),
          f"{top}: the worst net ({max(nets.values()):.4g} %) is the figure ir_drop_pct ({figure:.4g} %)")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Adds the partition's and the top's static IR drop per supply net.")
    parser.add_argument("top_report", help="the top's signoff report.json")
    parser.add_argument("partition_report", help="the partition's signoff report.json")
    parser.add_argument("--top-limits", default="signoff/quokka_eoc.limits.toml")
    parser.add_argument("--partition-limits", default="signoff/colgroup.limits.toml")
    arguments = parser.parse_args()

    # Read the shares and both reports
    top_share = share(arguments.top_limits)
    partition_share = share(arguments.partition_limits)
    if top_share is not None and partition_share is not None:
        check(top_share + partition_share <= TOTAL_LIMIT_PCT + 1e-9,
              f"shares {top_share} % at the top and {partition_share} % in the partition fit in {TOTAL_LIMIT_PCT} %")
    top = drops(arguments.top_report, "quokka_eoc")
    partition = drops(arguments.partition_report, "colgroup")

    # Add the levels net by net
    if top is not None and partition is not None:
        print(f"{'net':<8} {'top %':>8} {'partition %':>12} {'total %':>8} {'limit %':>8}")
        for net in sorted(partition):
            if not check(net in top, f"{net} of the partition is analysed at the top"):
                continue
            total = top[net] + partition[net]
            print(f"{net:<8} {top[net]:>8.3f} {partition[net]:>12.3f} {total:>8.3f} {TOTAL_LIMIT_PCT:>8.1f}")
            if top_share is not None:
                check(top[net] <= top_share, f"{net} at the top {top[net]:.3f} % within {top_share} %")
            if partition_share is not None:
                check(partition[net] <= partition_share, f"{net} in the partition {partition[net]:.3f} % within {partition_share} %")
            check(total <= TOTAL_LIMIT_PCT, f"{net} in total {total:.3f} % within {TOTAL_LIMIT_PCT} %")
        for net in sorted(set(top) - set(partition)):
            print(f"{net:<8} {top[net]:>8.3f} {'-':>12} {top[net]:>8.3f} {TOTAL_LIMIT_PCT:>8.1f}")
            if top_share is not None:
                check(top[net] <= top_share, f"{net}, at the top only, {top[net]:.3f} % within {top_share} %")

    # Report the verdict
    if failures:
        print(f"IR TOTAL FAIL: {len(failures)} failed")
        sys.exit(1)
    print("IR TOTAL PASS")


main()
