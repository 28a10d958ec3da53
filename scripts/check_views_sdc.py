#!/usr/bin/env python3
"""Timing of the stand-alone constraints against the sign-off run of the same layout.

Usage: check_views_sdc.py SIGNOFF_DIR DEF WORK PORTS MODES SLOW_CORNER FAST_CORNER
WORK holds the reports timing_MODE_CORNER_views.tsv and timing_MODE_CORNER_committed.tsv of
flow/views_timing.tcl, the first timed with the file of that mode and corner, PORTS the netlist's
ports one a line, and MODES is a list with spaces. Setup and hold are both checked at both corners.
"""
import hashlib
import json
import math
import os
import sys

misses = []


def miss(text):
    misses.append(text)
    print("MISS " + text)


def miss_ports(text, ports):
    if ports:
        shown = " ".join(ports[:6]) + (" and %d more" % (len(ports) - 6) if len(ports) > 6 else "")
        miss("%s: %s" % (text, shown))


def number(text):
    if text == "INF":
        return math.inf
    value = float(text)
    if math.isnan(value):
        raise ValueError(text)
    return value


def read_report(path):
    report = {"worst": {}, "ports": {}, "sources": set(), "gaps": set()}
    if not os.path.isfile(path):
        miss("no timing report %s" % path)
        return None
    lines = open(path).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        miss("timing report %s ends before its last line" % path)
        return None
    for line in lines[:-1]:
        fields = line.split("\t")
        try:
            if fields[0] == "worst" and len(fields) == 3 and fields[1] in ("max", "min"):
                report["worst"][fields[1]] = number(fields[2])
            elif fields[0] == "port" and len(fields) == 5 and fields[2] in ("input", "output"):
                report["ports"][fields[1]] = (fields[2], number(fields[3]), number(fields[4]))
            elif fields[0] == "source" and len(fields) == 3:
                report["sources"].add(fields[1])
            elif fields[0] == "gap" and len(fields) == 3:
                report["gaps"].add((fields[1], fields[2]))
            else:
                raise ValueError(line)
        except ValueError:
            miss("cannot read the line '%s' of %s" % (line, path))
            return None
    if set(report["worst"]) != {"max", "min"}:
        miss("timing report %s lacks a worst slack" % path)
        return None
    return report


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    signoff, layout, work, ports_path, modes, slow, fast = sys.argv[1:]

    # The sign-off run and its layout
    try:
        signoff_report = json.load(open(os.path.join(signoff, "report.json")))
        figures = signoff_report["figures"]
        inputs = signoff_report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        miss("cannot read the figures of %s/report.json (%s)" % (signoff, error))
        return
    try:
        digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
    except OSError as error:
        miss("cannot read the layout %s (%s)" % (layout, error))
        return
    if inputs.get(layout) != digest:
        miss("the sign-off run in %s is not of the layout %s" % (signoff, layout))
    if not isinstance(figures.get("period_ns"), (int, float)):
        miss("%s/report.json has no period_ns" % signoff)
        return
    tolerance = 0.02 * figures["period_ns"]
    print("FIGURE tolerance %.3f ns, 2%% of the %.3g ns period" % (tolerance, figures["period_ns"]))

    netlist_ports = set(line.strip() for line in open(ports_path) if line.strip())
    if not netlist_ports:
        miss("no ports in %s" % ports_path)

    for mode in modes.split():
        for corner, name in (("slow", slow), ("fast", fast)):
            views = read_report(os.path.join(work, "timing_%s_%s_views.tsv" % (mode, corner)))
            committed = read_report(os.path.join(work, "timing_%s_%s_committed.tsv" % (mode, corner)))
            if views is None or committed is None:
                continue
            if set(views["ports"]) != netlist_ports or set(committed["ports"]) != netlist_ports:
                miss("%s at %s: the timed ports are not the netlist's (%s)" % (mode, corner, " ".join(
                    sorted(netlist_ports ^ set(views["ports"]) | netlist_ports ^ set(committed["ports"]))[:10])))

            for side, word, column in (("max", "setup", 1), ("min", "hold", 2)):
                # Worst slack against the sign-off figure
                key = "%s_slack_%s_%s_ns" % (word, mode, name)
                expected = figures.get(key)
                if not isinstance(expected, (int, float)):
                    miss("%s/report.json has no %s" % (signoff, key))
                else:
                    found = views["worst"][side]
                    print("FIGURE %s %s %.4f ns at %s, sign-off %.4f ns, difference %+.4f" %
                          (mode, word, found, name, expected, found - expected))
                    if not abs(found - expected) <= tolerance:
                        miss("%s %s slack %.4f ns at %s is more than %.3f ns from sign-off's %.4f ns" %
                             (mode, word, found, name, tolerance, expected))

                # Every port of the netlist, timed alike under both constraints
                largest = (0.0, "")
                untimed = []
                moved = []
                for port in sorted(netlist_ports & set(views["ports"]) & set(committed["ports"])):
                    own = views["ports"][port][column]
                    reference = committed["ports"][port][column]
                    if math.isinf(own) != math.isinf(reference):
                        untimed.append("%s (%s, committed %s)" % (port, own, reference))
                        continue
                    if math.isinf(own):
                        continue
                    if abs(own - reference) > abs(largest[0]):
                        largest = (own - reference, port)
                    if abs(own - reference) > tolerance:
                        moved.append("%s (%+.4f ns)" % (port, own - reference))
                print("FIGURE %s %s port slack at %s: largest move %+.4f ns (%s)" %
                      (mode, word, corner, largest[0], largest[1] or "none"))
                miss_ports("%s %s at %s: ports timed under one set of constraints only" % (mode, word, corner),
                           untimed)
                miss_ports("%s %s at %s: port slack moved by more than %.3f ns from the committed constraints" %
                           (mode, word, corner, tolerance), moved)

            # Gaps
            new = {}
            for kind, item in sorted(views["gaps"] - committed["gaps"]):
                new.setdefault(kind, []).append(item)
            for kind, items in sorted(new.items()):
                miss_ports("%s at %s: %s, which the committed constraints do not show" % (mode, corner, kind), items)
            bounded = []
            unconstrained = []
            for kind, item in sorted(views["gaps"]):
                if "missing" not in kind or item in views["sources"]:
                    continue
                if item in views["ports"] and not math.isinf(views["ports"][item][1]):
                    bounded.append(item)
                else:
                    unconstrained.append(item)
            miss_ports("%s at %s: ports without a delay, a clock or a maximum delay" % (mode, corner), unconstrained)
            if bounded:
                print("NOTE %s at %s: bounded by a maximum delay alone: %s" % (mode, corner, " ".join(bounded)))


main()
print("RESULT " + ("FAIL" if misses else "PASS"))
sys.exit(1 if misses else 0)
