"""Add to a streamed GDS the wire ends that the DEF reader drops at zero-extension stubs.

A wire that ends with a stub shorter than half its width, whose last point has no extension, as in
``VIA23 ( 13110 * ) ( 13113 * 0 )``, is read differently by the database and by the KLayout DEF
reader: the database gives the segment before the stub its full extension past the stub's first
point, the reader makes the points one path that ends at the stub's last point, 6 nm short. The
sign-off command holds the GDS to the database and found such ends missing on slot_route_5 and
top_route_5 (2 and 3). Those stubs came from a database written after extraction, which re-encodes
every wire without the detailed router's patch shapes; written without extraction, neither level's
route has one (0 added). The script stays in the stream as a guard: for each such stub it adds a square
of the wire's width centred on its first point (inside the database's own shape) to the top cell on the
metal's layer, and prints how many it added.

usage: gds_stubs.py DEF TECH_LEF GDS_IN GDS_OUT
"""
import re
import sys

import klayout.db as kdb

# the platform's layer map (KLayout/asap7.lyt)
GDS_LAYER = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIA_LAYERS = re.compile(r"^V(?:IA)?(\d)(\d)")


def widths(lef_path):
    result = {}
    layer = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in result:
            result[layer] = float(words[1])
        elif words[:1] == ["END"]:
            layer = None
    return result


def via_layers(name, layer):
    """The metal a via leads to from the current one, from names such as VIA23 or M2_M1_via."""
    match = VIA_LAYERS.match(name.upper())
    if match:
        low, high = "M" + match.group(1), "M" + match.group(2)
    else:
        metals = re.findall(r"M(\d)", name.upper())
        if len(metals) < 2:
            return layer
        low, high = sorted("M" + m for m in metals[:2])
    return high if layer == low else low


def stubs(def_path, default_half):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS")
    nets = text[start:text.index("END NETS", start)]
    found = []
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", nets, re.S):
        name, body = match.group(1), match.group(2)
        if "ROUTED" not in body:
            continue
        body = body[body.index("ROUTED"):]
        for statement in re.split(r"\b(?:ROUTED|NEW)\b", body):
            tokens = re.findall(r"\(\s*[^)]*\)|[A-Za-z_0-9]+", statement)
            if not tokens or tokens[0] not in GDS_LAYER:
                continue
            layer = tokens[0]
            points = []  # (x, y, explicit extension or None, layer)
            skip_rect = False
            for token in tokens[1:]:
                if token.startswith("("):
                    values = token.strip("()").split()
                    if skip_rect:
                        skip_rect = False
                        continue
                    last = points[-1] if points else None
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    ext = int(values[2]) if len(values) > 2 else None
                    points.append((x, y, ext, layer))
                elif token == "RECT":
                    skip_rect = True
                elif token in ("MASK", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE", "SHAPE"):
                    continue
                elif token.upper().startswith("VIA") or "via" in token.lower() or token.startswith("M"):
                    if points:
                        layer = via_layers(token, layer)
                        points.append((points[-1][0], points[-1][1], None, layer))
            for a, b, c in zip(points, points[1:], points[2:]):
                if not (a[3] == b[3] == c[3]) or c[2] != 0 or b[2] == 0:
                    continue
                half = default_half[b[3]] * units
                length = abs(c[0] - b[0]) + abs(c[1] - b[1])
                collinear = (a[0] == b[0] == c[0]) or (a[1] == b[1] == c[1])
                if 0 < length < half and collinear and (a[0], a[1]) != (b[0], b[1]):
                    found.append((name, b[3], b[0] / units, b[1] / units, default_half[b[3]]))
    return found


def main():
    def_path, lef_path, gds_in, gds_out = sys.argv[1:5]
    half = {layer: width / 2 for layer, width in widths(lef_path).items() if layer in GDS_LAYER}
    found = stubs(def_path, half)
    layout = kdb.Layout()
    layout.read(gds_in)
    top = layout.top_cell()
    for net, layer, x, y, h in found:
        index = layout.layer(GDS_LAYER[layer], 0)
        top.shapes(index).insert(kdb.DBox(x - h, y - h, x + h, y + h))
        print(f"gds stubs: {net} {layer} at {x:.3f} {y:.3f} um")
    layout.write(gds_out)
    print(f"gds stubs: {len(found)} wire ends added to {gds_out}")


if __name__ == "__main__":
    main()
