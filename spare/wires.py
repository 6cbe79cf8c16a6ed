import sys

import odb

# raw opcodes of odb's wire encoding
OPCODE_MASK = 0x1F
RAW_VIA = 0x07
RAW_TECH_VIA = 0x08
RAW_ITERM = 0x09
RAW_BTERM = 0x0A
RAW_RECT = 0x0E

SPARE_PREFIX = "spare_"


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


def is_filler(master):
    return master.getType() == "CORE_SPACER"


def patch_deltas(wire):
    # dbWireDecoder.getRect has no Python binding, so patches are read raw,
    # in the order in which the decoder meets them
    deltas = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == RAW_RECT:
            deltas.append(tuple(wire.getData(index + offset) for offset in range(4)))
    return deltas


def signature(wire, tech_vias, block_vias, iterms, bterms):
    # every opcode and operand, with vias and terminals by name
    items = []
    for index in range(wire.length()):
        opcode = wire.getOpcode(index)
        data = wire.getData(index)
        kind = opcode & OPCODE_MASK
        if kind == RAW_TECH_VIA:
            data = tech_vias[data]
        elif kind == RAW_VIA:
            data = block_vias[data]
        elif kind == RAW_ITERM:
            data = iterms(data)
        elif kind == RAW_BTERM:
            data = bterms(data)
        items.append((opcode, data))
    return items


def shapes(wire):
    # segments and vias as the path iterator gives them, with their widths and
    # extensions, and patches from the decoder
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = box.getViaXY()
                found.append(("via", via, x, y, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            else:
                found.append(("rect", shape.layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    deltas = iter(patch_deltas(wire))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            dx1, dy1, dx2, dy2 = next(deltas)
            x, y = point
            found.append(("rect", decoder.getLayer(), x + dx1, y + dy1, x + dx2, y + dy2))
    return found


def replay(source, target_net, target_block):
    """copies the wire of a net into a net of another block, vias by name"""
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    tech = target_block.getDb().getTech()
    deltas = iter(patch_deltas(source))
    junctions = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    copied = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            name = decoder.getVia().getName()
            via = target_block.findVia(name)
            if via is None:
                via = odb.dbVia.copy(target_block, decoder.getVia())
                copied.append(name)
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*next(deltas))
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            continue
        else:
            raise RuntimeError(f"wire of {target_net.getName()}: opcode {opcode} is not copied")
    encoder.end()
    return copied


def tcl(design, command):
    status = design.evalTclString(f"catch {{{command}}} ::spare_result")
    result = design.evalTclString("set ::spare_result")
    if status != "0":
        sys.exit(f"spare: {command} failed: {result}")
    return result
