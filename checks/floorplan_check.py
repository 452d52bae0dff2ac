# Floorplan and scan targets

import json
import re
import sys

from openroad import Design, Tech

PARTITION_UTILIZATION = 0.50
TOP_UTILIZATION = 0.45
UTILIZATION_TOLERANCE = 0.02
CHANNEL_MAX = 20.0
PORT_BAND_MIN = 30.0
KEEP_OUT = 40.0
REGION_COLUMNS = 48
PARTITIONS = 4
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SERIALIZER = "eoc_serializer"
SPARE_TYPES = ["conb_1", "nand2_1", "nand2_1", "nor2_1", "inv_2", "mux2_1", "xor2_1", "a21oi_1", "o21ai_1",
               "buf_2", "dfrtp_1", "dfrtp_1"]
SPARE_SHARE = (0.015, 0.03)
SPARE_TIE_SPAN = 40.0
MACRO_CLEARANCE = 10.0

failures = []


def check(condition, text):
    print(("pass  " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


def flow_setting(config, name):
    with open(config) as stream:
        for line in stream:
            found = re.match(rf"\s*export\s+{name}\s*:?=\s*(\S+)", line)
            if found:
                return found.group(1)
    return None


# Designs kept alive for their blocks
sessions = []


def load(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    sessions.append((tech, design))
    return design.getBlock()


# Check pin edges and columns
# Column ports belong on the top edge over their own columns, the rest on the bottom.
def check_pins(block, columns, supply_nets):
    die = block.getDieArea()
    width = die.dx() / columns
    misplaced = []
    unplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if name in supply_nets:
            continue
        boxes = [bpin.getBBox() for bpin in bterm.getBPins()]
        if not boxes:
            unplaced.append(name)
            continue
        box = boxes[0]

        # Find the pin's edge
        if box.yMax() >= die.yMax():
            edge = "top"
        elif box.yMin() <= die.yMin():
            edge = "bottom"
        elif box.xMin() <= die.xMin():
            edge = "left"
        elif box.xMax() >= die.xMax():
            edge = "right"
        else:
            edge = "inside"

        # Find the column, 48 data bits each
        data = re.match(r"col_data\[(\d+)\]", name)
        handshake = re.match(r"col_(valid|ready)\[(\d+)\]", name)
        if data or handshake:
            column = int(data.group(1)) // 48 if data else int(handshake.group(2))
            centre = (box.xMin() + box.xMax()) / 2 - die.xMin()
            inside = column * width <= centre <= (column + 1) * width
            if edge != "top" or not inside:
                misplaced.append(f"{name} on {edge}")
        elif edge != "bottom":
            misplaced.append(f"{name} on {edge}")
    check(not unplaced, f"every port has a pin ({len(unplaced)} without: {unplaced[:5]})")
    check(not misplaced, f"pins on their edges and over their columns ({len(misplaced)} wrong: {misplaced[:5]})")


# Find the next scan stage
def next_stage(net, scan_out, depth=0):
    if net is None or depth > 8:
        return None, False
    if any(bterm.getName() == scan_out for bterm in net.getBTerms()):
        return None, True
    buffers = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        pin = iterm.getMTerm().getName()
        if pin == "SCD" or (pin == "D" and "dlxtn" in master):
            return iterm.getInst(), False
        if pin == "A" and re.search(r"__(buf|clkbuf|dlygate)", master):
            buffers.append(iterm.getInst())
    for buffer in buffers:
        outputs = [iterm for iterm in buffer.getITerms() if iterm.isOutputSignal()]
        stage, ended = next_stage(outputs[0].getNet() if outputs else None, scan_out, depth + 1)
        if stage is not None or ended:
            return stage, ended
    return None, False


# Trace each chain to its scan_out
def trace_chains(block, chains):
    visited = set()
    for chain in range(chains):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None:
            check(False, f"chain {chain} has its ports")
            continue
        net = scan_in.getNet()
        flops = 0
        ended = False
        for _ in range(200000):
            stage, ended = next_stage(net, scan_out.getName())
            if stage is None or stage.getName() in visited:
                break
            visited.add(stage.getName())
            if "__sdf" in stage.getMaster().getName():
                flops += 1
            outputs = [iterm for iterm in stage.getITerms() if iterm.isOutputSignal()]
            net = outputs[0].getNet() if outputs else None
        check(ended and flops > 0, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {flops} scan flops")
    registers = [inst for inst in block.getInsts() if re.search(r"__(s?df|s?edf|dfr|dfx)", inst.getMaster().getName())
                 and not inst.getName().startswith("spare_")]
    plain = [inst.getName() for inst in registers if "__sdf" not in inst.getMaster().getName()]
    missing = [inst.getName() for inst in registers if "__sdf" in inst.getMaster().getName() and inst.getName() not in visited]
    check(not plain, f"every flip-flop is a scan flop ({len(plain)} plain: {plain[:3]})")
    check(not missing, f"every scan flop is on a chain ({len(missing)} off: {missing[:3]})")


# Measure the placed utilization
# Cells, taps and macros count over the core, less the footprints of excluded masters.
def core_utilization(block, excluded_masters):
    core = block.getCoreArea()
    area = 0.0
    excluded = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        footprint = master.getWidth() * master.getHeight()
        if master.getName() in excluded_masters:
            excluded += footprint
            continue
        tap = master.getType() == "CORE_WELLTAP" or "tapvpwrvgnd" in master.getName()
        signals = any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())
        if master.isBlock() or tap or signals:
            area += footprint
    return area / (core.dx() * core.dy() - excluded)


# Check the partition
def check_partition(odb_path, plan_path, config, chains):
    block = load(odb_path)
    with open(plan_path) as stream:
        plan = json.load(stream)
    partition = plan["partition"]
    strip = plan["strip"]
    die = block.getDieArea()
    print(f"colgroup: {odb_path}")

    # Check outline, channel and utilization
    units = block.getTech().getDbUnitsPerMicron()
    check(abs(die.dx() / units - partition["width_um"]) < 0.01, f"outline width {die.dx() / units:.2f} um as planned")
    check(strip["channel_um"] <= CHANNEL_MAX, f"channel {strip['channel_um']} um at most {CHANNEL_MAX} um")
    core = block.getCoreArea()
    start = (partition["cell_area_um2"] + partition["scan_growth_um2"]) / ((core.dx() / units) * (core.dy() / units))
    check(abs(start - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE, f"starting utilization {start:.3f} against {PARTITION_UTILIZATION}")
    placed = core_utilization(block, set())
    print(f"info  placed utilization {placed:.3f} (cells, taps and macros over the core)")

    # Check pins, layers and chains
    check_pins(block, 12, {"VPWR", "VGND"})
    layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
              for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    check(not (layers & {"met5"}), f"no pin above met4 (pin layers {sorted(layers)})")
    check(flow_setting(config, "MAX_ROUTING_LAYER") == "met4", "flow routes on met1 to met4")
    supply_layers = {box.getTechLayer().getName() for name in ("VPWR", "VGND") if block.findBTerm(name)
                     for bpin in block.findBTerm(name).getBPins() for box in bpin.getBoxes()}
    check(supply_layers == {"met4"}, f"power pins on met4 (found {sorted(supply_layers)})")
    scan_ports = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))
    check(scan_ports == chains, f"{chains} scan chains for the queue depth (found {scan_ports} scan inputs)")
    trace_chains(block, chains)
    check_spares(block, float(flow_setting(config, "SPARE_RADIUS_UM")))


# Check the top
def check_top(odb_path, plan_path, config):
    block = load(odb_path)
    die = block.getDieArea()
    print(f"quokka_eoc: {odb_path}")

    # Check partitions by quarter
    partitions = sorted([inst for inst in block.getInsts() if inst.getMaster().getName() == "colgroup"],
                        key=lambda inst: inst.getName())
    check(len(partitions) == PARTITIONS, f"{len(partitions)} partitions placed")
    boxes = [inst.getBBox() for inst in partitions]
    units = block.getTech().getDbUnitsPerMicron()
    pitch = die.dx() / units / PARTITIONS
    for index, box in enumerate(boxes):
        left = (box.xMin() - die.xMin()) / units
        right = (box.xMax() - die.xMin()) / units
        inside = index * pitch - 0.01 <= left and right <= (index + 1) * pitch + 0.01
        check(inside, f"u_colgroup_{index} spans {left:.1f} to {right:.1f} um, inside its quarter")
        check(partitions[index].getOrient() == "R0", f"u_colgroup_{index} is N")
    for index in range(len(boxes) - 1):
        channel = (boxes[index + 1].xMin() - boxes[index].xMax()) / units
        check(channel <= CHANNEL_MAX, f"channel {index} is {channel:.2f} um, at most {CHANNEL_MAX}")
    if boxes:
        band = (die.yMax() - max(box.yMax() for box in boxes)) / units
        check(band >= PORT_BAND_MIN, f"column-port band {band:.1f} um, at least {PORT_BAND_MIN}")

    # Check the SRAMs face up
    # Their write ports face the partitions.
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    check(len(srams) == 6, f"{len(srams)} SRAMs placed")
    for inst in srams:
        check(inst.getOrient() == "MX", f"{inst.getName()} is FS")

    # Check the serializer keep-out
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == SERIALIZER]
    check(len(macros) == 1, "serializer placed")
    if macros:
        box = macros[0].getBBox()
        centre = ((box.xMin() + box.xMax()) / 2 - die.xMin()) / units
        check(abs(centre - die.dx() / units / 2) < 50, f"serializer centred ({centre:.1f} um)")
        check(macros[0].getOrient() == "R0", "serializer is N")
        keep_out = int(KEEP_OUT * units)
        grown = [box.xMin() - keep_out, box.yMin(), box.xMax() + keep_out, box.yMax() + keep_out]
        placement = [blockage.getBBox() for blockage in block.getBlockages()]
        covered = any(b.xMin() <= grown[0] and b.xMax() >= grown[2] and b.yMax() >= grown[3] for b in placement)
        check(covered, "placement blockage covers the serializer's 40 um keep-out")
        routing = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                   if obstruction.getBBox().xMin() <= grown[0] and obstruction.getBBox().xMax() >= grown[2]}
        check({"met1", "met2", "met3", "met4"} <= routing, f"routing blockages below met5 over the keep-out ({sorted(routing)})")

    # Check pins, layers and chains
    check_pins(block, REGION_COLUMNS, {"VPWR", "VGND", "avdd", "avss"})
    check(flow_setting(config, "MAX_ROUTING_LAYER") == "met5", "flow routes on met1 to met5")
    with open(plan_path) as stream:
        plan = json.load(stream)
    start = plan["strip"].get("top_utilization")
    if start is not None:
        check(abs(start - TOP_UTILIZATION) <= UTILIZATION_TOLERANCE, f"top starting utilization {start:.3f} against {TOP_UTILIZATION}")
    else:
        check(False, "floorplan figures give the top's starting utilization")
    placed = core_utilization(block, {"colgroup"})
    print(f"info  placed utilization {placed:.3f} (own cells, taps and macros over the core less the partitions)")
    placed = core_utilization(block, set())
    print(f"info  placed utilization {placed:.3f} (partitions counted as macros)")
    trace_chains(block, 2)
    check_spares(block, float(flow_setting(config, "SPARE_RADIUS_UM")))


