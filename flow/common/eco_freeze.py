"""Freeze the nets that an ECO left untouched, for its detailed routing

Runs in OpenROAD's Python (openroad -python) between flow/common/eco_route.tcl
and flow/common/eco_detail_route.tcl. In run top-15's first route ECO,
detailed routing with every wire in place took 53 minutes, went over every
region in its first iteration (938 violations after it) and wrote every net
of the design again. Frozen, the untouched nets stay exactly as routed, and
the router routes only the touched ones (about 15 minutes, no violation left
in the fifth trial).

Each signal or clock net that still has a wire (the ECO destroyed the wires of
every net it touched) becomes a special net for the router: its wire's
shapes, min-area patches included, are copied to a special wire as fixed
shapes cut at their ends (no extension is added), its guides go, its wire is
destroyed, and it carries the property eco_frozen. Detailed routing then sees
only the touched nets as nets to route, as in a first routing, and the frozen
shapes as fixed metal. flow/common/eco_restore.py undoes the freeze and gives
each frozen net its source wire back.

Nets named in ECO_UNFREEZE_NETS stay plain nets with their wires, for the
router to move; flow/common/eco_restore.py gives them their source wires back
if the router left their geometry as it was.

Environment: ECO_ODB_IN, ECO_ODB_OUT, ECO_UNFREEZE_NETS (optional).
"""

import os
import sys

import odb


# Opcodes of the wire encoding (odb's dbWireOpcodes.h): the Python binding's
# dbWireDecoder.getRect takes output arguments that Python cannot pass, so
# each patch's offsets are read from the wire's own data, in the order in
# which the decoder meets the patches
WOP_OPCODE_MASK = 0x1F
WOP_RECT = 14


def raw_rects(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & WOP_OPCODE_MASK == WOP_RECT:
            rects.append(tuple(wire.getData(index + k) for k in range(4)))
    return rects


def patch_rects(wire):
    """The min-area patches of a wire as (layer, x1, y1, x2, y2)"""
    rects = []
    offsets = raw_rects(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif op == odb.dbWireDecoder.POINT:
            point = tuple(decoder.getPoint())[:2]
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = tuple(decoder.getPoint_ext())[:2]
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom = via.getBottomLayer()
            top = via.getTopLayer()
            layer = top if layer == bottom else bottom
        elif op == odb.dbWireDecoder.RECT:
            dx1, dy1, dx2, dy2 = offsets[len(rects)]
            x, y = point
            rects.append((layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
    if len(rects) != len(offsets):
        sys.exit(f"eco_freeze: {len(offsets)} patches in the data of {wire.getNet().getName()}, {len(rects)} decoded")
    return rects


def main():
    db = odb.dbDatabase.create()
    db = odb.read_db(db, os.environ["ECO_ODB_IN"])
    if db is None:
        sys.exit("eco_freeze: cannot read the edited database")
    block = db.getChip().getBlock()
    shape_type = "STRIPE"
    # Nets left for the router to move, next to the touched ones in the
    # spine's congested west end
    unfrozen = set(os.environ.get("ECO_UNFREEZE_NETS", "").split())
    frozen = 0
    boxes = 0
    patches = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK") or net.getName() in unfrozen:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        swire = odb.dbSWire.create(net, "ROUTED")
        itr = odb.dbWirePathItr()
        itr.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while itr.getNextPath(path):
            while itr.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia() or shape.getVia()
                    odb.dbSBox.create(swire, via, x, y, shape_type)
                else:
                    odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), shape_type)
                boxes += 1
        for layer, x1, y1, x2, y2 in patch_rects(wire):
            odb.dbSBox.create(swire, layer, x1, y1, x2, y2, shape_type)
            patches += 1
        net.clearGuides()
        odb.dbWire.destroy(wire)
        net.setSpecial()
        odb.dbBoolProperty.create(net, "eco_frozen", True)
        frozen += 1
    print(f"eco_freeze: {frozen} nets frozen as fixed shapes ({boxes} shapes, {patches} patches)")
    if frozen == 0:
        sys.exit("eco_freeze: no net to freeze")
    odb.write_db(db, os.environ["ECO_ODB_OUT"])


main()
