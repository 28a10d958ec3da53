#!/usr/bin/env python3
"""Copy of a SPEF with every resistance of one net scaled, as a net routed far out of its way."""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: spef_fault.py IN.spef OUT.spef NET FACTOR")
    source, target, net, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    with open(source) as stream:
        lines = stream.readlines()

    # The name map escapes brackets and dots
    escaped = re.sub(r"([][.])", r"\\\1", net)
    index = None
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[1] in (net, escaped):
            index = fields[0]
            break
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            break
    if index is None:
        sys.exit(f"net {net} is not in the name map of {source}")

    scaled = 0
    inside = False
    section = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            inside = line.split()[1] == index
            section = None
        elif inside and line.startswith("*RES"):
            section = "res"
        elif inside and line.startswith("*END"):
            inside = False
        elif inside and section == "res" and line.strip() and not line.startswith("*"):
            fields = line.split()
            fields[3] = f"{float(fields[3]) * factor:g}"
            lines[number] = " ".join(fields) + "\n"
            scaled += 1
    if scaled == 0:
        sys.exit(f"net {net} has no resistance in {source}")
    with open(target, "w") as stream:
        stream.writelines(lines)
    print(f"{net} ({index}): {scaled} resistances scaled by {factor:g}")


if __name__ == "__main__":
    main()
