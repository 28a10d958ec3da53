#!/usr/bin/env python3
"""Delay arcs of the fast timing model against the slow one.

Usage: check_views_corners.py SLOW_LIB FAST_LIB
A model written with both corners loaded gives the fast view slow delays and hides hold misses
at the chip, so the least and the greatest value of every delay table of the fast model must lie
below those of the slow one. The corners' tables may have different index points.
"""
import re
import statistics
import sys

DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path")
TABLES = ("cell_rise", "cell_fall")


def arcs(path):
    """(pin, related pin, timing type, table, number of the arc) -> list of values"""
    text = open(path).read()
    found = {}
    pins = list(re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M))
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[match.end():end]
        seen = {}
        for timing in re.finditer(r'timing\(\)\s*\{(.*?)\n\s*\}\s*\n(?=\s*(timing\(\)|\}|pin\(|internal_power))', body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r'timing_type\s*:\s*(\w+)', group)
            if not related or not kind or kind.group(1) not in DELAY_TYPES:
                continue
            key = (match.group(1), related.group(1), kind.group(1))
            seen[key] = seen.get(key, 0) + 1
            for table in TABLES:
                values = re.search(table + r'\([^)]*\)\s*\{\s*values\((.*?)\);', group, re.S)
                if values:
                    numbers = [float(v) for v in re.findall(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', values.group(1))]
                    found[key + (table, seen[key])] = numbers
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: check_views_corners.py SLOW_LIB FAST_LIB")
        return 2
    try:
        slow = arcs(sys.argv[1])
        fast = arcs(sys.argv[2])
    except (OSError, ValueError) as error:
        print("MISS cannot read the timing models: %s" % error)
        return 1
    misses = 0
    if not slow:
        print("MISS no delay arc in %s" % sys.argv[1])
        misses += 1
    only = sorted(set(slow) ^ set(fast))
    if only:
        print("MISS %d arcs are in one model only, first %s" % (len(only), "/".join(map(str, only[0]))))
        misses += 1
    ratios = []
    above = []
    for key in sorted(set(slow) & set(fast)):
        pairs = [(min(fast[key]), min(slow[key])), (max(fast[key]), max(slow[key]))]
        ratios += [low / high for low, high in pairs if high > 0]
        if any(low >= high for low, high in pairs):
            above.append(key)
    if above:
        print("MISS %d fast arcs are not below the slow ones, first %s" % (len(above), "/".join(map(str, above[0]))))
        misses += 1
    if ratios:
        print("FIGURE fast_to_slow_delay %d arcs, ratio median %.3f, highest %.3f"
              % (len(set(slow) & set(fast)), statistics.median(ratios), max(ratios)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
