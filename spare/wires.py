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
    branch = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode != odb.dbWireDecoder.JUNCTION and opcode != odb.dbWireDecoder.POINT:
            branch = None
        if opcode == odb.dbWireDecoder.PATH:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            branch = junctions[decoder.getJunctionValue()]
            encoder.newPath(branch, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            if branch is not None:
                # a branch's first point is its junction's, which the encoder
                # writes itself
                junctions[decoder.getJunctionId()] = branch
                branch = None
            else:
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



def encode_as_tree(net):
    """Re-encodes a routed wire as one tree of branches, each starting at a
    junction of the wire, with each segment split where another segment or a
    via meets it between its ends. The router writes every segment and via as
    a path of its own, and the extractor joins such paths only where one
    starts at a point already seen: run 036's spare stage left
    spare_g16_tie_lo0 read as two nets, where a segment ended on a via's top
    that a later path began with. The shapes stay the same, since each piece
    keeps the segment's width and extensions; patches are kept as paths of
    their own. Returns the number of separate pieces that the wire's points
    form (1 for a joined wire), or 0 for a net without a wire."""
    wire = net.getWire()
    if wire is None:
        return 0
    deltas = iter(patch_deltas(wire))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
            paths.append({"layer": layer, "type": decoder.getWireType(), "items": []})
        elif opcode == odb.dbWireDecoder.POINT:
            paths[-1]["items"].append(("point", layer, *decoder.getPoint()))
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            tech = opcode == odb.dbWireDecoder.TECH_VIA
            via = decoder.getTechVia() if tech else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            paths[-1]["items"].append(("via", via, tech, layer))
        elif opcode == odb.dbWireDecoder.RECT:
            paths[-1]["items"].append(("rect", next(deltas)))
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            continue
        else:
            # junctions, extensions and rules are not met in the router's tie wires
            raise RuntimeError(f"wire of {net.getName()}: opcode {opcode} is not re-encoded")

    # the wire as a graph: nodes (layer, x, y); segments and vias as edges
    layers = {}
    segments = []
    vias = []
    patches = []
    wire_type = paths[0]["type"] if paths else None
    for path in paths:
        last = None
        for item in path["items"]:
            if item[0] == "point":
                _, item_layer, x, y = item
                layers[item_layer.getName()] = item_layer
                node = (item_layer.getName(), x, y)
                if last is not None and last != node:
                    segments.append((last, node))
                last = node
            elif item[0] == "via":
                _, via, tech, after = item
                layers[after.getName()] = after
                node = (after.getName(), last[1], last[2])
                vias.append((last, node, via, tech))
                last = node
            else:
                patches.append((layers[last[0]], last[1], last[2], item[1]))
    nodes = {end for segment in segments for end in segment} | {end for via in vias for end in via[:2]}
    edges = {}
    for a, b in segments:
        inside = sorted((node for node in nodes if node[0] == a[0] and node not in (a, b)
                         and ((node[1] == a[1] == b[1] and min(a[2], b[2]) < node[2] < max(a[2], b[2]))
                              or (node[2] == a[2] == b[2] and min(a[1], b[1]) < node[1] < max(a[1], b[1])))),
                        key=lambda node: abs(node[1] - a[1]) + abs(node[2] - a[2]))
        chain = [a, *inside, b]
        for u, v in zip(chain, chain[1:]):
            edges.setdefault(u, []).append((v, None))
            edges.setdefault(v, []).append((u, None))
    for a, b, via, tech in vias:
        edges.setdefault(a, []).append((b, (via, tech)))
        edges.setdefault(b, []).append((a, (via, tech)))

    odb.dbWire_destroy(wire)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junction = {}
    drawn = set()
    pieces = 0
    order = [node for path in paths for node in
             [(item[1].getName(), item[2], item[3]) for item in path["items"] if item[0] == "point"]]
    for root in order:
        if root in junction:
            continue
        pieces += 1
        encoder.newPath(layers[root[0]], wire_type)
        junction[root] = encoder.addPoint(root[1], root[2])
        # the root's first edge goes on in the root's path
        open_path = True
        queue = [root]
        while queue:
            node = queue.pop(0)
            for other, via in edges.get(node, ()):
                edge = (min(node, other), max(node, other), via is not None)
                if edge in drawn:
                    continue
                drawn.add(edge)
                if not open_path:
                    encoder.newPath(junction[node], wire_type)
                open_path = False
                if via is None:
                    reached = encoder.addPoint(other[1], other[2])
                elif via[1]:
                    reached = encoder.addTechVia(via[0])
                else:
                    reached = encoder.addVia(via[0])
                if other not in junction:
                    junction[other] = reached
                    queue.append(other)
    for patch_layer, x, y, rect in patches:
        encoder.newPath(patch_layer, wire_type)
        encoder.addPoint(x, y)
        encoder.addRect(*rect)
    encoder.end()
    return pieces
