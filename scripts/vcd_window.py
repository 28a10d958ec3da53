#!/usr/bin/env python3
"""Cut a VCD down to one time window, with every signal's value at the window's start."""
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: vcd_window.py IN.vcd OUT.vcd FROM_NS TO_NS")
    source, target = sys.argv[1], sys.argv[2]
    start_ns, end_ns = float(sys.argv[3]), float(sys.argv[4])
    if end_ns <= start_ns:
        sys.exit("vcd_window: the window is empty")

    # header and timescale
    header = []
    scale_ns = None
    values = {}
    with open(source) as vcd:
        pending = ""
        for line in vcd:
            header.append(line)
            # Only the text from a $timescale on is kept, so the header costs linear time.
            if "$timescale" in line or pending:
                pending += " " + line.strip()
            if "$timescale" in pending and "$end" in pending:
                text = pending.split("$timescale")[1].split("$end")[0].strip().replace(" ", "")
                units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
                number = text.rstrip("fpnums")
                scale_ns = float(number) * units[text[len(number):]]
                pending = ""
            if "$var" in line:
                words = line.split()
                values[words[3]] = None
            if "$enddefinitions" in line:
                break

        # Codes that begin with '#' read as time stamps in the timer's VCD reader, so they are renamed.
        rename = {}
        for code in values:
            if code.startswith("#"):
                new = "~" + code[1:]
                while new in values or new in rename.values():
                    new = "~" + new
                rename[code] = new
        if rename:
            renamed = []
            for line in header:
                if "$var" in line:
                    words = line.split()
                    if words[3] in rename:
                        words[3] = rename[words[3]]
                        line = " ".join(words) + "\n"
                renamed.append(line)
            header = renamed
        if scale_ns is None:
            sys.exit("vcd_window: no timescale in " + source)
        if not values:
            sys.exit("vcd_window: no signals in " + source)

        start_tick = round(start_ns / scale_ns)
        end_tick = round(end_ns / scale_ns)
        with open(target, "w") as out:
            out.writelines(header)
            now = 0
            opened = False
            last_tick = None
            for line in vcd:
                text = line.strip()
                if not text or text.startswith("$"):
                    continue
                if text[0] == "#":
                    now = int(text[1:])
                    if not opened and now >= start_tick:
                        out.write("#%d\n$dumpvars\n" % start_tick)
                        for code, value in values.items():
                            if value is not None:
                                out.write(value + "\n")
                        out.write("$end\n")
                        opened = True
                        last_tick = start_tick
                    if now > end_tick:
                        break
                    if opened and now != start_tick:
                        out.write(text + "\n")
                        last_tick = now
                    continue
                if text[0] in "bBrR":
                    value, code = text.split()
                    entry = value + " " + rename.get(code, code)
                else:
                    value, code = text[0], text[1:]
                    entry = value + rename.get(code, code)
                if code not in values:
                    sys.exit("vcd_window: unknown signal code " + code)
                values[code] = entry
                if opened and now <= end_tick:
                    out.write(entry + "\n")
            if not opened:
                sys.exit("vcd_window: the dump ends before %g ns" % start_ns)
            if now < end_tick:
                sys.exit("vcd_window: the dump ends at %g ns, before %g ns" % (now * scale_ns, end_ns))
            if last_tick != end_tick:
                out.write("#%d\n" % end_tick)


if __name__ == "__main__":
    main()
