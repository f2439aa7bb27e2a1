#!/usr/bin/env python3
"""Layout figures

Reads the final layout (build/txs_sampler/6_final.odb, or 5_route.odb until
it exists) in the layout tool once for each corner, SS and FF, with
scripts/layout_figures.tcl. Each session loads that corner's libraries alone,
reads the final stage's parasitics of that corner (6_final_SS.spef and
6_final_FF.spef) and times the functional constraints with propagated clocks.
Where the final stage kept no SPEF for the database, the session extracts the
routed wires itself with the platform's rcx_patterns.rules and writes
build/own/figures_CORNER.spef. The figures are:

- utilization: cells and SRAMs over the core area, fillers left out
- insertion delay of core_clk and ring_clk at their register and SRAM clock
  pins at each corner (earliest early, mean and latest late arrival, derates
  included), and their derated spread, the latest late arrival less the
  earliest early one
- the skew of each clock as a clock tree report gives it: the spread of the
  nominal arrivals (late, derates removed) at the flops' clock pins, gated or
  not, the SRAMs left out. It is held against the target of 40 ps at both
  corners. A miss is listed in the table and at its end, and does not fail
  the figures, because the target is a goal of the clock tree, not a limit.
- the SRAM clocks' intended lead: how far each SRAM clock pin's nominal
  arrival leads those of the registers that drive the SRAM's inputs, which
  the clock tree stage sets up for the SRAM's 50 ps input hold. The nominal
  arrivals are taken at the end of the session, with the derates removed.
- the SLVT share of the logic cells, taps and decaps left out (limit 28%)
- M7 tracks that carry signal or clock metal, vias' M7 pads included, against
  all vertical M7 tracks of the die (limit two thirds), and signal nets with
  M7 metal inside the display bands that flow/config.tcl defines (limit none);
  the bands that the database holds as M7 blockages must match those settings
- for each read port of the window file (u_back.u_window): its worst setup
  slack at each corner and its longest routed net. A port's nets
  are those that depend on its select registers alone; its outputs are those
  of them that load a register or a cell that mixes ports. The slack is that
  of the worst path from its select registers to the lanes' tap registers,
  the one-cycle read of the requirements. The lanes, the file's entries and
  its read ports are counted from the instance names (six ports at 8 lanes,
  nine at 12). The select registers hold one bit for each entry of each
  port, port by port, so bit N belongs to port N / entries. With --lanes the
  count of lanes must match.

- the window file region: the cells of its placement group and the cells
  that the floorplan's query finds (flow/common.tcl, unit_instances) inside
  it, and the length of its edge, in 1 um steps, that lane cells line within
  2 um outside it.
- the query's cells by class, inside and outside the region: the netlist's
  registers and clock gates (limit: none outside) and its logic, and the
  cells that timing repair added (source TIMING in the database). An added
  buffer is classed by its chain of buffers: a clock net, a chain from the
  scan enable, one that ends only at scan inputs, one that starts outside the
  query (nets into the file), one that starts inside and ends outside it
  (repeaters on the read nets), or one inside the file's own logic. Added
  cells that are not buffers are logic rebuilt by repair.
- the spare cells by kind, and each unit's farthest cell from a free spare
  of each kind (scripts/spare_figures.py, in a session of its own)
- the buffers and inverters that the flow added, by kind: the scan enable
  and reset trees (named TREE_LEVEL_N), the clock trees (clkbuf_), the hold
  buffers (holdN, at most 4,000), the port buffers, and the other cells of
  source TIMING, which repair added
- each tree of flow/3_2_trees.tcl, found as that stage finds it: its sinks,
  levels and cells by master, the repair cells on it and its cells sized to
  a master outside the tree's lists (limit none of either), its largest
  fanout, its largest slew at a sink (limit 320 ps, the kit's), its settle
  time (the latest arrival at a sink less that at the source pin) and its
  earliest sink on the same count, and for the resets the worst setup and
  hold slack of the paths through its sinks. The arrivals are taken after
  every slack, with scan_en and test_mode free of their case values and an
  input delay of 0 on scan_en, so that the port has an arrival to count from.

With --placed it measures a placed database (--db) on wires estimated from
the placement, leaves out the M7 figures and the skew target, and gives each
read port's longest net as the half perimeter of its pins.

The read-port slack is a report: the one-cycle read is timed, with every
other path, by the sign-off timing check. The SDC sets no clock-path
transition limit (set_max_transition -clock_path), so no clock slew is
measured here.

The table is printed and written to build/own/figures.txt. Exits 1 on a
violated limit, on a missing input, when a session fails, and on a figure line
that cannot be read. It was seen to fail on a doctored copy of the final
database (build/own/bad_figures.odb) in which every RVT logic cell had been
swapped for its SLVT twin, with an SLVT share of 75.3%, and on a doctored copy
of the placed database (build/own/bad_window.odb) in which five window file
registers had left the group and the region. On the final database of
release 1.1, built before the tree stage, it failed five limits: the repair
cells and the masters on the scan enable and the core reset, and the ring
reset, which had no tree at all. The count of read ports stopped the figures
on a doctored copy of the final database in which the window file's select
register 71 had been renamed 72, and --lanes 12 stopped them on the 8-lane
layout.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

import spare_figures

failures = []
missed = []
SLVT_LIMIT = 28.0
M7_LIMIT = 2.0 / 3.0


def stop(text):
    print("FAIL " + text, flush=True)
    print("layout figures: FAIL (could not run)", flush=True)
    sys.exit(1)


def read_figures(path, corner, placed, lanes_expected):
    """Read one session's figure lines, refusing any that it does not know."""
    figures = {"clock": {}, "derated_spread": {}, "skew": {}, "sram_lead": {}, "port": {}, "port_path": {},
               "band_net": [], "window_class": {}, "tree": {}, "tree_masters": {}}
    patterns = {
        "corner": r"corner (\w+) (\S+)$",
        "parasitics": r"parasitics (\S+)$",
        "utilization": r"utilization ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$",
        "cells": r"cells (\d+) (\d+) (\d+) (\d+) (\d+)$",
        "clock": r"clock (\w+) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$",
        "derated_spread": r"derated_spread (\w+) (-?[\d.]+)$",
        "skew": r"skew (\w+) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$",
        "sram_lead": r"sram_lead (\w+) (\d+) (\d+)" + r" (-?[\d.]+|none)" * 3 + "$",
        "design": r"design (\d+) (\d+) (\d+)$",
        "m7": r"m7 (\d+) (\d+) (\d+) (\d+) (\d+) (\d+) (\d+) (\d+)$",
        "band_net": r"band_net (\S+)$",
        "port": r"port (\d+) (\d+) (\d+) (-?[\d.]+) ([\d.]+) (\S+)$",
        "port_path": r"port_path (\d+) (\S+) (\S+)$",
        "window": r"window" + r" (\d+)" * 4 + r" ([\d.]+)" * 4 + r" (\d+)" * 6 + "$",
        "window_class": r"window_class (\w+) (\d+) (\d+)$",
        "buffers": r"buffers (\d+) (\d+) (\d+) (\d+) (\d+)$",
        "tree": r"tree (\w+)" + r" (\d+)" * 7 + r" ([\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+|none) (-?[\d.]+|none)$",
        "tree_masters": r"tree_masters (\w+)((?: \w+ \d+)*)$",
    }
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        key = line.split(" ", 1)[0]
        found = re.match(patterns[key], line) if key in patterns else None
        if not found:
            stop("%s line %d cannot be read: %r" % (path, number, line[:100]))
        values = found.groups()
        if key == "clock":
            figures["clock"][values[0]] = [int(values[1])] + [float(v) for v in values[2:]]
        elif key == "derated_spread":
            figures["derated_spread"][values[0]] = float(values[1])
        elif key == "skew":
            figures["skew"][values[0]] = [int(values[1])] + [float(v) for v in values[2:]]
        elif key == "sram_lead":
            figures["sram_lead"][values[0]] = [int(values[1]), int(values[2])] + \
                [None if v == "none" else float(v) for v in values[3:]]
        elif key == "design":
            figures["design"] = [int(v) for v in values]
        elif key == "port":
            figures["port"][int(values[0])] = [int(values[1]), int(values[2]), float(values[3]), float(values[4]),
                                               values[5]]
        elif key == "port_path":
            figures["port_path"][int(values[0])] = values[1:]
        elif key == "band_net":
            figures["band_net"].append(values[0])
        elif key == "window_class":
            figures["window_class"][values[0]] = (int(values[1]), int(values[2]))
        elif key == "tree":
            figures["tree"][values[0]] = [int(v) for v in values[1:8]] + [float(v) for v in values[8:11]] + \
                [None if v == "none" else float(v) for v in values[11:]]
        elif key == "tree_masters":
            words = values[1].split()
            figures["tree_masters"][values[0]] = dict(zip(words[0::2], (int(v) for v in words[1::2])))
        else:
            figures[key] = values
    for key in ("corner", "parasitics", "utilization", "cells", "design", "window", "buffers") + \
            (() if placed else ("m7",)):
        if key not in figures:
            stop("%s has no %s line" % (path, key))
    if figures["corner"][0] != corner:
        stop("%s is for corner %s" % (path, figures["corner"][0]))
    for key in ("clock", "derated_spread", "skew", "sram_lead"):
        if sorted(figures[key]) != sorted(CLOCKS):
            stop("%s lacks a %s figure of each clock" % (path, key))
    if sorted(figures["window_class"]) != sorted(WINDOW_CLASSES):
        stop("%s lacks a window file class figure" % path)
    lanes, ports, entries = figures["design"]
    if lanes == 0 or ports == 0:
        stop("%s counts %d lanes and %d read ports" % (path, lanes, ports))
    if lanes_expected is not None and lanes != lanes_expected:
        stop("%s holds %d lanes, %d expected" % (path, lanes, lanes_expected))
    if sorted(figures["port"]) != list(range(ports)) or sorted(figures["port_path"]) != list(range(ports)):
        stop("%s lacks a figure of each of its %d read ports" % (path, ports))
    if sorted(figures["tree"]) != sorted(TREES) or sorted(figures["tree_masters"]) != sorted(TREES):
        stop("%s has trees %s, %s expected" % (path, " ".join(sorted(figures["tree"])) or "none", " ".join(TREES)))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--layout", required=True, help="layout command that runs a Tcl script")
    parser.add_argument("--build", default="build/txs_sampler")
    parser.add_argument("--db", help="database to measure in place of the final one")
    parser.add_argument("--out", default="build/own")
    parser.add_argument("--placed", action="store_true",
                        help="measure a placed database on estimated wires, without the M7 figures")
    parser.add_argument("--lanes", type=int, help="number of lanes that the layout must hold")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Find the layout
    database = args.db
    if database is None:
        for name in ("6_final.odb", "5_route.odb"):
            if os.path.exists(os.path.join(args.build, name)):
                database = os.path.join(args.build, name)
                break
        else:
            stop("no 6_final.odb or 5_route.odb in %s" % args.build)
    if not os.path.exists(database):
        stop("no database %s" % database)
    print("layout: %s" % database, flush=True)
    synchronizers = os.path.join(args.build, "synchronizers.txt")
    if not os.path.exists(synchronizers):
        stop("no synchronizer list %s" % synchronizers)

    # Measure each corner in a session of its own
    corners = {}
    for corner, label in (("slow", "SS"), ("fast", "FF")):
        path = os.path.join(args.out, "figures_%s.txt" % corner)
        if os.path.exists(path):
            os.remove(path)
        log_path = os.path.join(args.out, "figures_%s.log" % corner)
        environment = dict(os.environ, FIGURES_CORNER=corner, FIGURES_DB=database, FIGURES_OUT=args.out,
                           FIGURES_SYNCHRONIZERS=synchronizers)
        environment.pop("FIGURES_SPEF", None)
        environment.pop("FIGURES_PLACED", None)
        spef = re.sub(r"\.odb$", "_%s.spef" % label, database)
        if args.placed:
            environment["FIGURES_PLACED"] = "1"
            print("parasitics %s: estimated from the placement" % label, flush=True)
        elif database.endswith("6_final.odb") and os.path.exists(spef) and \
                os.path.getmtime(spef) >= os.path.getmtime(database):
            environment["FIGURES_SPEF"] = spef
            print("parasitics %s: %s from the final stage" % (label, spef), flush=True)
        else:
            print("parasitics %s: extracted here, since the final stage kept none for this database" % label,
                  flush=True)
        print("run %s: %s scripts/layout_figures.tcl" % (label, args.layout), flush=True)
        start = time.time()
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(args.layout) + ["scripts/layout_figures.tcl"], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT)
        lines = open(log_path).read().splitlines()
        errors = [line for line in lines if re.match(r"(Error|\[ERROR)", line)]
        print("  %.0f s, exit %d, log %s" % (time.time() - start, result.returncode, log_path), flush=True)
        if result.returncode != 0 or errors or not os.path.exists(path):
            for line in (errors or lines[-10:]):
                print("  | " + line)
            stop("the %s session did not finish" % label)
        corners[label] = read_figures(path, corner, args.placed, args.lanes)

    slow, fast = corners["SS"], corners["FF"]
    if slow["design"] != fast["design"]:
        stop("the corners count different lanes or read ports")
    rows = []

    def row(name, value_ss, value_ff, limit, ok, target=False):
        if ok is None:
            result = ""
        elif target:
            result = "met" if ok else "missed"
            if not ok:
                missed.append(name)
        else:
            result = "pass" if ok else "FAIL"
            if not ok:
                failures.append(name)
        rows.append((name, value_ss, value_ff, limit, result))

    lanes, ports, entries = slow["design"]
    row("lanes / window file read ports / entries", "%d / %d / %d" % (lanes, ports, entries), "", "", None)

    # Utilization
    utilization, cell_area, macro_area, core_area = (float(v) for v in slow["utilization"])
    row("utilization", "%.2f%%" % utilization, "", "", None)
    row("  cells / SRAMs / core (um2)", "%.0f / %.0f / %.0f" % (cell_area, macro_area, core_area), "", "", None)

    add_clocks(row, slow, fast, args.placed)

    # Threshold mix
    logic, slvt, lvt, rvt, physical = (int(v) for v in slow["cells"])
    if logic == 0:
        stop("no logic cells counted")
    share = 100.0 * slvt / logic
    row("SLVT share of logic cells", "%.2f%% (%d of %d)" % (share, slvt, logic), "", "<= %.0f%%" % SLVT_LIMIT,
        share <= SLVT_LIMIT)
    row("  LVT / RVT / taps and decaps", "%d / %d / %d" % (lvt, rvt, physical), "", "", None)

    # Window file region
    window = [float(v) for v in slow["window"]]
    grouped, grouped_inside, unit, unit_inside = (int(v) for v in window[:4])
    perimeter, shared, west, east, south, north = (int(v) for v in window[8:])
    if unit == 0:
        stop("no window file cells found")
    if perimeter == 0:
        row("window file region", "none", "", "", None)
        failures.append("window file region")
        grouped = 1
        perimeter = 1
    row("window file region (um)", "(%.2f, %.2f) to (%.2f, %.2f)" % tuple(window[4:8]), "", "", None)
    row("window file cells of its group inside", "%.2f%% (%d of %d)" % (100.0 * grouped_inside / grouped,
        grouped_inside, grouped), "", "", None)
    row("window file cells by query inside", "%.2f%% (%d of %d)" % (100.0 * unit_inside / unit, unit_inside, unit),
        "", "", None)
    row("region edge lined by lanes (um)", "%d of %d (%.0f%%)" % (shared, perimeter, 100.0 * shared / perimeter),
        "", "", None)
    row("  west / east / south / north", "%d / %d / %d / %d" % (west, east, south, north), "", "", None)
    add_window_classes(row, slow, unit)

    add_trees(row, slow, fast)

    # Spare cells
    spare_figures.measure(row, args.layout, database, args.out, stop)

    # M7
    if args.placed:
        add_ports(rows, row, slow, fast, "longest net, half perimeter")
        report(rows, slow, fast, database, failures, args.out)
        return
    tracks, used, reserved, bands, blockages, matched, nets, in_band = (int(v) for v in slow["m7"])
    if tracks == 0:
        stop("no M7 tracks")
    row("M7 tracks with signal metal", "%.2f%% (%d of %d)" % (100.0 * used / tracks, used, tracks), "",
        "<= %.2f%%" % (100 * M7_LIMIT), used <= M7_LIMIT * tracks)
    row("M7 tracks inside the bands", "%.2f%% (%d)" % (100.0 * reserved / tracks, reserved), "", "", None)
    row("M7 bands in the settings / as blockages", "%d / %d, %d matched" % (bands, blockages, matched), "",
        "all match", bands > 0 and bands == blockages == matched)
    row("signal nets with M7 metal in a band", "%d of %d on M7" % (in_band, nets), "", "0", in_band == 0)

    # Read ports
    add_ports(rows, row, slow, fast, "longest routed net")
    report(rows, slow, fast, database, failures, args.out)


