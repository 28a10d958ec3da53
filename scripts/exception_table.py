#!/usr/bin/env python3
"""Table of the timing exceptions of every mode, from the logs of exception_table.tcl."""

import argparse
import json
import re
import sys

ROW_FIELDS = 15
KIND_WORDS = [("register", "register"), ("macro", "macro"), ("port", "port"), ("other", "inner")]


def compress(names):
    """rx_clk0 rx_clk1 rx_clk2 rx_clk3 -> rx_clk0 to rx_clk3, other names kept in order."""
    out = []
    runs = {}
    for name in names:
        match = re.fullmatch(r"(.*?)(\d+)", name)
        if match:
            prefix, number = match.group(1), int(match.group(2))
            run = runs.get(prefix)
            if run is not None and out[run][2] == number - 1:
                out[run][2] = number
                continue
            runs[prefix] = len(out)
            out.append([prefix, number, number])
        else:
            out.append([name, None, None])
    words = []
    for prefix, low, high in out:
        if low is None:
            words.append(prefix)
        elif low == high:
            words.append(f"{prefix}{low}")
        else:
            words.append(f"{prefix}{low} to {prefix}{high}")
    return ", ".join(words)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def covers(kind, source, target):
    if kind == "set_case_analysis":
        return f"{compress(source.split())} held at {target.split()[-1]}"
    text = f"from {compress(source.split())}" if source else "from any start"
    return text + (f", into {compress(target.split())}" if target else "")


def relation(pairs, clocks):
    if not pairs:
        return "no, a constant on ports (no clock pair)"
    launches, captures = [], []
    for pair in pairs.split(","):
        launch, capture = pair.split("=")[0].split(">")
        if launch not in launches:
            launches.append(launch)
        if capture not in captures and capture != "none":
            captures.append(capture)
    if launches == ["none"]:
        return "no, from ports with no clock"
    inside = [c for c in launches if c in captures]
    if inside:
        return f"YES, inside {compress(inside)}"
    periods = sorted({clocks[c][0] for c in launches + captures if c in clocks})
    ports = {clocks[c][2] for c in launches + captures if c in clocks}
    launches.sort(key=natural)
    captures.sort(key=natural)
    text = f"no, {compress(launches)} into {compress(captures)}"
    if len(periods) > 1 and not all(abs(b / a - round(b / a)) < 1e-6 for a in periods for b in periods if b >= a):
        return text + f", asynchronous ({' and '.join(f'{p:g}' for p in periods)} ns)"
    if len(ports) == len(set(launches + captures)):
        return text + f", separate clock ports at {' and '.join(f'{p:g}' for p in periods)} ns"
    return text + ", related clocks"


def reason_short(text):
    sentence = re.split(r"(?<=\.)\s", text, maxsplit=1)[0]
    return sentence.rstrip(".")


def endpoints_text(row):
    total = int(row["endpoints"])
    parts = [f"{row[kind]} {word}" for kind, word in KIND_WORDS if int(row[kind]) > 0]
    return f"{total} ({', '.join(parts)})" if parts else str(total)


