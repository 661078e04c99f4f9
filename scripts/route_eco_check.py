# ------------------------------------------------------------------------------
# route_eco_check.py    the route ECO changed only the wires that it routed
# ------------------------------------------------------------------------------

# openroad -python -exit scripts/route_eco_check.py BEFORE.odb AFTER.odb SCRATCH.odb ROUTED.txt
#
# Compares, shape by shape (segments, vias and the router's rectangles), the wires of every
# signal net in three databases: the routed design before the route ECO, the
# design after it, and the scratch session that routed the listed nets. Each
# listed net must have in AFTER exactly the wires that it has in SCRATCH, and
# every other signal net that exists in BEFORE must have in AFTER exactly its
# wires of BEFORE. A net new in AFTER must be listed. Exits 1 on any
# difference, on a missing database or list, or on a net missing from a
# database.

import os
import sys

import odb


def fail(text):
    print(f"route_eco_check: FAIL: {text}", flush=True)
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: route_eco_check.py BEFORE.odb AFTER.odb SCRATCH.odb ROUTED.txt")


def load(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:  # a missing or unreadable file
        fail(f"cannot read {path}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return chip.getBlock()


def shapes(net):
    """The sorted list of a net's wire shapes, by layer or via name."""
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = "via " + via.getName()
            else:
                name = shape.getTechLayer().getName()
            found.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for layer, rect in wire_rects(wire):
        found.append(("rect " + layer.getName(), *rect))
    return sorted(found)


def wire_rects(wire):
    """The wire's rectangles (the router's patches) as (layer, rect). They are
    stored as offsets from their path's last point, and the path iterator
    leaves them out; the decoder gives the offsets only through references, so
    they are read from the wire's data at the rectangle's index."""
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            point = None
        elif op == odb.dbWireDecoder.POINT:
            point = tuple(decoder.getPoint())[:2]
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = tuple(decoder.getPoint_ext())[:2]
        elif op == odb.dbWireDecoder.RECT:
            if point is None:
                fail(f"net {wire.getNet().getName()}: a rectangle without a point")
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
            x, y = point
            found.append((decoder.getLayer(), (x + dx1, y + dy1, x + dx2, y + dy2)))
    return found


def signal(net):
    return net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()


before, after, scratch = (load(path) for path in sys.argv[1:4])
try:
    with open(sys.argv[4]) as handle:
        routed = set(handle.read().split())
except OSError as error:
    fail(f"cannot read the list of routed nets: {error}")
if not routed:
    fail("the list of routed nets is empty")

same_routed = 0
same_held = 0
for net in after.getNets():
    if not signal(net):
        continue
    name = net.getName()
    if name in routed:
        source = scratch.findNet(name)
        if source is None:
            fail(f"routed net {name} is not in the scratch database")
        if shapes(net) != shapes(source):
            fail(f"routed net {name}: wires differ from the scratch route")
        if not shapes(net) and net.getITermCount() + net.getBTermCount() >= 2:
            fail(f"routed net {name} has no wires")
        same_routed += 1
        continue
    old = before.findNet(name)
    if old is None:
        fail(f"net {name} is new but was not routed")
    if shapes(net) != shapes(old):
        fail(f"net {name} was not routed by the ECO but its wires changed")
    same_held += 1

missing = [name for name in routed if after.findNet(name) is None]
if missing:
    fail(f"{len(missing)} routed nets are not in the design, first {missing[0]}")
print(f"route_eco_check: PASS: {same_routed} routed nets equal to the scratch route, "
      f"{same_held} other signal nets with their wires unchanged", flush=True)
