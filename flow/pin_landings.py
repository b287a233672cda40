# Diagnostic: vias that land on a cell pin away from its access points
#
# Run with openroad -python, with DB set to a routed database:
#   DB=build/rwe_slice-final/6_route.odb openroad -python -exit -no_init flow/pin_landings.py
# It prints how many M1 landings the signal wires make on cell pins of their
# own nets, and how many of them lie on none of the access points that the
# database holds for that pin (in any of its access patterns), with the
# first twenty of those. It decides nothing and exits 0; runs/slice-e11.rst
# gives what it showed. The access points are read by their ids, since
# odb's Tcl and Python bindings return a pin's access patterns only as an
# unwrapped pointer.

import os
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DB"])
block = db.getChip().getBlock()

# Every access point in the database, by master and pin, in the pin's frame
access = {}
count = 0
while True:
    point = odb.dbAccessPoint.getAccessPoint(block, count + 1)
    if point is None or point.getMPin() is None:
        break
    mpin = point.getMPin()
    x, y = point.getPoint()
    access.setdefault((mpin.getMaster().getName(), mpin.getMTerm().getName()), set()).add((x, y))
    count += 1
print(f"access points: {count} on {len(access)} master pins")
if count == 0:
    raise SystemExit("no access points in the database")


def landings(wire):
    """Points of the vias whose bottom layer is M1"""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = []
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        via = None
        if opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
        if via is not None and via.getBottomLayer().getName() == "M1":
            points.append(tuple(decoder.getPoint()))
        opcode = decoder.next()
    return points


def pin_frame(inst, x, y):
    """A design point in the frame of the instance's master"""
    lx, ly = inst.getLocation()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    mx, my = x - lx, y - ly
    orient = inst.getOrient()
    if orient == "MX":
        my = height - my
    elif orient == "MY":
        mx = width - mx
    elif orient == "R180":
        mx, my = width - mx, height - my
    elif orient != "R0":
        raise SystemExit(f"orientation {orient} of {inst.getName()} not handled")
    return mx, my


total = 0
off = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    iterms = [iterm for iterm in net.getITerms() if not iterm.getInst().getMaster().isBlock()]
    for x, y in landings(net.getWire()):
        for iterm in iterms:
            box = iterm.getBBox()
            if not (box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()):
                continue
            inst = iterm.getInst()
            mx, my = pin_frame(inst, x, y)
            on_shape = any(
                shape.getTechLayer() is not None and shape.getTechLayer().getName() == "M1"
                and shape.xMin() <= mx <= shape.xMax() and shape.yMin() <= my <= shape.yMax()
                for mpin in iterm.getMTerm().getMPins() for shape in mpin.getGeometry())
            if not on_shape:
                continue
            total += 1
            # An access point is held relative to the instance, in the
            # orientation of its access pattern. Three frames are tried: from
            # the origin, from the lower-left corner, and the master's own.
            # On the routed final slice of slice-r11 every landing matched
            # in one of them, and 22 (on turned cells) only in the second.
            ox, oy = inst.getOrigin()
            lx, ly = inst.getLocation()
            key = (inst.getMaster().getName(), iterm.getMTerm().getName())
            frames = {(x - ox, y - oy), (x - lx, y - ly), (mx, my)}
            if not (frames & access.get(key, set())):
                off.append(f"{inst.getName()}/{iterm.getMTerm().getName()} {inst.getOrient()} at ({x}, {y})")
print(f"landings on cell pins: {total}, away from every access point of the pin: {len(off)}")
for line in off[:20]:
    print("  " + line)