def read_log(path, problems):
    rows, clocks, figures, result = [], {}, {}, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return rows, clocks, figures
    names = ["mode", "line", "kind", "written", "from", "to", "endpoints", "register", "macro", "port",
             "other", "pairs", "slack", "reason"]
    for line in lines:
        if line.startswith("ROW\t"):
            fields = line.split("\t")
            if len(fields) != ROW_FIELDS or not all(f.isdigit() for f in fields[7:12]):
                problems.append(f"{path}: unparsed row: {line}")
                continue
            rows.append(dict(zip(names, fields[1:])))
        elif line.startswith("CLOCK\t"):
            fields = line.split("\t")
            try:
                clocks[fields[2]] = (float(fields[3]), fields[4], fields[5])
            except (IndexError, ValueError):
                problems.append(f"{path}: unparsed clock: {line}")
        elif line.startswith("FIGURE "):
            match = re.fullmatch(r"FIGURE (\w+) (\d+)", line)
            if not match:
                problems.append(f"{path}: unparsed figure: {line}")
                continue
            figures[match.group(1)] = int(match.group(2))
        elif line.startswith(("ERROR", "MISS")):
            problems.append(f"{path}: {line}")
        elif line.startswith("RESULT "):
            result = line
    if result != "RESULT PASS":
        problems.append(f"{path}: {result or 'no RESULT line'}")
    return rows, clocks, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off report.json of the same layout")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    parser.add_argument("logs", nargs="+", help="one log of exception_table.tcl per mode")
    args = parser.parse_args()

    problems = []
    table = []
    excepted = exceptions = timed = 0
    per_mode = []
    for path in args.logs:
        rows, clocks, figures = read_log(path, problems)
        if not rows:
            problems.append(f"{path}: no exception rows")
            continue
        mode = rows[0]["mode"]
        for name in (f"exceptions_{mode}", f"excepted_endpoints_{mode}", f"timed_endpoints_{mode}"):
            if name not in figures:
                problems.append(f"{path}: no FIGURE {name}")
        if figures.get(f"exceptions_{mode}") != len(rows):
            problems.append(f"{path}: {len(rows)} rows for {figures.get(f'exceptions_{mode}')} exceptions")
        counted = sum(int(r["endpoints"]) for r in rows if r["kind"] != "set_case_analysis")
        if figures.get(f"excepted_endpoints_{mode}") != counted:
            problems.append(f"{path}: rows add up to {counted} excepted endpoints, not "
                            f"{figures.get(f'excepted_endpoints_{mode}')}")
        for row in rows:
            table.append([mode, row["line"], f"``{row['written']}``", covers(row["kind"], row["from"], row["to"]),
                          endpoints_text(row), row["slack"], relation(row["pairs"], clocks),
                          reason_short(row["reason"])])
        excepted += counted
        exceptions += len(rows)
        timed += figures.get(f"timed_endpoints_{mode}", 0)
        per_mode.append(f"{mode} {counted}")

    try:
        figures = json.load(open(args.report))["figures"]
        signoff_excepted = int(figures["excepted_endpoints"])
        signoff_exceptions = int(figures["exceptions"])
        signoff_timed = int(figures["timed_endpoints"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.append(f"no sign-off figures in {args.report}: {error}")
        signoff_excepted = signoff_exceptions = signoff_timed = None

    headers = ["mode", "SDC line", "exception", "covers", "endpoint pins", "worst slack (ns)", "inside one clock",
               "reason"]
    text = [".. list-table::", "   :header-rows: 1", "", "   * - " + "\n     - ".join(headers)]
    for cells in table:
        text.append("   * - " + "\n     - ".join(cells))
    text.append("")
    print("\n".join(text))
    with open(args.out, "w") as stream:
        stream.write("\n".join(text))

    print(f"FIGURE exceptions {exceptions}")
    print(f"FIGURE excepted_endpoints {excepted} ({', '.join(per_mode)})")
    print(f"FIGURE timed_endpoints {timed}")
    counted_as = ("endpoint pins (register and macro pins, output ports, inner pins where a constant ends "
                  "the path) of the paths that each path exception covers, summed over the exceptions of "
                  "every mode, case analysis left out")
    if signoff_excepted is not None:
        if signoff_excepted == excepted:
            print(f"sign-off excepted_endpoints {signoff_excepted}, equal; counted here as {counted_as}")
        else:
            print(f"sign-off excepted_endpoints {signoff_excepted}, {excepted - signoff_excepted:+d} here, "
                  f"where this table counts {counted_as}")
        print(f"sign-off exceptions {signoff_exceptions}, {exceptions} here")
        print(f"sign-off timed_endpoints {signoff_timed}, {timed} here (endpoints with a timed path at either "
              "corner, summed over the modes)")

    print("NOTE inner pins are cell inputs where a case-analysis constant ends the path")
    print("NOTE a case analysis covers the endpoints whose worst path at either corner moves, or that its "
          "ports reach, once the constant is lifted")

    for problem in problems:
        print(f"ERROR {problem}")
    if problems:
        print("RESULT FAIL")
        sys.exit(1)
    print("RESULT PASS")


if __name__ == "__main__":
    main()
