"""Spare cell figures

Reads a layout database in the layout tool with scripts/spare_figures.tcl,
which lists every logic cell by its centre and every spare cell (named with
spare_prefix of flow/config.tcl) with its kind, whether it is fixed and kept
from repair, and whether it is free: each of its inputs on a net that a spare
tie-low cell drives, and no output that drives anything. layout_figures.py
adds these figures to its table:

- the spares of each kind, free against placed, and the tie cells
- whether every spare is fixed and dont_touch
- for each unit, the farthest that any of its cells lies from a free spare of
  each kind, as the Manhattan distance between cell centres, against the
  reach of the specification (spare_reach in flow/config.tcl)

The units are those of the layout picture, matched on instance names by the
patterns of UNITS in flow/picture.py, with the cells that match none as other
logic. The whole table of distances, unit by kind, goes to
build/own/spare_distances.txt.

A violated reach, a kind without any free spare or a spare that is not fixed
and kept fails the figures. It was seen to fail on a doctored copy of the
final database (build/own/bad_spares.odb) in which the NAND2x1 spares of nine
clusters, a block of three by three in the west logic, had their inputs moved
to a net of their own, as an ECO would: 58 of 67 NAND2x1 spares were counted
free, and the lanes' and other logic's farthest cells from a free NAND2x1
lay 39.6 um away and the configuration's 33.5 um, three violations.
"""

import ast
import os
import re
import shlex
import subprocess
import time

import numpy

OTHER = "other logic"


def load_units(path):
    """Take the units and their name patterns from the picture's UNITS list."""
    tree = ast.parse(open(path).read(), path)
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(target, "id", None) == "UNITS" for target in node.targets):
            return [(entry[0], re.compile(entry[1])) for entry in ast.literal_eval(node.value)]
    return None


def read_cells(path, stop):
    reach, kinds, cells, spares = None, None, [], []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            if words[0] == "reach" and len(words) == 2:
                reach = float(words[1])
            elif words[0] == "kinds":
                kinds = words[1:]
            elif words[0] == "cell" and len(words) == 4:
                cells.append((words[1].replace("\\", ""), float(words[2]), float(words[3])))
            elif words[0] == "spare" and len(words) == 8:
                spares.append((words[1], words[2], float(words[3]), float(words[4]),
                               words[5] == "1", words[6] == "1", words[7] == "1"))
            else:
                raise ValueError
        except (IndexError, ValueError):
            stop("%s line %d cannot be read: %r" % (path, number, line.strip()[:100]))
    if reach is None or not kinds or not cells:
        stop("%s lacks the reach, the kinds or the cells" % path)
    return reach, kinds, cells, spares


def measure(row, layout, database, out, stop):
    """Run the layout session, then add the spare rows through row()."""
    units = load_units("flow/picture.py")
    if not units:
        stop("flow/picture.py has no UNITS list")

    # List the cells and spares in a session of their own
    path = os.path.join(out, "spare_cells.txt")
    if os.path.exists(path):
        os.remove(path)
    log_path = os.path.join(out, "spare_figures.log")
    environment = dict(os.environ, FIGURES_DB=database, FIGURES_OUT=out)
    print("run spares: %s scripts/spare_figures.tcl" % layout, flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(layout) + ["scripts/spare_figures.tcl"], env=environment,
                                stdout=log, stderr=subprocess.STDOUT)
    lines = open(log_path).read().splitlines()
    errors = [line for line in lines if re.match(r"(Error|\[ERROR)", line)]
    print("  %.0f s, exit %d, log %s" % (time.time() - start, result.returncode, log_path), flush=True)
    if result.returncode != 0 or errors or not os.path.exists(path):
        for line in (errors or lines[-10:]):
            print("  | " + line)
        stop("the spare session did not finish")
    reach, kinds, cells, spares = read_cells(path, stop)
    if not spares:
        stop("no spare cells in %s" % database)

    # Count the spares by kind
    ties = [spare for spare in spares if spare[1].startswith("TIELO")]
    gates = [spare for spare in spares if not spare[1].startswith("TIELO")]
    unknown = sorted({spare[1] for spare in gates} - set(kinds))
    kept = sum(1 for spare in spares if spare[5] and spare[6])
    row("spare cells fixed and dont_touch", "%d of %d" % (kept, len(spares)), "", "all", kept == len(spares))
    for kind in kinds + unknown:
        placed = [spare for spare in gates if spare[1] == kind]
        free = [spare for spare in placed if spare[4]]
        row("spare %s free / placed" % kind, "%d / %d" % (len(free), len(placed)), "", "> 0", len(free) > 0)
    row("spare tie cells", "%d" % len(ties), "", "", None)

    # Sort the cells into units
    members = {name: [] for name, _ in units}
    members[OTHER] = []
    for name, x, y in cells:
        for unit, pattern in units:
            if pattern.match(name):
                members[unit].append((name, x, y))
                break
        else:
            members[OTHER].append((name, x, y))

    # Measure each unit's farthest cell from the nearest free spare of each kind
    table = []
    for unit, entries in members.items():
        if not entries:
            row("unit %s: no cells" % unit, "", "", "", None)
            continue
        points = numpy.array([(x, y) for _, x, y in entries])
        worst = (-1.0, None, None)
        distances = {}
        for kind in kinds:
            free = numpy.array([(spare[2], spare[3]) for spare in gates if spare[1] == kind and spare[4]])
            if not len(free):
                distances[kind] = float("inf")
                worst = (float("inf"), kind, "")
                continue
            nearest = numpy.full(len(points), numpy.inf)
            for first in range(0, len(free), 16):
                block = free[first:first + 16]
                span = numpy.abs(points[:, None, :] - block[None, :, :]).sum(axis=2).min(axis=1)
                nearest = numpy.minimum(nearest, span)
            index = int(nearest.argmax())
            distances[kind] = float(nearest[index])
            if nearest[index] > worst[0]:
                worst = (float(nearest[index]), kind, entries[index][0])
        table.append((unit, len(entries), distances))
        row("unit %s: farthest cell from a free spare (um)" % unit,
            "%.1f (%s, %s)" % (worst[0], worst[1], worst[2]), "", "<= %.1f" % reach, worst[0] <= reach)

    # Write the whole table
    with open(os.path.join(out, "spare_distances.txt"), "w") as handle:
        handle.write("Farthest cell of each unit from a free spare of each kind, Manhattan, um (%s)\n" % database)
        handle.write("%-18s %7s" % ("unit", "cells") + "".join(" %8s" % kind for kind in kinds) + "\n")
        for unit, count, distances in table:
            handle.write("%-18s %7d" % (unit, count) + "".join(" %8.1f" % distances[kind] for kind in kinds) + "\n")