# Check the spare clusters
# Each cluster is complete, close to every register, clear of macros, channels
# and the serializer keep-out, tied by its own tie cell and left off the chains.
def check_spares(block, radius):
    units = block.getTech().getDbUnitsPerMicron()
    clusters = {}
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        found = re.match(r"spare_(\d+)_", inst.getName())
        if found:
            clusters.setdefault(int(found.group(1)), []).append(inst)
        else:
            cells += 1
    spares = sum(len(members) for members in clusters.values())
    share = spares / max(cells, 1)
    core = block.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for members in clusters.values() for inst in members)
    print(f"info  spare area {area / units ** 2:.0f} um2, {100 * area / (core.dx() * core.dy()):.2f}% of the core")
    check(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
          f"{len(clusters)} spare clusters, {spares} cells, {100 * share:.2f}% of {cells} cells")

    # Check each cluster's cells and ties
    complete = []
    for index, members in sorted(clusters.items()):
        types = sorted(inst.getMaster().getName().replace("sky130_fd_sc_hd__", "") for inst in members)
        if types != sorted(SPARE_TYPES):
            check(False, f"spare cluster {index} is complete ({types})")
            continue
        tie = next(inst for inst in members if inst.getMaster().getName().endswith("conb_1"))
        tie_nets = {iterm.getNet().getName() for iterm in tie.getITerms() if iterm.isOutputSignal() and iterm.getNet()}
        loose = []
        for inst in members:
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                if inst is not tie and iterm.isOutputSignal() and net is not None:
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives {net.getName()}")
                if iterm.isInputSignal() and (net is None or net.getName() not in tie_nets):
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()} not on the cluster's tie")
            if not inst.getMaster().getName().endswith("dfrtp_1") and not inst.isDoNotTouch():
                loose.append(f"{inst.getName()} not dont_touch")
        box = [min(inst.getBBox().xMin() for inst in members), min(inst.getBBox().yMin() for inst in members),
               max(inst.getBBox().xMax() for inst in members), max(inst.getBBox().yMax() for inst in members)]
        span = max(box[2] - box[0], box[3] - box[1]) / units
        if span > SPARE_TIE_SPAN:
            loose.append(f"spans {span:.1f} um")
        if loose:
            check(False, f"spare cluster {index} tied by its own tie cell with open outputs ({loose[:3]})")
            continue
        complete.append(members)
    check(len(complete) == len(clusters) and complete, f"{len(complete)} of {len(clusters)} spare clusters complete, tied and compact")

    # Check the reach from every register
    points = [[((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2, (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2)
               for inst in members] for members in complete]
    worst = 0.0
    worst_name = ""
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") or not re.search(r"__(s?df|s?edf|dfr|dfx)", inst.getMaster().getName()):
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        reach = min((max(((x - px) ** 2 + (y - py) ** 2) ** 0.5 for px, py in cluster) for cluster in points), default=float("inf"))
        if reach > worst:
            worst = reach
            worst_name = inst.getName()
    check(worst / units <= radius, f"every register within {radius:.0f} um of a complete cluster (farthest {worst / units:.1f} um, {worst_name})")

    # Check the spares' surroundings
    clearance = int(MACRO_CLEARANCE * units)
    keep_out = int(KEEP_OUT * units)
    forbidden = []
    blocks = sorted([inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "colgroup"], key=lambda box: box.xMin())
    for left, right in zip(blocks, blocks[1:]):
        forbidden.append(("channel", left.xMax(), min(left.yMin(), right.yMin()), right.xMin(), block.getDieArea().yMax()))
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().getName() == SERIALIZER:
            forbidden.append(("keep-out", box.xMin() - keep_out, box.yMin() - keep_out, box.xMax() + keep_out, box.yMax() + keep_out))
        elif inst.getMaster().getName() == SRAM:
            forbidden.append(("halo", box.xMin() - clearance, box.yMin() - clearance, box.xMax() + clearance, box.yMax() + clearance))
    crowded = []
    for members in clusters.values():
        for inst in members:
            box = inst.getBBox()
            for kind, x0, y0, x1, y1 in forbidden:
                if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1:
                    crowded.append(f"{inst.getName()} in a {kind}")
    check(not crowded, f"no spare in a channel, the keep-out or within {MACRO_CLEARANCE:.0f} um of an SRAM ({crowded[:3]})")


# Check the level named on the command line
# The partition's chain count follows the queue depth: 2 up to depth 2, else 3.
if len(sys.argv) != 6 or sys.argv[1] not in ("colgroup", "quokka_eoc") or not sys.argv[5].isdigit():
    print("usage: openroad -python checks/floorplan_check.py colgroup|quokka_eoc DATABASE PLAN_JSON CONFIG_MK QUEUE_DEPTH")
    sys.exit(2)
level, odb_path, plan_path, config, depth = sys.argv[1:]
if level == "colgroup":
    check_partition(odb_path, plan_path, config, 2 if int(depth) <= 2 else 3)
else:
    check_top(odb_path, plan_path, config)
if failures:
    print(f"FLOORPLAN CHECK FAIL: {len(failures)} failed")
    sys.exit(1)
print("FLOORPLAN CHECK PASS")