# ---- Clock figures: begin ----

CLOCKS = ("core_clk", "ring_clk")
SKEW_TARGET = 40.0


def add_clocks(row, slow, fast, placed):
    for clock in CLOCKS:
        for label, index in (("insertion min", 1), ("insertion mean", 3), ("insertion max", 2)):
            row("%s %s (ps)" % (clock, label), "%.1f" % slow["clock"][clock][index],
                "%.1f" % fast["clock"][clock][index], "", None)
        skew_ss, skew_ff = slow["skew"][clock][3], fast["skew"][clock][3]
        if placed:
            row("%s skew, nominal, flops (ps)" % clock, "%.1f" % skew_ss, "%.1f" % skew_ff, "no tree yet", None)
        else:
            row("%s skew, nominal, flops (ps)" % clock, "%.1f" % skew_ss, "%.1f" % skew_ff,
                "<= %.0f target" % SKEW_TARGET, max(skew_ss, skew_ff) <= SKEW_TARGET, target=True)
        row("  nominal arrival min / max (ps)", "%.1f / %.1f" % tuple(slow["skew"][clock][1:3]),
            "%.1f / %.1f" % tuple(fast["skew"][clock][1:3]), "", None)
        row("  flop clock pins", "%d" % slow["skew"][clock][0], "%d" % fast["skew"][clock][0], "", None)
        srams, pairs = slow["sram_lead"][clock][:2]
        if srams:
            row("%s SRAM clock lead, intended (ps)" % clock,
                "%.1f / %.1f / %.1f" % tuple(slow["sram_lead"][clock][2:]),
                "%.1f / %.1f / %.1f" % tuple(fast["sram_lead"][clock][2:]), "", None)
            row("  min / mean / max over SRAMs' input registers", "%d SRAMs, %d registers" % (srams, pairs), "",
                "", None)
        else:
            row("%s SRAM clock lead, intended" % clock, "no SRAMs", "", "", None)
        row("%s derated spread (ps)" % clock, "%.1f" % slow["derated_spread"][clock],
            "%.1f" % fast["derated_spread"][clock], "", None)
        row("  register and SRAM clock pins", "%d" % slow["clock"][clock][0], "%d" % fast["clock"][clock][0], "",
            None)

