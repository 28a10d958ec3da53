#!/usr/bin/env python3
"""Put the test enable of every inferred clock gate on scan_en.

Synthesis ties the SCE pin of the gates that it infers low, through a tie cell and perhaps buffers,
but every gate must open in scan shift. The buffers and tie cells that are left driving nothing are
removed. The netlist is flat, with pins connected by name.
"""
import re
import sys

GATE = "sg13g2_slgcp_1"
ENABLE = "scan_en"
OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}

INSTANCE = re.compile(r"^  (\w+) (\\\S+ |\S+) \(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.M | re.S)


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",")]
    return [expression]


def low_nets(cells):
    """Nets that are 0 through tie cells, buffers and inverters."""
    value = {"1'b0": 0, "1'b1": 1}
    changed = True
    while changed:
        changed = False
        for cell, _, pins in cells:
            if cell == "sg13g2_tielo":
                found = (pins["L_LO"], 0)
            elif cell == "sg13g2_tiehi":
                found = (pins["L_HI"], 1)
            elif cell.startswith("sg13g2_buf_") and pins["A"].strip() in value:
                found = (pins["X"], value[pins["A"].strip()])
            elif cell.startswith("sg13g2_inv_") and pins["A"].strip() in value:
                found = (pins["Y"], 1 - value[pins["A"].strip()])
            else:
                continue
            net = found[0].strip()
            if net not in value:
                value[net] = found[1]
                changed = True
    return {net for net, level in value.items() if level == 0}


def main(source, target):
    text = open(source).read()
    if len(re.findall(r"^module ", text, re.M)) != 1:
        sys.exit(f"{source}: expected one flat module")
    if not re.search(rf"^\s*input\s+{ENABLE};", text, re.M):
        sys.exit(f"{source}: no input port {ENABLE}")
    ports = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\S+);", text, re.M))

    cells = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        cells.append((match.group(1), match, pins))
    low = low_nets(cells)

    edits = {}
    moved = 0
    for cell, match, pins in cells:
        if cell == GATE and pins.get("SCE", "").strip() in low:
            edits[match.start()] = (match.end(), match.group(0).replace(f".SCE({pins['SCE']})", f".SCE({ENABLE})"))
            moved += 1

    # Remove what drives nothing now, from the gates back to the tie cells
    removed = []
    while True:
        loads = {}
        for cell, match, pins in cells:
            if match.start() in edits and not edits[match.start()][1]:
                continue
            for pin, net in pins.items():
                if pin in OUTPUTS or (cell == GATE and pin == "SCE" and match.start() in edits):
                    continue
                for bit in bits(net):
                    loads[bit] = loads.get(bit, 0) + 1
        idle = []
        for cell, match, pins in cells:
            if match.start() in edits or not (cell in ("sg13g2_tielo", "sg13g2_tiehi")
                                              or cell.startswith(("sg13g2_buf_", "sg13g2_inv_"))):
                continue
            net = next(net.strip() for pin, net in pins.items() if pin in OUTPUTS)
            if net in low and not loads.get(net) and re.sub(r"\[\d+\]$", "", net) not in ports:
                idle.append((match, net))
        if not idle:
            break
        for match, net in idle:
            edits[match.start()] = (match.end(), "")
            removed.append(net)

    for start in sorted(edits, reverse=True):
        end, body = edits[start]
        text = text[:start] + body + text[end:]
    for net in removed:
        text, count = re.subn(rf"^  wire {re.escape(net)}( )?;\n", "", text, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: no single declaration of the net {net}")

    open(target, "w").write(text)
    print(f"{moved} clock gate test enables moved to {ENABLE}, {len(removed)} tie cells and buffers removed")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gate_test_enable.py NETLIST OUTPUT")
    main(sys.argv[1], sys.argv[2])
