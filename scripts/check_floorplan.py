#!/usr/bin/env python3
# Partition floorplan and scan check
#
# Run with: openroad -python -exit scripts/check_floorplan.py --odb PLACED.odb
#   --config flow/mdx_part/config.mk [--floorplan-odb 2_1_floorplan.odb]
# or from the flow's Python with odb on the path. It exits with 1 and one line
# for each violation.

import argparse
import fnmatch
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    print("check_floorplan: FAIL: no odb module; run it with openroad -python")
    sys.exit(1)

LAYERS = ["M1", "M2", "M3", "M4", "M5"]
PIN_GROUPS = [["in_*"], ["seq_*"], ["ph_*"], ["cfg_*"],
              ["clk", "rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"],
              ["out_*"], ["st_*"]]
UTILISATION = (53.0, 4.0)
ASPECT = (1.8, 2.2)
SLVT_SHARE = 28.0
TAP_DISTANCE = 30.0
MACROS = {"fakeram_256x64": 4, "fakeregfile_64x64": 1, "fakeregfile_32x46": 1}

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL: {message}")


def note(message):
    print(f"check_floorplan: {message}")


def read_settings(path, settings=None):
    """Read the assignments of a make configuration and its includes."""
    settings = {} if settings is None else settings
    folder = os.path.dirname(os.path.abspath(path))
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        include = re.match(r"^-?include\s+(.+)$", line)
        if include:
            target = include.group(1).replace("$(dir $(lastword $(MAKEFILE_LIST)))", folder + "/")
            if "$" in target:
                fail(f"settings: include {target} can't be resolved")
                continue
            target = os.path.normpath(target)
            if not os.path.isfile(target):
                fail(f"settings: included file {target} is missing")
                continue
            read_settings(target, settings)
            continue
        assignment = re.match(r"^(?:export\s+|override\s+)*([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not assignment:
            continue
        name, operator, value = assignment.groups()
        if operator == "?=" and name in settings:
            continue
        if operator == "+=" and name in settings:
            value = settings[name] + " " + value
        settings[name] = value.strip()
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_settings(settings):
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        value = settings.get(name)
        if value is None:
            fail(f"settings: {name} is not set")
        elif value not in LAYERS:
            fail(f"settings: {name} = {value}, outside M1 to M5")
    if settings.get("MAX_ROUTING_LAYER") not in (None, "M5"):
        fail(f"settings: MAX_ROUTING_LAYER = {settings['MAX_ROUTING_LAYER']}, the partition routes up to M5")
    if settings.get("IO_PLACER_V") not in (None, "M5"):
        fail(f"settings: IO_PLACER_V = {settings['IO_PLACER_V']}, north-edge pins are on M5")
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if name not in settings:
            fail(f"settings: {name} is not set")
    chains = settings.get("SCAN_CHAINS", "")
    if len(re.findall(r"\d+", chains)) != 4:
        fail(f"settings: SCAN_CHAINS = '{chains}', not four chains")


def cell_area(block, insts):
    return sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight()) for i in insts)