# ---- Clock figures: end ----


# ---- Window file query by class: begin ----

WINDOW_CLASSES = {
    "registers": "registers and clock gates",
    "logic": "read and write logic of the netlist",
    "read_repeaters": "repeaters on the read nets to the lanes",
    "file_buffers": "buffers inside its own logic",
    "trees": "scan enable and reset tree buffers",
    "scan_path": "buffers on the scan path",
    "scan_enable": "scan enable buffers",
    "write_buffers": "buffers on nets into the file",
    "rebuilt_logic": "logic rebuilt by timing repair",
    "clock": "clock tree buffers",
}


def add_window_classes(row, slow, unit):
    classes = slow["window_class"]
    total = sum(inside + outside for inside, outside in classes.values())
    if total != unit:
        stop("the window file classes hold %d cells, the query %d" % (total, unit))
    row("window file cells by query and class", "inside / outside", "", "", None)
    for key, label in WINDOW_CLASSES.items():
        inside, outside = classes[key]
        if key == "registers":
            row("  " + label, "%d / %d" % (inside, outside), "", "0 outside", outside == 0)
        else:
            row("  " + label, "%d / %d" % (inside, outside), "", "", None)

# ---- Window file query by class: end ----


# ---- Scan enable and reset trees: begin ----

TREES = ("scan_en_tree", "core_reset_tree", "ring_reset_tree")
SLEW_LIMIT = 320.0
# Hold buffers, named hold<N> by the repair. The limit was seen to fail on the
# layout of release 1.1, which holds 7,230 of them.
HOLD_BUFFER_LIMIT = 4000


