"""Thaw the nets that an ECO froze and give them their source wires back

Runs in OpenROAD's Python (openroad -python) after the ECO's detailed routing
(flow/common/eco_detail_route.tcl). Each net with the property eco_frozen
(flow/common/eco_freeze.py) loses its special wire, its special flag and the
property, and gets the source database's wire, min-area patches included.
The ECO's database grew from a copy of the source, so the source's layers,
vias and pins have the same ids in both, and the wire is copied as it is.
A frozen net's geometry is checked against the source's first (per layer and
track: the runs of its path segments, and its vias); a frozen net without a
wire in the source, or with another geometry, stops the step.

Nets named in ECO_UNFREEZE_NETS (flow/common/eco_freeze.py) get their source
wire back only where the router kept their geometry.

Environment: ECO_SOURCE_ODB (the source, routed), ECO_ODB_IN (the ECO's
routed database), ECO_ODB_OUT, ECO_UNFREEZE_NETS (optional).
"""

import os
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None:
        sys.exit(f"eco_restore: cannot read {path}")
    return db


def geometry(wire):
    """Path segments and vias of a wire, without its patches, as a set"""
    shapes = set()
    patches = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif op == odb.dbWireDecoder.POINT:
            point = tuple(decoder.getPoint())
            if last is not None and point != last:
                a, b = sorted([last, point])
                shapes.add(("seg", layer, a, b))
            last = point
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = tuple(decoder.getPoint_ext()[:2])
            if last is not None and point != last:
                a, b = sorted([last, point])
                shapes.add(("seg", layer, a, b))
            last = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            shapes.add(("via", via.getName(), last))
            # The path goes on in the via's other layer
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            layer = top if layer == bottom else bottom
        elif op == odb.dbWireDecoder.RECT:
            patches += 1
    return shapes, patches


def canonical(shapes):
    """Segments merged into maximal runs per layer and track, so that two
    encodings of one route, cut at different points, compare equal"""
    runs = {}
    out = set()
    for shape in shapes:
        if shape[0] != "seg":
            out.add(shape)
            continue
        _, layer, a, b = shape
        if a[1] == b[1]:
            key = (layer, "h", a[1])
            interval = (min(a[0], b[0]), max(a[0], b[0]))
        elif a[0] == b[0]:
            key = (layer, "v", a[0])
            interval = (min(a[1], b[1]), max(a[1], b[1]))
        else:
            out.add(shape)
            continue
        runs.setdefault(key, []).append(interval)
    for key, intervals in runs.items():
        intervals.sort()
        lo, hi = intervals[0]
        for start, stop in intervals[1:]:
            if start <= hi:
                hi = max(hi, stop)
            else:
                out.add(("run",) + key + (lo, hi))
                lo, hi = start, stop
        out.add(("run",) + key + (lo, hi))
    return out


def main():
    source = load(os.environ["ECO_SOURCE_ODB"]).getChip().getBlock()
    eco_db = load(os.environ["ECO_ODB_IN"])
    eco = eco_db.getChip().getBlock()
    restored = 0
    patches_back = 0
    for net in eco.getNets():
        prop = odb.dbBoolProperty.find(net, "eco_frozen")
        if prop is None:
            continue
        src_net = source.findNet(net.getName())
        if src_net is None or src_net.getWire() is None:
            sys.exit(f"eco_restore: frozen net {net.getName()} has no wire in the source")
        for swire in list(net.getSWires()):
            odb.dbSWire.destroy(swire)
        net.clearSpecial()
        odb.dbProperty.destroy(prop)
        if net.getWire() is not None:
            sys.exit(f"eco_restore: frozen net {net.getName()} was routed")
        copy = odb.dbWire.create(net)
        copy.append(src_net.getWire())
        src_shapes, src_patches = geometry(src_net.getWire())
        eco_shapes, eco_patches = geometry(copy)
        if canonical(src_shapes) != canonical(eco_shapes) or src_patches != eco_patches:
            sys.exit(f"eco_restore: the wire copied to {net.getName()} differs from the source")
        restored += 1
        patches_back += src_patches
    # The nets left unfrozen: their source wire back where the router kept
    # their geometry
    kept = []
    for name in os.environ.get("ECO_UNFREEZE_NETS", "").split():
        net = eco.findNet(name)
        src_net = source.findNet(name)
        if net is None or src_net is None or net.getWire() is None or src_net.getWire() is None:
            sys.exit(f"eco_restore: unfrozen net {name} is missing or unrouted")
        if canonical(geometry(net.getWire())[0]) != canonical(geometry(src_net.getWire())[0]):
            kept.append(name)
            continue
        odb.dbWire.destroy(net.getWire())
        copy = odb.dbWire.create(net)
        copy.append(src_net.getWire())
        restored += 1
    print(f"eco_restore: {restored} nets given their source wires back ({patches_back} patches on the frozen ones); "
          f"rerouted and kept: {' '.join(kept) if kept else 'none'}")
    if restored == 0:
        sys.exit("eco_restore: no frozen net found")
    odb.write_db(eco_db, os.environ["ECO_ODB_OUT"])


main()
