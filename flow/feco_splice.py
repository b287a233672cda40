# Functional ECO: copy the routed touched nets into the placed block
#
# The wires that flow/feco_route.py recorded are written into the placed
# block step by step, in the order of the router's own encoding, so that
# each junction keeps its number. The nets beside the new cells that the
# router took up again lose their old wires first. Every other net keeps
# the wires that it had in the frozen top.

import json
import os
import sys
import time

import odb
import openroad

START = time.time()


def progress(message):
    print(f"feco splice: {message} ({time.time() - START:.0f} s)", flush=True)


def fail(message):
    print(f"FAIL: feco splice: {message}", flush=True)
    sys.exit(1)


build_dir = os.environ["BUILD_DIR"]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(f"{build_dir}/6_1_feco_placed.odb")
block = design.getBlock()
db_tech = block.getTech()
with open(f"{build_dir}/6_1_feco_wires.json") as handle:
    wires = json.load(handle)
with open(f"{build_dir}/6_1_feco_vias.json") as handle:
    generated_vias = json.load(handle)
with open(f"{build_dir}/6_1_feco_released.txt") as handle:
    released = {line.strip() for line in handle if line.strip()}
progress(f"{len(wires)} wires to copy")


# Find or make a via of the block, as the router generated it
def block_via(name):
    via = block.findVia(name)
    if via is not None:
        return via
    if name not in generated_vias:
        fail(f"via {name} is neither in the block nor recorded")
    via = odb.dbVia_create(block, name)
    for layer_name, x0, y0, x1, y1 in generated_vias[name]:
        odb.dbBox_create(via, db_tech.findLayer(layer_name), x0, y0, x1, y1)
    return via


Decoder = odb.dbWireDecoder
for name, steps in wires.items():
    net = block.findNet(name)
    if net is None:
        fail(f"net {name} is not in the placed block")
    if net.getWire() is not None:
        if name not in released:
            fail(f"net {name} already has a wire")
        odb.dbWire_destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    for step in steps:
        kind = step["kind"]
        if kind in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = db_tech.findLayer(step["layer"])
            rule = []
            if step.get("rule"):
                ndr = block.findNonDefaultRule(step["rule"])
                if ndr is None:
                    fail(f"net {name}: no non-default rule {step['rule']}")
                rule = [ndr.getLayerRule(layer)]
        if kind == Decoder.PATH:
            encoder.newPath(layer, step["type"], *rule)
        elif kind == Decoder.JUNCTION:
            encoder.newPath(step["junction"], step["type"], *rule)
        elif kind == Decoder.SHORT:
            encoder.newPathShort(step["junction"], layer, step["type"], *rule)
        elif kind == Decoder.VWIRE:
            encoder.newPathVirtualWire(step["junction"], layer, step["type"], *rule)
        elif kind == Decoder.POINT:
            encoder.addPoint(*step["point"])
        elif kind == Decoder.POINT_EXT:
            encoder.addPoint(*step["point"])
        elif kind == Decoder.TECH_VIA:
            encoder.addTechVia(db_tech.findVia(step["via"]))
        elif kind == Decoder.VIA:
            encoder.addVia(block_via(step["via"]))
        elif kind == Decoder.RECT:
            encoder.addRect(*step["rect"])
        elif kind == Decoder.ITERM:
            inst = block.findInst(step["inst"])
            if inst is None:
                fail(f"net {name}: no instance {step['inst']}")
            encoder.addITerm(inst.findITerm(step["pin"]))
        elif kind == Decoder.BTERM:
            encoder.addBTerm(block.findBTerm(step["pin"]))
        else:
            fail(f"net {name}: unknown step {kind}")
    encoder.end()
progress(f"wires of {len(wires)} nets copied")
design.writeDb(f"{build_dir}/6_1_feco_routed.odb")
progress(f"{build_dir}/6_1_feco_routed.odb written")
