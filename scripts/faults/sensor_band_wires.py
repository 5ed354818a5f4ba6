#!/usr/bin/env python3
"""Bad input for check_sensor_band.py: a copy of the top's DEF with a net that runs on every M5
track across the sensor's keep-out.

    sensor_band_wires.py FINAL.def BAD.def
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x, y = (int(value) for value in re.search(r"- u_sensor tv_sensor .*?\( (-?\d+) (-?\d+) \)", text).groups())
start, count, step = (int(value) for value in re.search(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M5 ;", text).groups())
low, high = x - 4 * units, x + 28 * units
centre = y + 9 * units
segments = ["( %d %d ) ( * %d )" % (start + index * step, centre - units, centre + units)
            for index in range(count) if low <= start + index * step <= high]
net = "- band_fault + ROUTED M5 " + " NEW M5 ".join(segments) + " ;\n"
position = text.index("END NETS")
open(target, "w").write(text[:position] + net + text[position:])
print("sensor_band_wires: %d M5 segments across the keep-out in %s" % (len(segments), target))
