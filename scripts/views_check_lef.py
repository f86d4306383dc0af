#!/usr/bin/env python3
"""Hold the signal pins of a partition's abstract to its frozen pin positions.

usage: views_check_lef.py LEF MACRO PIN_POSITIONS [PIN_POSITIONS ...]
"""
import re
import sys

# Positions are written to 0.1 nm and every pin sits on a routing track, so
# a pin that moved at all is off by far more than this.
TOLERANCE_UM = 0.001


def frozen_pins(path):
    pins = {}
    pattern = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} "
                         r"-pin_size \{(\S+) (\S+)\}$")
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = pattern.match(line)
        if not match:
            raise ValueError("%s line %d not understood: %s" % (path, number, line))
        name, layer = match.group(1), match.group(2)
        pins[name] = (layer,) + tuple(float(value) for value in match.group(3, 4, 5, 6))
    if not pins:
        raise ValueError("no pins in %s" % path)
    return pins


def abstract_pins(path, macro):
    text = open(path).read()
    body = re.search(r"^MACRO %s\n(.*?)^END %s\b" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not body:
        raise ValueError("no MACRO %s in %s" % (macro, path))
    pins = {}
    shapes = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body.group(1), re.S | re.M):
        name, block = match.group(1), match.group(2)
        if re.search(r"USE (POWER|GROUND) ;", block):
            continue
        layers = re.findall(r"LAYER (\S+) ;", block)
        rects = re.findall(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", block)
        if len(layers) != 1 or len(rects) != 1:
            shapes[name] = (len(layers), len(rects))
            continue
        x0, y0, x1, y1 = (float(value) for value in rects[0])
        pins[name] = (layers[0], (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0)
    if not pins and not shapes:
        raise ValueError("no signal pins in MACRO %s of %s" % (macro, path))
    return pins, shapes


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: views_check_lef.py LEF MACRO PIN_POSITIONS [PIN_POSITIONS ...]")
    lef, macro = sys.argv[1:3]
    files = sys.argv[3:]
    positions = " and ".join(files)
    try:
        frozen = {}
        for path in files:
            frozen.update(frozen_pins(path))
        pins, shapes = abstract_pins(lef, macro)
    except (OSError, ValueError) as error:
        print("FAIL views_lef: not measured, %s" % error)
        sys.exit(1)

    misses = []
    for name, (layers, rects) in sorted(shapes.items()):
        misses.append("%s has %d layers and %d shapes, not one of each" % (name, layers, rects))
    worst = (0.0, "")
    for name, (layer, x, y, width, height) in sorted(frozen.items()):
        if name in shapes:
            continue
        if name not in pins:
            misses.append("%s is missing from the abstract" % name)
            continue
        found = pins[name]
        if found[0] != layer:
            misses.append("%s is on %s, frozen on %s" % (name, found[0], layer))
        offset = max(abs(found[1] - x), abs(found[2] - y))
        if offset > worst[0]:
            worst = (offset, name)
        if offset > TOLERANCE_UM:
            misses.append("%s is at (%.4f, %.4f), frozen at (%.4f, %.4f)" % (name, found[1], found[2], x, y))
        if abs(found[3] - width) > TOLERANCE_UM or abs(found[4] - height) > TOLERANCE_UM:
            misses.append("%s is %.4f x %.4f um, frozen at %.4f x %.4f" % (name, found[3], found[4], width, height))
    for name in sorted(set(pins) - set(frozen)):
        misses.append("%s is in the abstract but has no frozen position" % name)

    print("%d signal pins in %s, %d frozen in %s, largest offset %.4f um%s" % (
        len(pins) + len(shapes), lef, len(frozen), positions, worst[0],
        " (%s)" % worst[1] if worst[0] >= 0.00005 else ""))
    for miss in misses[:20]:
        print(miss)
    if len(misses) > 20:
        print("and %d more" % (len(misses) - 20))
    if misses:
        print("FAIL views_lef: %d pins differ, first %s" % (len(misses), misses[0]))
        sys.exit(1)
    print("PASS views_lef")


if __name__ == "__main__":
    main()
