#!/usr/bin/env python3
"""Use of M5 and M7 where the spine's buses cross the sensor (design review finding R10).

Reads the routed top's DEF, counts the vertical M5 and M7 tracks that a signal wire occupies on
the sensor's centre line, across the whole spine and across the sensor's keep-out, and fails if
any share is half the tracks or more. Exit 0 only when every figure was measured and is below
half; any unread input is a failure.

    check_sensor_band.py FINAL.def
"""

import re
import sys

LAYERS = ("M5", "M7")
LIMIT = 0.5
KEEPOUT = 4.0


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: check_sensor_band.py FINAL.def")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail("cannot read %s: %s" % (sys.argv[1], error))

    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die_match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    sensor_match = re.search(r"- u_sensor tv_sensor .*?\( (-?\d+) (-?\d+) \) (\w+)", text)
    if not (units_match and die_match and sensor_match and "\nNETS " in text):
        fail("the DEF lacks its units, die area, the sensor u_sensor or the NETS section")
    units = int(units_match.group(1))
    die_height = int(die_match.group(4))
    sensor_x, sensor_y = int(sensor_match.group(1)), int(sensor_match.group(2))

    # the sensor is 24 x 18 um and sits at the centre of the spine and of the die height
    sensor_width, sensor_height = 24 * units, 18 * units
    centre_x = sensor_x + sensor_width // 2
    centre_y = sensor_y + sensor_height // 2
    if abs(2 * centre_y - die_height) > units:
        fail("the sensor's centre (%.3f um) is not at half the die height" % (centre_y / units))
    spine = re.findall(r"- u_slice(\d) ppe_slice .*?\( (-?\d+) (-?\d+) \)", text)
    if len(spine) != 4:
        fail("found %d of the four slices" % len(spine))

    tracks = {}
    for layer in LAYERS:
        match = re.search(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER %s ;" % layer, text)
        if not match:
            fail("no vertical tracks for %s" % layer)
        tracks[layer] = tuple(int(value) for value in match.groups())

    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    statement = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*?)(?=\s+NEW\s|\s*;|\s+\+\s)", re.S)
    token = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)|\b(VIA(\d)(\d)\w*)")
    used = {layer: set() for layer in LAYERS}
    for match in statement.finditer(nets):
        layer = match.group(1)
        x = y = None
        for item in token.finditer(match.group(2)):
            if item.group(3):
                lower, upper = "M" + item.group(4), "M" + item.group(5)
                layer = upper if layer == lower else lower
                continue
            new_x = x if item.group(1) == "*" else int(item.group(1))
            new_y = y if item.group(2) == "*" else int(item.group(2))
            if layer in used and x is not None and new_x == x and min(y, new_y) <= centre_y <= max(y, new_y):
                used[layer].add(x)
            x, y = new_x, new_y

    # the spine lies between the west slices' east edge and the east slices' west edge
    west_edge = max(int(x) for number, x, _ in spine if number in "02") + int(139.968 * units)
    east_edge = min(int(x) for number, x, _ in spine if number in "13")
    bands = {
        "spine": (west_edge, east_edge),
        "keep-out": (sensor_x - int(KEEPOUT * units), sensor_x + sensor_width + int(KEEPOUT * units)),
    }
    failures = 0
    for layer in LAYERS:
        start, count, step = tracks[layer]
        for band, (low, high) in bands.items():
            positions = [start + index * step for index in range(count) if low <= start + index * step <= high]
            if not positions:
                fail("no %s track across the %s" % (layer, band))
            taken = sum(1 for position in used[layer] if low <= position <= high)
            share = taken / len(positions)
            verdict = "ok  " if share < LIMIT else "FAIL"
            failures += share >= LIMIT
            print("%s %s across the %s at y %.3f um: %d of %d tracks (%.1f%%, under %.0f%% wanted)"
                  % (verdict, layer, band, centre_y / units, taken, len(positions), 100 * share, 100 * LIMIT))
    sys.exit(1 if failures else 0)


main()
