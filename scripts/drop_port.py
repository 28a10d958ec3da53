#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an inner wire."""
import re
import sys


def main(port, source, target):
    text = open(source).read()
    header = re.search(r"^module \S+\s*\((.*?)\);", text, re.M | re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)};", r"\1wire\2 " + port + ";",
                          text, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no single declaration of the output {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: drop_port.py PORT NETLIST OUTPUT")
    main(*sys.argv[1:])
