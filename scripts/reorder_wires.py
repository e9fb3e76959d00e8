# Writes the wires of the given nets again with the same shapes in another order, so that the extraction's
# ordering of wires into trees (odb::orderWires) joins every pin of the net.
#
# On a few routed nets that ordering comes out as two trees that do not meet although the wires connect, and
# the extracted network then leaves some sinks without their wire (runs/layout_1_1.rst, dev-6 and split-1).
# Which shapes it joins depends on the order in which the router wrote them: on spare_c06_r05_tielo_0_net of
# dev-6 the router's order gave two trees, and the same shapes with the via paths first, or in reverse, gave
# one. This keeps every shape, via and patch of each net as it is and changes only the order of its paths.
#
# Usage: openroad -python scripts/reorder_wires.py IN.odb OUT.odb NETS.txt ORDER [--drop-last-patch]
#   NETS.txt  net names, one a line (scripts/spef_split_nets.py --out)
#   ORDER     vias_first (paths that hold a via ahead of plain wire paths, each group in its old order)
#             or reverse (every path in reverse order)
#   --drop-last-patch  leaves out each net's last patch: the bad input of the case in tests/cases/reorder_wires
# Fails on a net that is not found or has no wire, on an opcode that it does not know, and when the shapes or
# patches written differ in any way from those read (layer, via, box, as a multiset).
import collections
import sys

import odb
from openroad import Design, Tech

NAMES = "PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END".split()
RAW_RECT = 14  # the raw opcode of a patch rectangle, followed by its other three offsets


def fail(message):
    print(f"reorder_wires: {message}", file=sys.stderr)
    sys.exit(1)


def shape_multiset(wire):
    """Every shape of a wire as (layer, via, box), counted."""
    shapes = collections.Counter()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape.getBox()
            via = shape.shape.getTechVia() or shape.shape.getVia()
            layer = shape.shape.getTechLayer()
            shapes[(layer.getName() if layer else None, via.getName() if via else None,
                    box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
    return shapes


def patch_multiset(paths):
    """Every patch rectangle as (layer, box), from the point that it hangs on, counted."""
    patches = collections.Counter()
    for path in paths:
        layer = path[0][1].getName()
        point = None
        for operation in path:
            if operation[0] in ("POINT", "POINT_EXT"):
                point = operation[1][:2]
            elif operation[0] == "RECT":
                if point is None:
                    fail(f"a patch on {layer} ahead of any point")
                dx1, dy1, dx2, dy2 = operation[1]
                patches[(layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)] += 1
    return patches


def decode(wire):
    """The wire's paths, each a list of operations that the encoder can write again."""
    rects = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == RAW_RECT]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    rect_count = 0
    while True:
        name = NAMES[decoder.next()]
        if name == "END":
            break
        if name == "PATH":
            paths.append([("PATH", decoder.getLayer(), decoder.getWireType(), None)])
        elif name == "RULE" and paths and len(paths[-1]) == 1:
            # A path's non-default rule follows its PATH opcode and is written with the path.
            operation = paths[-1][0]
            paths[-1][0] = operation[:3] + (decoder.getRule(),)
        elif not paths:
            fail(f"net {wire.getNet().getName()}: {name} ahead of the first path")
        elif name == "POINT":
            paths[-1].append(("POINT", tuple(decoder.getPoint())))
        elif name == "POINT_EXT":
            paths[-1].append(("POINT_EXT", tuple(decoder.getPoint_ext())))
        elif name == "TECH_VIA":
            paths[-1].append(("TECH_VIA", decoder.getTechVia()))
        elif name == "VIA":
            paths[-1].append(("VIA", decoder.getVia()))
        elif name == "RECT":
            if rect_count >= len(rects):
                fail(f"net {wire.getNet().getName()}: more patches decoded than stored")
            start = rects[rect_count]
            rect_count += 1
            paths[-1].append(("RECT", tuple(wire.getData(start + offset) for offset in range(4))))
        else:
            # Junctions, shorts, terminals and rules come from an ordering, which the router's wires lack.
            fail(f"net {wire.getNet().getName()}: opcode {name} is not handled")
    if rect_count != len(rects):
        fail(f"net {wire.getNet().getName()}: {len(rects)} patches stored, {rect_count} decoded")
    return paths


def encode(wire, paths):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        for operation in path:
            kind = operation[0]
            if kind == "PATH":
                _, layer, wire_type, rule = operation
                if rule:
                    encoder.newPath(layer, wire_type, rule)
                else:
                    encoder.newPath(layer, wire_type)
            elif kind in ("POINT", "POINT_EXT"):
                encoder.addPoint(*operation[1])
            elif kind == "TECH_VIA":
                encoder.addTechVia(operation[1])
            elif kind == "VIA":
                encoder.addVia(operation[1])
            elif kind == "RECT":
                encoder.addRect(*operation[1])
    encoder.end()


arguments = sys.argv[1:]
drop_last_patch = "--drop-last-patch" in arguments
arguments = [argument for argument in arguments if argument != "--drop-last-patch"]
if len(arguments) != 4 or arguments[3] not in ("vias_first", "reverse"):
    fail("usage: reorder_wires.py IN.odb OUT.odb NETS.txt vias_first|reverse [--drop-last-patch]")
source, target, net_file, order = arguments
names = [line.strip() for line in open(net_file) if line.strip()]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
for name in names:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        fail(f"no routed net {name}")
    wire = net.getWire()
    before = shape_multiset(wire)
    paths = decode(wire)
    patches_before = patch_multiset(paths)
    if order == "vias_first":
        holds_via = [any(operation[0] in ("VIA", "TECH_VIA") for operation in path) for path in paths]
        paths = [path for path, via in zip(paths, holds_via) if via] + \
                [path for path, via in zip(paths, holds_via) if not via]
    else:
        paths = paths[::-1]
    if drop_last_patch:
        for path in reversed(paths):
            patches = [index for index, operation in enumerate(path) if operation[0] == "RECT"]
            if patches:
                del path[patches[-1]]
                break
    encode(wire, paths)
    after = shape_multiset(wire)
    patches_after = patch_multiset(decode(wire))
    if patches_before != patches_after:
        fail(f"net {name}: the patches written differ from those read")
    if before != after:
        fail(f"net {name}: the shapes written differ from those read ({sum((before - after).values())} lost, "
             f"{sum((after - before).values())} new)")
    print(f"reorder_wires: {name}: {len(paths)} paths written again, {order}, "
          f"{sum(after.values())} shapes and {sum(patches_after.values())} patches unchanged")
design.writeDb(target)
