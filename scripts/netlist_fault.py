#!/usr/bin/env python3
"""Copy a flat netlist with one fault put in, to show that a check fails on it.

  netlist_fault.py NETLIST OUTPUT cell INSTANCE CELL    gives an instance another cell of the same pins
  netlist_fault.py NETLIST OUTPUT pin INSTANCE PIN NET  connects one pin to another net or to 1'b0 / 1'b1
  netlist_fault.py NETLIST OUTPUT swap INSTANCE INSTANCE PIN  swaps the nets on one pin of two instances

An instance is named as in the netlist or, for a register, by its RTL name without the suffix that
synthesis appends after '$', so that a fault stays put when the netlist is made again.
"""
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()(.*?)(\);)", re.M | re.S)
CONNECTION = r"(\.{pin}\(\s*)(\\\S+\s|[^()\s]+)(\s*\))"


def plain(name):
    return name.replace("\\", "").strip()


def net_text(name):
    if re.fullmatch(r"1'b[01]|[A-Za-z_]\w*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def find_instance(text, name):
    found = [match for match in INSTANCE.finditer(text)
             if name in (plain(match.group(4)), plain(match.group(4)).split("$")[0])]
    if len(found) != 1:
        sys.exit(f"instance {name} found {len(found)} times")
    return found[0]


def find_connection(match, pin):
    connection = re.search(CONNECTION.format(pin=re.escape(pin)), match.group(6))
    if not connection:
        sys.exit(f"{plain(match.group(4))} has no connected pin {pin}")
    return connection


def reconnect(text, match, pin, net):
    connection = find_connection(match, pin)
    start = match.start(6)
    return text[:start + connection.start(2)] + net + text[start + connection.end(2):]


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    source, target, kind, *words = argv
    text = open(source).read()

    if kind == "cell" and len(words) == 2:
        name, cell = words
        match = find_instance(text, name)
        print(f"{name}: {match.group(2)} -> {cell}")
        text = text[:match.start(2)] + cell + text[match.end(2):]
    elif kind == "pin" and len(words) == 3:
        name, pin, net = words
        match = find_instance(text, name)
        print(f"{name}/{pin}: {plain(find_connection(match, pin).group(2))} -> {net}")
        text = reconnect(text, match, pin, net_text(net))
    elif kind == "swap" and len(words) == 3:
        first, second, pin = words
        nets = [find_connection(find_instance(text, name), pin).group(2) for name in (first, second)]
        print(f"{first}/{pin} and {second}/{pin}: {plain(nets[0])} and {plain(nets[1])} swapped")
        # The later instance is rewired first, so that the earlier one's offsets still hold.
        pairs = sorted(((find_instance(text, first), nets[1]), (find_instance(text, second), nets[0])),
                       key=lambda pair: pair[0].start(), reverse=True)
        for match, net in pairs:
            text = reconnect(text, match, pin, net)
    else:
        sys.exit(__doc__)

    open(target, "w").write(text)


if __name__ == "__main__":
    main(sys.argv[1:])