def check_utilisation(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    insts = [i for i in block.getInsts() if not i.getMaster().getName().startswith("TAPCELL")]
    utilisation = 100.0 * cell_area(block, insts) / core_area
    low, high = UTILISATION[0] - UTILISATION[1], UTILISATION[0] + UTILISATION[1]
    note(f"utilisation at floorplan {utilisation:.1f}% of {core_area:.0f} um2 (band {low:.0f} to {high:.0f}%)")
    if not low <= utilisation <= high:
        fail(f"floorplan: utilisation {utilisation:.1f}% is outside {low:.0f} to {high:.0f}%")
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    note(f"outline {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, aspect {aspect:.2f}")
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        fail(f"floorplan: aspect {aspect:.2f} is outside {ASPECT[0]} to {ASPECT[1]}")


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes


def bus_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def check_pins(block, settings):
    die = block.getDieArea()
    signals = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
    centres = {}
    for bterm in signals:
        name = bterm.getName()
        boxes = pin_box(bterm)
        placed = [p for p in bterm.getBPins() if p.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")]
        if not boxes or not placed:
            fail(f"pins: {name} is not placed")
            continue
        for box in boxes:
            layer = box.getTechLayer().getName()
            if layer != settings.get("IO_PLACER_V", "M5"):
                fail(f"pins: {name} is on {layer}")
            if box.yMax() != die.yMax():
                side = "south" if box.yMin() == die.yMin() else "west" if box.xMin() == die.xMin() else \
                    "east" if box.xMax() == die.xMax() else "inside"
                fail(f"pins: {name} is on the {side} edge, not the north edge")
        centres[name] = (boxes[0].xMin() + boxes[0].xMax()) / 2

    # Groups west to east, each bus in bit order
    grouped = set()
    spans = []
    for group in PIN_GROUPS:
        names = [n for n in centres if n not in grouped and any(fnmatch.fnmatch(bus_key(n)[0], p) for p in group)]
        grouped.update(names)
        if not names:
            fail(f"pins: no port matches group {' '.join(group)}")
            continue
        xs = [centres[n] for n in names]
        spans.append((" ".join(group), min(xs), max(xs)))
        buses = {}
        for name in names:
            base, bit = bus_key(name)
            buses.setdefault(base, []).append((bit, centres[name]))
        for base, bits in buses.items():
            ordered = [x for _, x in sorted(bits)]
            if ordered != sorted(ordered):
                fail(f"pins: bus {base} is not in bit order from west to east")
    for (name_a, _, east_a), (name_b, west_b, _) in zip(spans, spans[1:]):
        if east_a >= west_b:
            fail(f"pins: group {name_a} overlaps group {name_b}")
    for name in set(centres) - grouped:
        fail(f"pins: {name} is in no group")
    supply = [b for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")]
    for bterm in supply:
        layers = {box.getTechLayer().getName() for box in pin_box(bterm)}
        if layers != {"M5"}:
            fail(f"pins: supply {bterm.getName()} has pins on {sorted(layers) or 'no layer'}, not M5 only")
    note(f"{len(centres)} signal pins, {len(supply)} supply ports checked")


def check_macros(block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    if counts != MACROS:
        fail(f"macros: found {counts}, expected {MACROS}")
    for inst in macros:
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macros: {inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        if abs(box.yMin() - core.yMin()) > 0.27 * dbu:
            fail(f"macros: {inst.getName()} is not on the south edge of the core")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            fail(f"macros: {inst.getName()} leaves the core")

    # RAM pairs facing their shared channel
    rams = sorted((i for i in macros if i.getMaster().getName() == "fakeram_256x64"), key=lambda i: i.getBBox().xMin())
    channel = float(settings.get("RAM_CHANNEL", "nan"))
    for west, east in zip(rams[0::2], rams[1::2]):
        if west.getOrient() != "MY" or east.getOrient() != "R0":
            fail(f"macros: pair {west.getName()} {west.getOrient()} / {east.getName()} {east.getOrient()}, expected MY / R0")
        gap = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        if not abs(gap - channel) <= 0.1:
            fail(f"macros: channel between {west.getName()} and {east.getName()} is {gap:.2f} um, not {channel} um")
        else:
            note(f"RAM pair {west.getName()} MY, {east.getName()} R0, channel {gap:.2f} um")
    delays = [i for i in macros if i.getMaster().getName().startswith("fakeregfile")]
    if len(rams) == 4:
        inner = (rams[1].getBBox().xMax(), rams[2].getBBox().xMin())
        for inst in delays:
            if inst.getOrient() != "R0":
                fail(f"macros: {inst.getName()} is {inst.getOrient()}, expected R0 with pins west")
            if not (inner[0] < inst.getBBox().xMin() and inst.getBBox().xMax() < inner[1]):
                fail(f"macros: {inst.getName()} is not between the RAM pairs")

    # Halo: no row and no cell within it
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "nan")) * dbu
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "nan")) * dbu
    if math.isnan(halo_x) or math.isnan(halo_y):
        fail("macros: no halo in the settings")
        return
    keepouts = [(m.getName(), m.getBBox().xMin() - halo_x, m.getBBox().yMin() - halo_y,
                 m.getBBox().xMax() + halo_x, m.getBBox().yMax() + halo_y) for m in macros]
    for row in block.getRows():
        box = row.getBBox()
        for name, x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 - 1 and box.xMax() > x0 + 1 and box.yMin() < y1 - 1 and box.yMax() > y0 + 1:
                fail(f"macros: row {row.getName()} enters the halo of {name}")
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 - 1 and box.xMax() > x0 + 1 and box.yMin() < y1 - 1 and box.yMax() > y0 + 1:
                intruders += 1
                if intruders <= 5:
                    fail(f"macros: {inst.getName()} lies in the halo of {name}")
    soft = [b for b in block.getBlockages() if b.isSoft()]
    if len(soft) < len(rams) // 2:
        fail(f"macros: {len(soft)} soft blockages, expected one over each RAM pin channel")
    note(f"{len(macros)} macros, halo {halo_x / dbu:g} x {halo_y / dbu:g} um, {len(soft)} soft channel blockages")


def follow(net, seen):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    reached = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                reached.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDF") and pin == "SI":
                reached.append(("flop", inst))
            elif re.match(r"^(BUF|HB|INV|CKINV)", master):
                output = [i for i in inst.getITerms() if i.isOutputSignal()]
                if output and output[0].getNet() is not None:
                    stack.append(output[0].getNet())
    return reached


def check_scan(block):
    flops = [i for i in block.getInsts() if re.match(r"^(DFF|SDF)", i.getMaster().getName())]
    plain = [i for i in flops if not i.getMaster().getName().startswith("SDF")]
    if plain:
        fail(f"scan: {len(plain)} flip-flops are not scan flip-flops, e.g. {plain[0].getName()}")
    visited = set()
    lengths = []
    for chain in range(4):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            fail(f"scan: no net on scan_in[{chain}]")
            continue
        net = port.getNet()
        length = 0
        last = None
        while True:
            reached = follow(net, set())
            scan_inputs = [r for r in reached if r[0] == "flop"]
            ports = [r[1] for r in reached if r[0] == "port" and r[1].startswith("scan_out")]
            if len(scan_inputs) > 1:
                fail(f"scan: chain {chain} forks after {length} flip-flops")
                break
            if not scan_inputs:
                if ports != [f"scan_out[{chain}]"]:
                    fail(f"scan: chain {chain} ends after {length} flip-flops at {ports or 'nothing'}")
                break
            inst = scan_inputs[0][1]
            if inst.getName() in visited:
                fail(f"scan: {inst.getName()} is reached twice")
                break
            visited.add(inst.getName())
            length += 1
            last = inst
            net = inst.findITerm("QN").getNet()
            if net is None:
                fail(f"scan: chain {chain} stops at {inst.getName()}, whose QN is open")
                break
        if last is not None and fnmatch.fnmatch(last.getName(), "*stage1*"):
            fail(f"scan: chain {chain} ends on a synchroniser's first stage {last.getName()}")
        lengths.append(length)
        note(f"scan chain {chain}: {length} flip-flops")
    missed = [i for i in flops if i.getName() not in visited]
    if missed:
        fail(f"scan: {len(missed)} flip-flops are on no chain, e.g. {missed[0].getName()}")
    if len(lengths) == 4 and max(lengths) - min(lengths) > 2:
        fail(f"scan: chain lengths {lengths} differ by more than 2")

    # Clock gates' test enable on scan_en
    scan_enable = block.findBTerm("scan_en")
    enable_loads = set()
    if scan_enable is not None and scan_enable.getNet() is not None:
        stack, seen = [scan_enable.getNet()], set()
        while stack:
            net = stack.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                if re.match(r"^(BUF|HB)", inst.getMaster().getName()):
                    stack.extend(i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet())
                else:
                    enable_loads.add((inst.getName(), iterm.getMTerm().getName()))
    gates = [i for i in block.getInsts() if i.getMaster().getName().startswith("ICG")]
    for gate in gates:
        if (gate.getName(), "SE") not in enable_loads:
            fail(f"scan: clock gate {gate.getName()} has SE off scan_en")
    for flop in flops:
        if flop.getMaster().getName().startswith("SDF") and (flop.getName(), "SE") not in enable_loads:
            fail(f"scan: {flop.getName()} has SE off scan_en")
            break
    note(f"{len(flops)} flip-flops, {len(gates)} clock gates on scan_en")


def check_layers_and_taps(block):
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer().getName() if not box.isVia() else None
                if layer is not None and layer not in LAYERS:
                    fail(f"layers: supply {net.getName()} has a shape on {layer}")
                    break
    taps = {}
    rows = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("TAPCELL") and inst.isPlaced():
            box = inst.getBBox()
            taps.setdefault(box.yMin(), []).append((box.xMin() + box.xMax()) / 2)
    if not taps:
        fail("taps: no tap cells")
        return
    dbu = block.getDbUnitsPerMicron()
    limit = TAP_DISTANCE * dbu
    tap_rows = sorted(taps)
    far = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getName().startswith("TAPCELL"):
            continue
        box = inst.getBBox()
        cx, cy = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        best = min(math.hypot(cx - tx, cy - ty) for ty in tap_rows if abs(ty - cy) < limit for tx in taps[ty])
        if best > limit:
            far += 1
            if far <= 3:
                fail(f"taps: {inst.getName()} is {best / dbu:.1f} um from the nearest tap")
    note(f"{sum(len(v) for v in taps.values())} taps, {far} cells beyond {TAP_DISTANCE:g} um")


def check_vt(block):
    cells = [i for i in block.getInsts() if not i.getMaster().isBlock() and "_ASAP7_75t_" in i.getMaster().getName()]
    slvt = [i for i in cells if i.getMaster().getName().endswith("_ASAP7_75t_SL")]
    share = 100.0 * len(slvt) / max(len(cells), 1)
    note(f"SLVT {len(slvt)} of {len(cells)} cells, {share:.1f}%")
    if share > SLVT_SHARE:
        fail(f"cells: SLVT share {share:.1f}% is above {SLVT_SHARE:g}%")


def load(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{path} holds no block")
    return block


def main():
    parser = argparse.ArgumentParser(description="Hold a placed partition to its floorplan and scan targets")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="the partition's flow configuration")
    parser.add_argument("--floorplan-odb", help="database for the utilisation; default 2_1_floorplan.odb beside --odb")
    args = parser.parse_args()

    if not os.path.isfile(args.config):
        fail(f"no configuration {args.config}")
    else:
        note(f"settings from {args.config}")
        settings = read_settings(args.config)
        check_settings(settings)
    floorplan = args.floorplan_odb or os.path.join(os.path.dirname(args.odb), "2_1_floorplan.odb")
    block = load(floorplan)
    if block is not None:
        note(f"floorplan from {floorplan}")
        check_utilisation(block)
    block = load(args.odb)
    if block is not None and os.path.isfile(args.config):
        note(f"placement from {args.odb}")
        check_pins(block, settings)
        check_macros(block, settings)
        check_scan(block)
        check_layers_and_taps(block)
        check_vt(block)

    if failures:
        print(f"check_floorplan: FAILED, {len(failures)} violations")
        sys.exit(1)
    print("check_floorplan: PASSED")


if __name__ == "__main__":
    main()
