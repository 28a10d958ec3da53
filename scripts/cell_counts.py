#!/usr/bin/env python3
"""Cells, flip-flops and area of a flat netlist by unit, from instance names and Liberty areas."""
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^  (\w+) (\\\S+ |\S+) \(", re.M)
BUFFERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_tiehi", "sg13g2_tielo")
FLOPS = ("sg13g2_df", "sg13g2_sdf")


def areas(liberty_files):
    found = {}
    for path in liberty_files:
        cell = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if cell and match and cell not in found:
                found[cell] = float(match.group(1))
    return found


def unit_of(name):
    parts = name.lstrip("\\").strip().split(".")
    if len(parts) == 1:
        return "top"
    if parts[0].startswith("g_") and len(parts) > 2:
        return re.sub(r"\[\d+\]", "[N]", parts[0]) + "." + parts[1]
    return re.sub(r"\d+$", "N", parts[0]) if parts[0].startswith("u_") else parts[0]


def main(netlist, liberty_files):
    area = areas(liberty_files)
    rows = defaultdict(lambda: defaultdict(float))
    copies = defaultdict(set)
    for cell, name in INSTANCE.findall(open(netlist).read()):
        if cell not in area:
            sys.exit(f"{netlist}: no Liberty area for {cell}")
        unit = unit_of(name)
        copies[unit].add(name.lstrip("\\").split(".")[0] if not name.startswith("\\g_")
                         else ".".join(name.lstrip("\\").split(".")[:2]))
        row = rows[unit]
        if cell.startswith("RM_"):
            row["macros"] += 1
            row["macro_area"] += area[cell]
            continue
        row["cells"] += 1
        row["area"] += area[cell]
        if cell.startswith(FLOPS):
            row["flops"] += 1
        if cell.startswith(BUFFERS):
            row["buffers"] += 1
        if cell == "sg13g2_slgcp_1":
            row["gates"] += 1

    columns = ["cells", "buffers", "flops", "gates", "area", "macros"]
    print(f"{'unit':24} {'copies':>6} " + " ".join(f"{c:>9}" for c in columns))
    total = defaultdict(float)
    for unit in sorted(rows):
        row = rows[unit]
        count = len(copies[unit]) if unit != "top" else 1
        print(f"{unit:24} {count:6d} " + " ".join(f"{row[c]:9.0f}" for c in columns))
        for column in columns + ["macro_area"]:
            total[column] += row[column]
    print(f"{'total':24} {'':6} " + " ".join(f"{total[c]:9.0f}" for c in columns))
    print(f"standard cell area {total['area']:.0f} um2, macro area {total['macro_area']:.0f} um2")
    print(f"cells without buffers and ties {total['cells'] - total['buffers']:.0f}")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: cell_counts.py NETLIST LIBERTY..")
    main(sys.argv[1], sys.argv[2:])
