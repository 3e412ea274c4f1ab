"""Power vias beside signal wires on M4, taken out of a routed database (openroad -python).

The slot cache's SRAM grid (flow/slot_cache/pdn.tcl) lands an M5 strap on each SRAM's M4 supply
rails. Where a strap stands over an SRAM's pin edge, its via's M4 landing ends 36 nm from the wire that
the detailed router brings to the next pin on the same track (the router holds M4 to the LEF's
spacing). The layout deck's rule for M4 spacing along a track is 40 nm (M4.S.2): the top's sign-off
DRC found eight such edges at g_data[5]'s pin edge on top_route_6's second round (tree12c). Each rail
joins every strap that crosses the SRAM, so the via at the edge strap is taken out, not the wire.

Usage: openroad -python -exit edge_vias.py IN.odb OUT.odb
A via is taken out where its M4 landing and a signal shape on M4 stand on one track (their y spans
overlap) with an x gap under GAP_NM (40); M4 runs along x, and its spacing across tracks is another
rule. The result is printed and a second
run on its own output finds nothing.
"""
import sys
import odb

GAP_NM = 40


def rect_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def signal_m4(block):
    """Every M4 rectangle of the signal nets' routes, vias' landings included."""
    rects = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    point = shape.point
                    rects.extend(via_m4(box.getTechVia() or box.getVia(), point.getX(), point.getY()))
                elif box.getTechLayer() is not None and box.getTechLayer().getName() == "M4":
                    rects.append(rect_of(box))
    return rects


def via_m4(via, x, y):
    """The M4 boxes of a via placed at (x, y)."""
    return [(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes()
            if box.getTechLayer() is not None and box.getTechLayer().getName() == "M4"]


def facing(a, b, gap):
    """True where a and b stand on one track (their y spans overlap) with an x gap of 1 .. gap-1."""
    ax0, ay0, ax1, ay1 = a
    bx0, by0, bx1, by1 = b
    if min(ay1, by1) <= max(ay0, by0):
        return False
    space = max(bx0 - ax1, ax0 - bx1)
    return 0 < space < gap


def main():
    source, target = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    db = odb.read_db(db, source)
    block = db.getChip().getBlock()
    gap = int(round(GAP_NM * block.getDbUnitsPerMicron() / 1000))
    rects = signal_m4(block)
    # rows of 1 um so that each via looks only at the rectangles near it
    rows = {}
    step = block.getDbUnitsPerMicron()
    for rect in rects:
        for row in range(rect[1] // step - 1, rect[3] // step + 2):
            rows.setdefault(row, []).append(rect)
    doomed = []
    seen = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    continue
                x, y = sbox.getViaXY()
                for landing in via_m4(sbox.getTechVia() or sbox.getBlockVia(), x, y):
                    near = rows.get(landing[1] // step, [])
                    if any(facing(landing, rect, gap) for rect in near) and id(sbox) not in seen:
                        seen.add(id(sbox))
                        doomed.append((net.getName(), sbox, landing))
                        break
    for name, sbox, landing in doomed:
        x, y = (landing[0] + landing[2]) / 2 / step, (landing[1] + landing[3]) / 2 / step
        print(f"edge vias: {name} via at ({x:.3f}, {y:.3f}) taken out")
        odb.dbSBox.destroy(sbox)
    print(f"edge vias: {len(doomed)} power vias taken out, {len(rects)} signal M4 rectangles read")
    odb.write_db(db, target)


main()
