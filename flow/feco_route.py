# Functional ECO: route the touched nets around held wires
#
# The detailed router reroutes every net of a loaded block in its first
# pass, whatever wires the nets already have: on the final top that pass
# alone would have taken about 40 minutes for 69 touched nets. Here a
# scratch copy of the placed block holds every untouched net as routing
# obstructions, which the router neither routes nor moves, so it routes only
# the touched nets. Nets with wires on M1 to M3 within two microns of a new cell
# are routed again with them, since the new cells' pins sit in sites that
# held wires may cross: with every other net held, the first trial on the
# final top left five shorts on M2 between new pins and held wires. The
# routed wires are then copied, segment by segment, into the placed block,
# where every other wire stayed as it was.

import json
import os
import sys
import time

import odb
import openroad

START = time.time()


def progress(message):
    print(f"feco route: {message} ({time.time() - START:.0f} s)", flush=True)


def fail(message):
    print(f"FAIL: feco route: {message}", flush=True)
    sys.exit(1)


build_dir = os.environ["BUILD_DIR"]
placed = f"{build_dir}/6_1_feco_placed.odb"
with open(f"{build_dir}/6_1_feco_touched.txt") as handle:
    touched = {line.strip() for line in handle if line.strip()}

# Load the scratch copy
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(placed)
design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
block = design.getBlock()
progress(f"{placed} loaded, {len(touched)} touched nets")


# Hold every other routed net as routing obstructions
# Each segment and via of its wire becomes an obstruction, and the net
# leaves its cells' pins, which the router then treats as blockages too, so
# it routes only the touched nets. Holding the nets as special wiring
# instead stopped the router with a memory fault as it wrote its result
# back. A segment or via is read from the wire's own shapes, and a patch
# from the wire's data, which the decoder's rectangle call does not return
# to Python.
Decoder = odb.dbWireDecoder


def obstruct(layer, x0, y0, x1, y1):
    odb.dbObstruction_create(block, layer, x0, y0, x1, y1)


