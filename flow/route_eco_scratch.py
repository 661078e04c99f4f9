# ------------------------------------------------------------------------------
# route_eco_scratch.py    route the changed nets of a route ECO, holding the rest
# ------------------------------------------------------------------------------

# Run by flow/route_eco.tcl as
#   openroad -python -exit flow/route_eco_scratch.py
# with its inputs in the environment (TLS_SCRATCH_*), beside the flow's own
# (TECH_LEF, SC_LEF, ADDITIONAL_LEFS, routing layers, NUM_CORES).
#
# A scratch session reads the patched design from DEF. Every signal net that
# is not on the list keeps its wires as special wiring: the routers see them
# as fixed shapes and neither remove nor reconnect them. The nets on the list
# (the nets whose pins changed and the nets whose wires crossed a changed cell)
# have no wires in the DEF, and are routed globally and in detail. The session
# fails unless the detailed route ends with no violation and every listed net
# is routed; it then writes its database, from which the ECO stage copies the
# listed nets' wires.

import os
import sys

import odb
from openroad import Design, Tech


def env(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"route_eco_scratch: {name} is not set")
    return value


def fail(text):
    print(f"[ERROR FLW-0990] route_eco_scratch: {text}", flush=True)
    sys.exit(1)


def_file = env("TLS_SCRATCH_DEF")
net_list = env("TLS_SCRATCH_NETS")
out_odb = env("TLS_SCRATCH_ODB")
cell_list = env("TLS_SCRATCH_CELLS")
routed_list = env("TLS_SCRATCH_ROUTED")
near_layers = set(env("TLS_SCRATCH_LAYERS").split())
halo_um = float(env("TLS_SCRATCH_HALO"))
drc_report = env("TLS_SCRATCH_DRC")
threads = int(env("NUM_CORES"))

tech = Tech()
lefs = [env("TECH_LEF")] + env("SC_LEF").split() + os.environ.get("ADDITIONAL_LEFS", "").split()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(def_file)
block = design.getBlock()

with open(net_list) as handle:
    routed = set(handle.read().split())
for name in routed:
    net = block.findNet(name)
    if net is None:
        fail(f"listed net {name} is not in the DEF")
    if net.getWire() is not None:
        fail(f"listed net {name} still has wires in the DEF")

# Nets whose wires on the near layers (metal layers; a via counts on its
# bottom and top layers) cross a changed cell's outline, grown by
# the halo, are taken up and routed with the changed nets.
halo = int(round(halo_um * block.getDbUnitsPerMicron()))
with open(cell_list) as handle:
    cells = handle.read().split()
areas = []
for name in cells:
    inst = block.findInst(name)
    if inst is None:
        fail(f"changed cell {name} is not in the DEF")
    box = inst.getBBox()
    areas.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))


def wire_shapes(wire):
    """Every segment, via and rectangle of a wire, as ("via", via, (x, y), rect)
    or ("rect", layer, rect, rect), read out while the iterator's shape lives."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            box = shape.getBox()
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via is None:
                    fail(f"net {wire.getNet().getName()}: a via without a definition")
                shapes.append(("via", via, tuple(shape.getViaXY()), rect))
            else:
                layer = shape.getTechLayer()
                if layer is None:
                    fail(f"net {wire.getNet().getName()}: a shape without a layer")
                shapes.append(("rect", layer, rect, rect))
    for layer, rect in wire_rects(wire):
        shapes.append(("rect", layer, rect, rect))
    return shapes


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


def crosses(layer_name, rect):
    if layer_name not in near_layers:
        return False
    x1, y1, x2, y2 = rect
    return any(x1 < a2 and a1 < x2 and y1 < b2 and b1 < y2 for a1, b1, a2, b2 in areas)


neighbours = 0
for net in block.getNets():
    # Clock nets are held: routed again, a leaf would change the tree's skew.
    if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.isSpecial() or net.getName() in routed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    hit = False
    for kind, obj, _, rect in wire_shapes(wire):
        if kind == "via":
            hit = any(crosses(layer.getName(), rect) for layer in (obj.getBottomLayer(), obj.getTopLayer()))
        else:
            hit = crosses(obj.getName(), rect)
        if hit:
            break
    if hit:
        odb.dbWire.destroy(wire)
        routed.add(net.getName())
        neighbours += 1
print(f"[INFO FLW-0994] route_eco_scratch: {neighbours} nets with wires across the "
      f"{len(cells)} changed cells taken up", flush=True)

# Every other signal net with wires becomes special, its wires special wiring
# shape by shape. A net with two or more pins and no wires that is not on the
# list would be left open, so it stops the session.
held = 0
shapes = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    name = net.getName()
    if name in routed:
        continue
    wire = net.getWire()
    if wire is None:
        if net.getITermCount() + net.getBTermCount() >= 2:
            fail(f"net {name} has no wires and is not on the list")
        continue
    boxes = wire_shapes(wire)
    odb.dbWire.destroy(wire)
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    swire = odb.dbSWire.create(net, "ROUTED")
    for kind, obj, where, _ in boxes:
        if kind == "via":
            odb.dbSBox.create(swire, obj, where[0], where[1], "NONE")
        else:
            odb.dbSBox.create(swire, obj, *where, "NONE")
    held += 1
    shapes += len(boxes)
print(f"[INFO FLW-0991] route_eco_scratch: {held} nets held as special wiring ({shapes} shapes), "
      f"{len(routed)} nets to route", flush=True)

design.evalTclString(f"set_thread_count {threads}")
# The flow's own layer settings and adjustments, as in its global route
design.evalTclString(f"source {env('FASTROUTE_TCL')}")
design.evalTclString("global_route -congestion_iterations 30 -verbose")
design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter 64 -verbose 1")
violations = int(design.evalTclString("drt::detailed_route_num_drvs") or -1)
print(f"[INFO FLW-0992] route_eco_scratch: detailed route ended with {violations} violations", flush=True)
if violations != 0:
    fail(f"the detailed route ended with {violations} violations")
for name in routed:
    net = block.findNet(name)
    if net.getITermCount() + net.getBTermCount() >= 2 and net.getWire() is None:
        fail(f"net {name} was not routed")
design.writeDb(out_odb)
with open(routed_list, "w") as handle:
    handle.write("\n".join(sorted(routed)) + "\n")
print(f"[INFO FLW-0993] route_eco_scratch: wrote {out_odb}", flush=True)
