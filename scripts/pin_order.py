#!/usr/bin/env python3
"""Pin order view of the block from its final DEF, one row a signal pin.

Usage: pin_order.py DEF CSV
"""
import csv
import re
import sys

HEADER = ["pin", "direction", "edge", "order", "layer", "x_um", "y_um", "width_um", "depth_um",
          "lane", "lane_west_um", "lane_east_um"]
LANE = re.compile(r"^(?:rx|tx)_(?:data|k|clk|lock)([0-9])(?:\[[0-9]+\])?$")

# Corner (x, y) of a pin shape placed in each orientation
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit("pin_order: " + message)


def read_pins(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail("the DEF lacks its UNITS, a rectangular DIEAREA or the PINS section")
    scale = float(units.group(1))
    die = [int(value) for value in die.groups()]

    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        fail("PINS says %s pins, the section holds %d" % (section.group(1), len(entries)))
    pins = []
    for entry in entries:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        if "+ SPECIAL" in entry or (use and use.group(1) in ("POWER", "GROUND")):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not direction or len(shapes) != 1 or len(places) != 1:
            fail("pin %s must have one direction, one shape and one place" % name)
        layer, *corners = shapes[0]
        x0, y0, x1, y1 = (int(value) for value in corners)
        px, py, orient = places[0]
        if orient not in ORIENT:
            fail("pin %s has the orientation %s" % (name, orient))
        turn = ORIENT[orient]
        ax, ay = turn(x0, y0)
        bx, by = turn(x1, y1)
        box = [int(px) + min(ax, bx), int(py) + min(ay, by), int(px) + max(ax, bx), int(py) + max(ay, by)]
        pins.append({"pin": name, "direction": direction.group(1).lower(), "layer": layer, "box": box})
    return scale, die, pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    scale, die, pins = read_pins(open(sys.argv[1]).read())
    if not pins:
        fail("no signal pin in " + sys.argv[1])

    # Edge of each pin, from the die side that its shape touches. The order counts from the west
    # end of the south and north edges and from the south end of the west and east edges.
    for pin in pins:
        x0, y0, x1, y1 = pin["box"]
        sides = [edge for edge, touch in (("south", y0 == die[1]), ("north", y1 == die[3]),
                                          ("west", x0 == die[0]), ("east", x1 == die[2])) if touch]
        if len(sides) != 1:
            fail("pin %s touches %s of the die outline" % (pin["pin"], " and ".join(sides) or "no side"))
        pin["edge"] = sides[0]
        along = (x0, x1) if pin["edge"] in ("south", "north") else (y0, y1)
        across = (y0, y1) if pin["edge"] in ("south", "north") else (x0, x1)
        pin["along"] = (along[0] + along[1]) / 2.0
        pin["width"] = (along[1] - along[0]) / scale
        pin["depth"] = (across[1] - across[0]) / scale
        pin["x"] = (x0 + x1) / 2.0 / scale
        pin["y"] = (y0 + y1) / 2.0 / scale

    for edge in ("south", "north", "west", "east"):
        row = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: (pin["along"], pin["pin"]))
        for order, pin in enumerate(row, 1):
            pin["order"] = order

    # Lane windows on the south edge
    windows = {}
    for pin in pins:
        match = LANE.match(pin["pin"])
        pin["lane"] = match.group(1) if match else ""
        if match:
            if pin["edge"] != "south":
                fail("lane pin %s is on the %s edge" % (pin["pin"], pin["edge"]))
            x0, _, x1, _ = pin["box"]
            west, east = windows.get(pin["lane"], (x0, x1))
            windows[pin["lane"]] = (min(west, x0), max(east, x1))

    edges = {"south": 0, "north": 1, "west": 2, "east": 3}
    with open(sys.argv[2], "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(HEADER)
        for pin in sorted(pins, key=lambda pin: (edges[pin["edge"]], pin["order"])):
            window = windows.get(pin["lane"])
            writer.writerow([
                pin["pin"], pin["direction"], pin["edge"], pin["order"], pin["layer"],
                "%.3f" % pin["x"], "%.3f" % pin["y"], "%.3f" % pin["width"], "%.3f" % pin["depth"],
                pin["lane"],
                "%.3f" % (window[0] / scale) if window else "",
                "%.3f" % (window[1] / scale) if window else "",
            ])
    print("pin_order: %d pins of %s in %s" % (len(pins), sys.argv[1], sys.argv[2]))


main()
