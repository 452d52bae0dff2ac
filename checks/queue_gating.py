#!/usr/bin/env python3
# Queue slot clock gating

import re
import sys
from collections import defaultdict

BUFFERS = re.compile(r"sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkdlybuf)\w*")
GATES = re.compile(r"sky130_fd_sc_hd__s?dlclkp\w*")
SLOT = re.compile(r"u_col_queue/slot_record\[(\d+)\]\[\d+\]_reg$")


def read_netlist(path):
    cells = []
    text = open(path).read()
    for match in re.finditer(r"\n\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)", body))
        cells.append((master, name.lstrip("\\"), {pin: net.lstrip("\\") for pin, net in pins.items()}))
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: queue_gating.py NETLIST QUEUE_DEPTH")
    cells = read_netlist(sys.argv[1])
    depth = int(sys.argv[2])
    if not cells:
        sys.exit(f"queue gating: FAIL: no cells read from {sys.argv[1]}")

    # Map each net to its driving cell
    drivers = {}
    for master, name, pins in cells:
        for pin in ("X", "Y", "GCLK", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (master, name, pins)

    # Walk each slot register's clock back to a gate or the port
    slots = defaultdict(lambda: [0, 0, set()])
    for master, name, pins in cells:
        match = SLOT.search(name)
        if not match:
            continue
        slot = int(match.group(1))
        net = pins.get("CLK")
        gate = None
        for _ in range(32):
            if net not in drivers:
                break
            driver_master, driver_name, driver_pins = drivers[net]
            if GATES.fullmatch(driver_master):
                gate = driver_name
                break
            if not BUFFERS.fullmatch(driver_master):
                break
            net = driver_pins.get("A")
        slots[slot][0] += 1
        if gate:
            slots[slot][1] += 1
            slots[slot][2].add(gate)

    # Report by slot
    failed = False
    print(f"queue gating: {sys.argv[1]}, depth {depth}")
    print(f"{'slot':>4} {'registers':>9} {'gated':>6} {'gates':>6}")
    for slot in range(depth):
        total, gated, gates = slots.get(slot, [0, 0, set()])
        print(f"{slot:>4} {total:>9} {gated:>6} {len(gates):>6}")
        if total == 0 or gated != total:
            failed = True
    if set(slots) - set(range(depth)):
        failed = True
    shared = set()
    for slot in slots:
        for other in slots:
            if other > slot:
                shared |= slots[slot][2] & slots[other][2]
    if shared:
        print(f"queue gating: {len(shared)} gates serve more than one slot, e.g. {sorted(shared)[0]}")
        failed = True
    print("queue gating: FAIL" if failed else "queue gating: PASS, every slot register is behind a gate of its own slot")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