def add_trees(row, slow, fast):
    tree, clock, hold, repair, port = (int(v) for v in slow["buffers"])
    row("buffers added: trees / clock / hold / other repair / ports",
        "%d / %d / %d / %d / %d" % (tree, clock, hold, repair, port), "", "", None)
    row("hold buffers", "%d" % hold, "", "<= %d" % HOLD_BUFFER_LIMIT, hold <= HOLD_BUFFER_LIMIT)
    for name in TREES:
        sinks, inverted, levels, buffers, foreign, resized, fanout, slew_ss, settle_ss, earliest_ss, setup, hold = \
            slow["tree"][name]
        slew_ff, settle_ff, earliest_ff = fast["tree"][name][7:10]
        masters = ", ".join("%d %s" % (count, master) for master, count in sorted(slow["tree_masters"][name].items()))
        row(name, "%d sinks (%d inverted), %d levels" % (sinks, inverted, levels), "", "", None)
        row("  buffers", "%d (%s)" % (buffers, masters or "none"), "", "", None)
        row("  repair cells on the tree", "%d" % foreign, "", "0", foreign == 0 and levels > 0)
        row("  tree cells sized off the list", "%d" % resized, "", "0", resized == 0)
        row("  max fanout", "%d" % fanout, "", "", None)
        row("  max sink slew (ps)", "%.1f" % slew_ss, "%.1f" % slew_ff, "<= %.0f" % SLEW_LIMIT,
            max(slew_ss, slew_ff) <= SLEW_LIMIT)
        row("  settle time, earliest sink (ps)", "%.1f, %.1f" % (settle_ss, earliest_ss),
            "%.1f, %.1f" % (settle_ff, earliest_ff), "", None)
        if setup is not None or hold is not None:
            slacks = ["/".join("none" if v is None else "%.1f" % v for v in corner["tree"][name][10:])
                      for corner in (slow, fast)]
            row("  setup / hold slack through it (ps)", slacks[0], slacks[1], "", None)

