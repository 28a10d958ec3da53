#!/usr/bin/env python3
"""IR-drop feed points of the block for the sign-off configuration, from the final DEF.

The chip feeds the block's TopMetal1 straps from TopMetal2 straps that run east to west, each net
every 200 um (integration note, Supplies and power). A feed point lies where a chip strap crosses
a full-height block strap of the same net: at the centre of every VDD and VSS strap, at
y = 122.68 + 200 j um for VDD and 222.68 + 200 j um for VSS.

Usage: feed_points.py DEF TOML
Rewrites the sources.VDD and sources.VSS lines of TOML in place. Fails when a net has no
full-height strap, or when TOML has no such lines.
"""
import re
import sys

FIRST_Y = {"VDD": 122.68, "VSS": 222.68}
PITCH_Y = 200.0


def straps(def_text, net):
    start = def_text.find("\nSPECIALNETS")
    end = def_text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        sys.exit("feed_points: no SPECIALNETS section in the DEF")
    section = def_text[start:end]
    match = re.search(r"\n\s*- " + net + r"\b(.*?);", section, re.S)
    if not match:
        sys.exit("feed_points: no special net " + net)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    segments = []
    for m in re.finditer(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", match.group(1)):
        x1, y1, x2, y2 = (int(m.group(i)) / units for i in range(2, 6))
        if x1 == x2:
            segments.append((x1, min(y1, y2), max(y1, y2)))
    if not segments:
        sys.exit("feed_points: no TopMetal1 strap of " + net)
    longest = max(top - bottom for _, bottom, top in segments)
    # Full-height straps only: the short pieces over the SRAMs are not the block's pins
    return sorted({(x, bottom, top) for x, bottom, top in segments if top - bottom >= 0.9 * longest})


def points(def_text, net):
    result = []
    for x, bottom, top in straps(def_text, net):
        y = FIRST_Y[net]
        while y <= top:
            if y >= bottom:
                result.append(["TopMetal1", round(x, 2), round(y, 2)])
            y = round(y + PITCH_Y, 2)
    if not result:
        sys.exit("feed_points: no feed point on " + net)
    return result


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_text = open(sys.argv[1]).read()
    toml_text = open(sys.argv[2]).read()
    for net in ("VDD", "VSS"):
        line = "sources.%s = %s" % (net, str(points(def_text, net)).replace("'", '"'))
        toml_text, count = re.subn(r"(?m)^sources\.%s = .*$" % net, line, toml_text)
        if count != 1:
            sys.exit("feed_points: %s has %d sources.%s lines" % (sys.argv[2], count, net))
    open(sys.argv[2], "w").write(toml_text)
    print("feed_points: %s written from %s" % (sys.argv[2], sys.argv[1]))


main()
