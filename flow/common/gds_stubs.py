# Puts back the router's end stubs that the DEF reader drops.
#
# A routed path that ends in a segment shorter than half its width, with an end extension of 0
# (for example "( 60990 * ) ( 60993 * 0 )"), makes KLayout join the path ("Joining path ...
# because of short-edged begin or end segments"), and the joined shape misses that piece of
# metal. Each such end segment is drawn here as the box that the database gives it: the
# segment, half a width past its inner point and none past its end.
#
# klayout -zz -rd def_path=FINAL.def -rd gds=FINAL.gds -rd top=DESIGN -r gds_stubs.py

import re
import sys

import pya

LAYERS = {"M2": (20, 0.018), "M3": (30, 0.018), "M4": (40, 0.024), "M5": (50, 0.024),
          "M6": (60, 0.032), "M7": (70, 0.032)}

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nNETS "):text.index("\nEND NETS")]

# one routing statement: a layer, then points and vias, up to the next NEW or the net's end
statement = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*?)(?=\s+NEW\s|\s*;|\s+\+\s)", re.S)

token = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+(-?\d+))?\s*\)|\b(VIA(\d)(\d)\w*)")

stubs = []
for match in statement.finditer(section):
    layer = match.group(1)
    points = []
    x = y = None
    for item in token.finditer(match.group(2)):
        if item.group(4):
            # the path goes on in the via's other metal
            lower, upper = "M" + item.group(5), "M" + item.group(6)
            layer = upper if layer == lower else lower
            points = [(x, y, None, layer)] if x is not None else []
            continue
        x = x if item.group(1) == "*" else int(item.group(1))
        y = y if item.group(2) == "*" else int(item.group(2))
        points.append((x, y, item.group(3), layer))
    if len(points) < 2 or points[-1][3] not in LAYERS:
        continue
    (x1, y1, _, _), (x2, y2, extension, layer) = points[-2], points[-1]
    half = LAYERS[layer][1] * units / 2
    length = abs(x2 - x1) + abs(y2 - y1)
    if extension != "0" or length == 0 or length >= half:
        continue
    if y1 == y2:
        low = min(x1, x2) - (half if x1 < x2 else 0)
        high = max(x1, x2) + (half if x1 > x2 else 0)
        stubs.append((layer, low, y1 - half, high, y1 + half))
    else:
        low = min(y1, y2) - (half if y1 < y2 else 0)
        high = max(y1, y2) + (half if y1 > y2 else 0)
        stubs.append((layer, x1 - half, low, x1 + half, high))

layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    sys.exit("gds_stubs: no cell %s in %s" % (top, gds))
scale = 1.0 / units / layout.dbu
for layer, x0, y0, x1, y1 in stubs:
    index = layout.layer(LAYERS[layer][0], 0)
    cell.shapes(index).insert(pya.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))
    print("gds_stubs: %s box %.4f %.4f %.4f %.4f" % (layer, x0 / units, y0 / units, x1 / units, y1 / units))
layout.write(gds)
print("gds_stubs: %d end stubs drawn in %s" % (len(stubs), gds))
