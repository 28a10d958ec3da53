#!/usr/bin/env python3
"""Copy of the top with extra rx_clk register stages on every lane input, for the latency probe."""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: latency_fault.py IN.sv OUT.sv STAGES")
    source, target, stages = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(source) as stream:
        text = stream.read()

    ports = ".rx_data          (rx_data[n]),\n      .rx_k             (rx_k[n]),"
    loop = "  for (genvar n = 0; n < 4; n++) begin : g_lane\n"
    if text.count(ports) != 1 or text.count(loop) != 1:
        sys.exit(f"{source}: the lane receiver ports are not where they were")
    delay = (
        f"  logic [3:0][{stages - 1}:0][17:0] rx_late;\n\n"
        "  for (genvar n = 0; n < 4; n++) begin : g_rx_late\n"
        "    always_ff @(posedge rx_clk[n])\n"
        f"      rx_late[n] <= {{rx_late[n][{stages - 2}:0], rx_k[n], rx_data[n]}};\n"
        "  end\n\n"
    )
    text = text.replace(loop, delay + loop)
    text = text.replace(ports, f".rx_data          (rx_late[n][{stages - 1}][15:0]),\n"
                               f"      .rx_k             (rx_late[n][{stages - 1}][17:16]),")
    with open(target, "w") as stream:
        stream.write(text)
    print(f"{target}: {stages} more rx_clk stages on every lane input")


if __name__ == "__main__":
    main()