# ---- Scan enable and reset trees: end ----


def add_ports(rows, row, slow, fast, length):
    for port in range(slow["design"][1]):
        count, outputs, slack_ss, longest, net = slow["port"][port]
        slack_ff = fast["port"][port][2]
        row("read port %d worst setup slack (ps)" % port, "%.1f" % slack_ss, "%.1f" % slack_ff, "", None)
        row("read port %d %s (um)" % (port, length), "%.2f (%s)" % (longest, net), "", "", None)
        row("  nets / outputs", "%d / %d" % (count, outputs), "", "", None)


def report(rows, slow, fast, database, failures, out):
    # Print and write the table
    header = ("figure", "SS", "FF", "limit", "result")
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(5)]
    lines = ["Layout figures of %s" % database,
             "Parasitics: SS %s, FF %s" % (slow["parasitics"][0], fast["parasitics"][0]), ""]
    lines.append("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    lines.append("  ".join("-" * w for w in widths))
    for entry in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(entry, widths)).rstrip())
    lines.append("")
    lines.append("Worst read-port paths at SS:")
    for port in range(slow["design"][1]):
        lines.append("  port %d: %s -> %s" % (port, *slow["port_path"][port]))
    if slow["band_net"]:
        lines.append("Signal nets in the M7 bands (first 20): " + " ".join(slow["band_net"]))
    if missed:
        lines.append("Targets missed, listed and not failed: " + "; ".join(missed))
    lines.append("")
    lines.append("layout figures: %s (%d limits violated, %d targets missed)" %
                 ("PASS" if not failures else "FAIL", len(failures), len(missed)))
    print("\n".join(lines), flush=True)
    with open(os.path.join(out, "figures.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