def hold(net):
    wire = net.getWire()
    decoder = Decoder()
    decoder.begin(wire)
    layer = None
    point = None
    started = False
    virtual = False
    count = 0
    while True:
        kind = decoder.next()
        if kind == Decoder.END_DECODE:
            break
        index = decoder.getJunctionId()
        if kind in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = decoder.getLayer()
            started = False
            virtual = kind == Decoder.VWIRE
        elif kind in (Decoder.POINT, Decoder.POINT_EXT):
            point = decoder.getPoint() if kind == Decoder.POINT else decoder.getPoint_ext()[:2]
            if started and not virtual:
                shape = odb.dbShape()
                wire.getShape(index, shape)
                obstruct(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                count += 1
            started = True
        elif kind in (Decoder.VIA, Decoder.TECH_VIA):
            shape = odb.dbShape()
            wire.getShape(index, shape)
            x, y = shape.getViaXY()
            via = decoder.getTechVia() if kind == Decoder.TECH_VIA else decoder.getVia()
            for box in via.getBoxes():
                obstruct(box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                count += 1
            started = True
        elif kind == Decoder.RECT:
            x0, y0, x1, y1 = (wire.getData(index + offset) for offset in range(4))
            obstruct(layer, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1)
            count += 1
        elif kind in (Decoder.ITERM, Decoder.BTERM, Decoder.RULE):
            continue
        else:
            fail(f"net {net.getName()}: wire step {kind} is not held")
    odb.dbWire_destroy(wire)
    net.clearGuides()
    for iterm in list(net.getITerms()):
        iterm.disconnect()
    if len(net.getBTerms()) > 1:
        fail(f"net {net.getName()} joins {len(net.getBTerms())} ports, which the router would route")
    return count


# Windows around the new cells, in which wires on the lower layers are
# routed again
margin = 2 * block.getDbUnitsPerMicron()
lower_layers = {"M1", "M2", "M3"}
windows = []
for inst in block.getInsts():
    if inst.getName().startswith("feco_"):
        box = inst.getBBox()
        windows.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
progress(f"{len(windows)} new cells")


def near_new_cell(net):
    decoder = Decoder()
    wire = net.getWire()
    decoder.begin(wire)
    started = False
    while True:
        kind = decoder.next()
        if kind == Decoder.END_DECODE:
            return False
        if kind in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            started = False
            continue
        if kind in (Decoder.POINT, Decoder.POINT_EXT) and not started:
            started = True
            continue
        if kind not in (Decoder.POINT, Decoder.POINT_EXT, Decoder.VIA, Decoder.TECH_VIA):
            continue
        shape = odb.dbShape()
        wire.getShape(decoder.getJunctionId(), shape)
        if shape.isVia():
            via = decoder.getTechVia() if kind == Decoder.TECH_VIA else decoder.getVia()
            layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
        else:
            layers = {shape.getTechLayer().getName()}
        if layers & lower_layers:
            for x0, y0, x1, y1 in windows:
                if shape.xMin() < x1 and x0 < shape.xMax() and shape.yMin() < y1 and y0 < shape.yMax():
                    return True


held = 0
boxes = 0
released = []
for net in block.getNets():
    if net.getName() in touched or net.isSpecial() or net.getWire() is None:
        continue
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    if near_new_cell(net):
        odb.dbWire_destroy(net.getWire())
        released.append(net.getName())
        continue
    boxes += hold(net)
    held += 1
progress(f"{held} nets held as {boxes} obstructions, {len(released)} nets beside the new cells routed again")
with open(f"{build_dir}/6_1_feco_released.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(released)))
touched |= set(released)
for name in touched:
    net = block.findNet(name)
    if net is None:
        fail(f"touched net {name} is not in the block")
    if net.getWire() is not None:
        fail(f"touched net {name} still has a wire")

# Route the touched nets
report = f"{build_dir}/6_1_feco_drc.rpt"
design.evalTclString(f"detailed_route -output_drc {report} -verbose 1 -droute_end_iter 10")
progress("detailed route done")


# Record each touched net's wire as a list of decoder steps
def record(net):
    steps = []
    decoder = Decoder()
    decoder.begin(net.getWire())
    while True:
        kind = decoder.next()
        if kind == Decoder.END_DECODE:
            break
        if kind in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT,
                    Decoder.VWIRE):
            steps.append({"kind": int(kind), "layer": decoder.getLayer().getName(),
                          "type": decoder.getWireType(),
                          "junction": decoder.getJunctionValue() if kind != Decoder.PATH else None})
        elif kind == Decoder.POINT:
            steps.append({"kind": int(kind), "point": list(decoder.getPoint())})
        elif kind == Decoder.POINT_EXT:
            steps.append({"kind": int(kind), "point": list(decoder.getPoint_ext())})
        elif kind == Decoder.TECH_VIA:
            steps.append({"kind": int(kind), "via": decoder.getTechVia().getName()})
        elif kind == Decoder.VIA:
            steps.append({"kind": int(kind), "via": decoder.getVia().getName()})
        elif kind == Decoder.RECT:
            index = decoder.getJunctionId()
            steps.append({"kind": int(kind), "rect": [net.getWire().getData(index + offset) for offset in range(4)]})
        elif kind == Decoder.ITERM:
            iterm = decoder.getITerm()
            steps.append({"kind": int(kind), "inst": iterm.getInst().getName(), "pin": iterm.getMTerm().getName()})
        elif kind == Decoder.BTERM:
            steps.append({"kind": int(kind), "pin": decoder.getBTerm().getName()})
        elif kind == Decoder.RULE:
            if not steps or "layer" not in steps[-1]:
                fail(f"net {net.getName()}: a rule step follows no path")
            steps[-1]["rule"] = decoder.getRule().getNonDefaultRule().getName()
        else:
            fail(f"net {net.getName()}: wire step {kind} is not copied")
    return steps


wires = {}
for name in sorted(touched):
    net = block.findNet(name)
    if net.getWire() is None:
        fail(f"touched net {name} was not routed")
    wires[name] = record(net)
with open(f"{build_dir}/6_1_feco_wires.json", "w") as handle:
    json.dump(wires, handle)

# Record the boxes of the vias that the block holds, for those that the
# router generated here
vias = {}
for via in block.getVias():
    vias[via.getName()] = [[box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()]
                           for box in via.getBoxes()]
with open(f"{build_dir}/6_1_feco_vias.json", "w") as handle:
    json.dump(vias, handle)
progress(f"wires of {len(wires)} nets and {len(vias)} block vias recorded")
