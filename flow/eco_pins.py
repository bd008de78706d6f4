"""Nets whose existing wire meets a standard cell's pin far from the pin's
preferred access point, on a database written after the router's pin access.

The ECO route keeps the wires of untouched nets. Where such a wire meets a pin
on one part of it (the scan flops' enable spans two M1 legs 1 um apart) while
the access points that the router now gives the pin lie on the other part, a
work area of the router can hold the wire's end but none of the pin's access
points, and the router stops (DRT-1231; twice in full-10's ECO route). The nets
listed here lose their wires before the route, so that it routes them anew.

    openroad -python -exit flow/eco_pins.py DATABASE LIST [LIMIT_DBU]
"""
import sys

import odb

LIMIT = int(sys.argv[3]) if len(sys.argv) > 3 else 400
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
if block is None:
    sys.exit(f"eco_pins: no block in {sys.argv[1]}")
D = odb.dbWireDecoder


def wire_points(wire):
    """(x, y, layer) of each path point, and of a via's point on both its layers"""
    points = []
    decoder = D()
    decoder.begin(wire)
    layer = None
    op = decoder.next()
    while op != D.END_DECODE:
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = decoder.getLayer()
        elif op in (D.POINT, D.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            points.append((x, y, layer.getName()))
        elif op in (D.TECH_VIA, D.VIA):
            via = decoder.getTechVia() if op == D.TECH_VIA else decoder.getVia()
            if points:
                x, y = points[-1][:2]
                points.append((x, y, via.getBottomLayer().getName()))
                points.append((x, y, via.getTopLayer().getName()))
            layer = via.getTopLayer() if layer is not None and layer.getName() == via.getBottomLayer().getName() else via.getBottomLayer()
        op = decoder.next()
    return points


pins = 0
listed = {}
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    points = None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            continue
        box = iterm.getBBox()
        if points is None:
            points = wire_points(net.getWire())
        near = [p for p in points if box.xMin() <= p[0] <= box.xMax() and box.yMin() <= p[1] <= box.yMax()]
        if not near:
            continue
        shapes = [(layer.getName(), rect) for layer, rect in iterm.getGeometries()]
        on = [p for p in near if any(name == p[2] and rect.xMin() <= p[0] <= rect.xMax() and rect.yMin() <= p[1] <= rect.yMax()
                                     for name, rect in shapes)]
        if not on:
            continue
        pins += 1
        access = []
        for point in iterm.getPrefAccessPoints():
            x, y = point.getPoint()[:2]
            at = odb.Point(x, y)
            inst.getTransform().apply(at)
            access.append((at.x(), at.y()))
        far = min(abs(p[0] - a[0]) + abs(p[1] - a[1]) for p in on for a in access) if access else None
        if far is None or far > LIMIT:
            listed.setdefault(net.getName(), f"{inst.getName()}/{iterm.getMTerm().getName()}")
if not pins:
    sys.exit("eco_pins: no wire meets a pin; the database holds no route")
with open(sys.argv[2], "w") as out:
    for name in sorted(listed):
        out.write(name + "\n")
print(f"eco_pins: {pins} pins met by a wire; {len(listed)} nets meet a pin more than {LIMIT} units from its preferred access point")
