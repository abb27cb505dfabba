"""Opens a strip along the bank's pin edge on one layer of the abstract.

The abstract covers every routing layer of the bank with one obstruction. The top's nets
reach the bank's M5 pins from below the pin edge, and a net that arrives on another M5
track than its pin's has to turn on M6; where the obstruction covers M6 up to the edge,
the top's router turned over the bank and left shorts against it (top runs 4 to 7). This
script cuts the layer's obstruction back by STRIP_DEPTH_UM from the pin edge, after it
has found that the routed bank has no shape on that layer in the strip or within the
layer's minimum spacing of it. It fails, and leaves the abstract as written, if a shape
is there, if the obstruction is not the single full-height rectangle that the abstract
writer gives, or if anything cannot be read.

Run with openroad -python; the inputs come from the environment:
STRIP_ODB (routed bank), STRIP_LEF (abstract, rewritten in place), STRIP_LAYER,
STRIP_DEPTH_UM.
"""

import os
import re
import sys

import odb


def fail(message):
    print(f"FAIL pin strip: {message}")
    sys.exit(1)


def main():
    for name in ("STRIP_ODB", "STRIP_LEF", "STRIP_LAYER", "STRIP_DEPTH_UM"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    odb_path = os.environ["STRIP_ODB"]
    lef_path = os.environ["STRIP_LEF"]
    layer_name = os.environ["STRIP_LAYER"]
    depth_um = float(os.environ["STRIP_DEPTH_UM"])
    for path in (odb_path, lef_path):
        if not os.path.isfile(path):
            fail(f"{path} not found")

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    chip = db.getChip()
    if chip is None:
        fail(f"{odb_path} holds no design")
    block = chip.getBlock()
    tech = db.getTech()
    layer = tech.findLayer(layer_name)
    if layer is None:
        fail(f"no layer {layer_name}")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    depth = round(depth_um * dbu)
    edge = die.yMax() - depth
    spacing = layer.getSpacing()
    limit = edge - spacing

    found = []

    def note(kind, owner, y_max):
        if y_max > limit:
            found.append(f"{kind} of {owner} reaches y = {y_max / dbu:.3f} um")

    # signal wires: segments between the points of a path, and the vias' boxes
    decoder_ops = odb.dbWireDecoder
    half_width = layer.getWidth() // 2
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        current = None
        previous = None
        while True:
            op = decoder.next()
            if op == decoder_ops.END_DECODE:
                break
            if op in (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT, decoder_ops.VWIRE):
                current = decoder.getLayer()
                previous = None
            elif op in (decoder_ops.POINT, decoder_ops.POINT_EXT):
                point = decoder.getPoint()
                if current is not None and current.getName() == layer_name:
                    y_max = point[1] + half_width
                    if previous is not None:
                        y_max = max(y_max, previous[1] + half_width)
                    note("wire", net.getName(), y_max)
                previous = point
            elif op in (decoder_ops.VIA, decoder_ops.TECH_VIA):
                via = decoder.getTechVia() if op == decoder_ops.TECH_VIA else decoder.getVia()
                if via is None:
                    fail(f"unreadable via on net {net.getName()}")
                y = previous[1] if previous is not None else None
                if y is None:
                    fail(f"via without a point on net {net.getName()}")
                for box in via.getBoxes():
                    box_layer = box.getTechLayer()
                    if box_layer is not None and box_layer.getName() == layer_name:
                        note("via", net.getName(), y + box.yMax())
                current = via.getTopLayer()
        # special wires: straps and their vias
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    if box.getTechVia() is not None:
                        via = box.getTechVia()
                    else:
                        via = box.getBlockVia()
                    if via is None:
                        fail(f"unreadable special via on net {net.getName()}")
                    touches = via.getBottomLayer().getName() == layer_name or \
                        via.getTopLayer().getName() == layer_name
                    if touches:
                        # the via's outline over all its layers, which can only overstate it
                        note("special via", net.getName(), box.yMax())
                elif box.getTechLayer().getName() == layer_name:
                    note("strap", net.getName(), box.yMax())

    # instances: their masters' pins and obstructions on the layer
    for inst in block.getInsts():
        transform = inst.getTransform()
        master = inst.getMaster()
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        for box in boxes:
            box_layer = box.getTechLayer()
            if box_layer is None or box_layer.getName() != layer_name:
                continue
            rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            transform.apply(rect)
            note("cell shape", inst.getName(), rect.yMax())

    # the block's own pins on the layer
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                box_layer = box.getTechLayer()
                if box_layer is not None and box_layer.getName() == layer_name:
                    note("pin", bterm.getName(), box.yMax())

    if found:
        for line in found[:20]:
            print(f"  {line}")
        fail(f"{len(found)} {layer_name} shapes of the bank reach into the strip "
             f"(above y = {limit / dbu:.3f} um, the strip's edge less the minimum spacing)")

    # the abstract: one full-height rectangle on the layer, cut back to the strip's edge
    with open(lef_path) as stream:
        text = stream.read()
    start = text.find("\n  OBS")
    end = text.find("\n  END", start)
    if start < 0 or end < 0:
        fail(f"no obstruction section in {lef_path}")
    section = text[start:end]
    pattern = re.compile(r"(LAYER %s ;\s*RECT\s+)([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)( ;)" % re.escape(layer_name))
    matches = list(pattern.finditer(section))
    if len(matches) != 1:
        fail(f"expected one {layer_name} obstruction rectangle in {lef_path}, found {len(matches)}")
    match = matches[0]
    after = section[match.end():].lstrip()
    if after.startswith("RECT") or after.startswith("POLYGON"):
        fail(f"{layer_name} obstruction in {lef_path} has more than one shape")
    x0, y0, x1, y1 = (float(match.group(i)) for i in range(2, 6))
    if abs(y1 - die.yMax() / dbu) > 1e-6:
        fail(f"{layer_name} obstruction ends at y = {y1} um, not at the pin edge {die.yMax() / dbu} um")
    new_rect = f"{match.group(1)}{x0:g} {y0:g} {x1:g} {edge / dbu:g}{match.group(6)}"
    section = section[:match.start()] + new_rect + section[match.end():]
    with open(lef_path, "w") as stream:
        stream.write(text[:start] + section + text[end:])
    print(f"PASS pin strip: {layer_name} obstruction ends at y = {edge / dbu:.3f} um, "
          f"{depth_um} um below the pin edge; no bank shape above y = {limit / dbu:.3f} um")


main()
