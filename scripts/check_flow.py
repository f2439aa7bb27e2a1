#!/usr/bin/env python3
"""Layout flow gate

Reads the reports that the layout tool wrote for one stage (flow/report.tcl,
one session for each mode and corner) and fails on what the next stages and
sign-off cannot live with:

- an endpoint without a constraint (check_setup), other than an input port
  that drives nothing, and any other gap that check_setup reports; the clock
  pins of spare flops (--spares, an instance pattern), which are tied low and
  so unclocked, are noted instead
- a constraint that matches nothing while the SDC is read
- a macro that overlaps another, lies off the manufacturing grid or outside
  the die, or is not placed
- an illegal standard-cell placement (check_placement)
- an unconnected supply pin, or a supply net that fails check_power_grid
- a signal net with pins and no wire, or a wiring fault
- a design-rule violation, in the router's own report or in a fresh check
- negative setup or hold slack in any mode at any corner, unless a row of
  sign-off's pending list names it (NAME:slack:setup/func/SS, or the project's
  own check name flow_slack in place of slack)
- a worst slew less than --slew-margin-ps inside its limit in any mode at any
  corner, unless a pending row names it (NAME:electrical:slew/func/SS, or
  flow_slew in place of electrical); the margin covers the sign-off's own
  extraction, which read 9 ps above the layout tool's on one net

A report that is missing, cut short or holds a line that this script does not
know fails the gate too. Run it after flow/report.tcl, as make flowcheck does:

    python3 scripts/check_flow.py --reports build/txs_sampler/reports/5_route \\
        --router-drc build/txs_sampler/5_route_drc.rpt

It was seen to fail (exit 1) on a doctored copy of the routed reports under
build/, with each fault reported: a warning for an SDC port that matched
nothing, a setup slack of -7.5 ps (a note instead, once a pending row named
it), a register input added to the unconstrained endpoints, one macro moved
onto its neighbour and another out of the die, an open supply pin and a
router violation. A copy with a session log removed and the layout report cut
short failed as well. A copy of the reports of the layout with spare cells,
in which one unclocked pin had been renamed from a spare flop's to a
functional flop's, failed on that pin alone. A copy of the final reports of
the 8-lane layout with the worst slew at SS set to 315.7 ps failed on it (a
note once a pending row named it), and one with the slew line taken out of a
session log failed on that session.
"""

import argparse
import fnmatch
import itertools
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
# Warnings of read_sdc that name something that is not in the design
UNMATCHED = re.compile(r"\[WARNING STA-0(3[0-9][0-9]|45[0-9])\].*not found")
# Warnings of read_sdc that are known and harmless
KNOWN_SDC_WARNINGS = {
    "STA-9736": "a delay without -clock, which the reset inputs use on purpose",
}

failures = []
passes = []
notes = []


def report(ok, text):
    print(("PASS " if ok else "FAIL ") + text, flush=True)
    (passes if ok else failures).append(text)


def note(text):
    print("note " + text, flush=True)
    notes.append(text)


def read_lines(path, what):
    if not os.path.isfile(path):
        report(False, f"{what}: {path} is missing")
        return None
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def read_pending(path, design, checks=("slack", "flow_slack")):
    rows = []
    if not os.path.isfile(path):
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            parts = words[0].split(":")
            if len(parts) < 2 or not fnmatch.fnmatchcase(design, parts[0]):
                continue
            if parts[1] not in checks:
                continue
            rows.append((words[0], parts[2] if len(parts) > 2 else "*"))
    return rows


def pending_row(rows, item):
    for key, pattern in rows:
        if fnmatch.fnmatchcase(item, pattern):
            return key
    return None


def check_session(folder, mode, corner, pending, slew_pending, slew_margin):
    """The session log: SDC warnings, slack and the dangling inputs."""
    name = f"{mode}/{corner}"
    lines = read_lines(os.path.join(folder, f"{mode}_{corner}.log"), f"session {name}")
    if lines is None:
        return set()
    values = {}
    dangling = set()
    in_sdc = False
    unmatched, unknown = [], []
    for line in lines:
        if line.startswith("report: read_sdc begin"):
            in_sdc = True
        elif line.startswith("report: read_sdc end"):
            in_sdc = False
        elif in_sdc and "[WARNING" in line:
            code = re.search(r"\[WARNING (\S+)\]", line).group(1)
            if UNMATCHED.search(line):
                unmatched.append(line.strip())
            elif code not in KNOWN_SDC_WARNINGS:
                unknown.append(line.strip())
        elif in_sdc and "[ERROR" in line:
            unknown.append(line.strip())
        match = re.match(r"report: (setup_wns|setup_tns|hold_wns|hold_tns) (\S+)$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
        match = re.match(r"report: slew_worst (\S+) limit (\S+)$", line)
        if match:
            values["slew_worst"], values["slew_limit"] = float(match.group(1)), float(match.group(2))
        match = re.match(r"report: inputs_without_load (\d+)(.*)$", line)
        if match:
            dangling = set(match.group(2).split())
            if len(dangling) != int(match.group(1)):
                report(False, f"session {name}: the list of inputs without load is cut short")
    for line in unmatched:
        report(False, f"sdc {name}: a constraint matches nothing: {line}")
    for line in unknown:
        report(False, f"sdc {name}: unknown warning while reading the SDC: {line}")
    if not unmatched and not unknown:
        report(True, f"sdc {name}: every name in the SDC matched")
    missing = [key for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "slew_worst") if key not in values]
    if missing:
        report(False, f"session {name}: no {', '.join(missing)} in the log (the session did not finish)")
        return dangling
    for kind in ("setup", "hold"):
        wns, tns = values[f"{kind}_wns"], values[f"{kind}_tns"]
        item = f"{kind}/{mode}/{corner}"
        text = f"slack {item}: worst {wns:.1f} ps, total {tns:.1f} ps"
        if wns >= 0:
            report(True, text)
        elif (row := pending_row(pending, item)):
            note(f"{text}, pending as {row}")
        else:
            report(False, text)
    slew, limit = values["slew_worst"], values["slew_limit"]
    item = f"slew/{mode}/{corner}"
    text = f"slew {item}: worst {slew:.1f} ps against {limit - slew_margin:.1f} ps ({limit:.1f} ps less {slew_margin:.1f} ps)"
    if slew <= limit - slew_margin:
        report(True, text)
    elif (row := pending_row(slew_pending, item)):
        note(f"{text}, pending as {row}")
    else:
        report(False, text)
    return dangling


def check_setup(folder, mode, corner, dangling, spares):
    name = f"{mode}/{corner}"
    lines = read_lines(os.path.join(folder, f"{mode}_{corner}.check_setup.rpt"), f"check_setup {name}")
    if lines is None:
        return
    heading, listed, problems = None, {}, []
    for line in lines:
        if not line.strip():
            continue
        match = re.match(r"Warning: There (?:are|is) (\d+) (.+?)\.$", line)
        if match:
            heading = match.group(2)
            listed[heading] = [int(match.group(1)), []]
        elif line.startswith("  ") and heading:
            listed[heading][1].append(line.strip())
        else:
            problems.append(line)
    for line in problems:
        report(False, f"check_setup {name}: line not understood: {line}")
    for heading, (count, names) in listed.items():
        if "unconstrained endpoint" in heading:
            real = [each for each in names if each not in dangling]
            if len(names) != count:
                report(False, f"check_setup {name}: {count} {heading}, but {len(names)} listed")
            elif real:
                report(False, f"check_setup {name}: {len(real)} unconstrained endpoints, such as {', '.join(real[:5])}")
            else:
                note(f"check_setup {name}: {count} unconstrained endpoints are input ports that drive nothing")
        elif "unclocked register" in heading and spares:
            real = [each for each in names
                    if not (each.endswith("/CLK") and fnmatch.fnmatchcase(each[:-4], spares))]
            if len(names) != count:
                report(False, f"check_setup {name}: {count} {heading}, but {len(names)} listed")
            elif real:
                report(False, f"check_setup {name}: {len(real)} unclocked register pins, such as {', '.join(real[:5])}")
            else:
                note(f"check_setup {name}: {count} unclocked register pins are clock pins of tied spare flops")
        else:
            report(False, f"check_setup {name}: {count} {heading}: {', '.join(names[:5])}")
    if not problems and all("unconstrained endpoint" in each or ("unclocked register" in each and spares)
                            for each in listed):
        report(True, f"check_setup {name}: no unconstrained endpoint and no other gap")


def check_unconstrained(folder, mode, corner):
    """report_checks -unconstrained -format end: every endpoint line has a slack."""
    name = f"{mode}/{corner}"
    lines = read_lines(os.path.join(folder, f"{mode}_{corner}.unconstrained.rpt"), f"report_checks {name}")
    if lines is None:
        return
    ends, odd = 0, []
    for line in lines:
        text = line.strip()
        if not text or set(text) == {"-"} or re.match(r"(Required\s+Actual|Endpoint\s+Delay)", text):
            continue
        if re.match(r"(max|min)_delay/(setup|hold) group ", text):
            continue
        if re.search(r"\s-?\d+\.\d+\s+-?\d+\.\d+\s+-?\d+\.\d+ \((MET|VIOLATED)\)$", text):
            ends += 1
            continue
        odd.append(text)
    for text in odd:
        report(False, f"report_checks -unconstrained {name}: unconstrained or unread line: {text}")
    if not odd:
        report(True, f"report_checks -unconstrained {name}: {ends} endpoints listed, all with a required time")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_layout(folder, router_drc):
    lines = read_lines(os.path.join(folder, "layout.rpt"), "layout checks")
    if lines is None:
        return
    if not lines or lines[-1] != "end":
        report(False, "layout checks: the report is cut short")
    die, grid, macros = None, None, []
    values, supply_open, unrouted, grids = {}, [], [], {}
    drc_files = []
    for line in lines:
        try:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "die":
                die = list(map(int, words[1:5]))
            elif key == "manufacturing_grid":
                grid = int(words[1])
            elif key == "macro":
                macros.append((words[1], words[2], words[3], words[4], list(map(int, words[5:9]))))
            elif key == "supply_pins":
                values["supply_pins"], values["supply_open"] = int(words[1]), int(words[3])
            elif key == "supply_open":
                supply_open.append(words[1])
            elif key == "power_grid":
                grids[words[1]] = words[2]
            elif key == "nets_routed":
                values["routed"], values["unrouted"] = int(words[1]), int(words[3])
            elif key == "unrouted":
                unrouted.append(words[1])
            elif key == "wiring_faults":
                values["wiring_faults"] = int(words[1])
            elif key == "placement":
                values["placement"] = words[1]
            elif key in ("drc_report", "router_drc_report"):
                drc_files.append((key, words[1]))
            elif key == "end":
                pass
            else:
                report(False, f"layout checks: line not understood: {line}")
        except (IndexError, ValueError):
            report(False, f"layout checks: line not understood: {line}")

    # Macros
    if die is None or grid is None or not macros:
        report(False, "macros: the die, the grid or the macro list is missing")
    else:
        for name, master, orient, status, box in macros:
            problems = []
            if status not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
                problems.append(f"status {status}")
            if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                problems.append("outside the die")
            if any(value % grid for value in box):
                problems.append(f"off the {grid}-unit grid")
            report(not problems, f"macro {name} ({master} {orient}): {', '.join(problems) or 'placed, on grid, inside the die'}")
        clashes = [(a[0], b[0]) for a, b in itertools.combinations(macros, 2) if overlaps(a[4], b[4])]
        for a, b in clashes:
            report(False, f"macros {a} and {b} overlap")
        if not clashes:
            report(True, f"macros: none of {len(macros)} overlap")

    # Placement of the standard cells
    if values.get("placement") is None:
        report(False, "placement: no result of check_placement")
    else:
        report(values["placement"] == "pass", f"placement: check_placement {values['placement']}")

    # Supplies
    if "supply_pins" not in values:
        report(False, "supply pins: no count in the report")
    else:
        ok = values["supply_open"] == 0 and not supply_open
        report(ok, f"supply pins: {values['supply_open']} of {values['supply_pins']} unconnected"
               + (f", such as {', '.join(supply_open[:5])}" if supply_open else ""))
    for net in ("VDD", "VSS"):
        if net not in grids:
            report(False, f"power grid {net}: not checked")
        else:
            report(grids[net] == "pass", f"power grid {net}: check_power_grid {grids[net]}")

    # Routing
    if "routed" not in values or "wiring_faults" not in values:
        report(False, "routing: no net count or wiring check in the report")
    else:
        report(values["unrouted"] == 0, f"routing: {values['unrouted']} of {values['routed'] + values['unrouted']} "
               f"signal nets have no wire" + (f", such as {', '.join(unrouted[:5])}" if unrouted else ""))
        report(values["wiring_faults"] == 0, f"routing: {values['wiring_faults']} wiring faults")

    # Design rules
    if router_drc:
        drc_files.append(("router_drc_report", router_drc))
    if not any(key == "drc_report" for key, _ in drc_files):
        report(False, "drc: no fresh check in the report")
    for key, path in dict((path, (key, path)) for key, path in drc_files).values():
        lines = read_lines(path, key.replace("_", " "))
        if lines is None:
            continue
        count, odd = 0, []
        for line in lines:
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                count += 1
            elif not re.match(r"(srcs:|bbox\s*=|congestion information:|comment:)", text):
                odd.append(text)
        if odd:
            report(False, f"drc {path}: {len(odd)} lines not understood, such as: {odd[0]}")
        else:
            report(count == 0, f"drc {path}: {count} violations")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--reports", required=True, help="folder of flow/report.tcl's reports for one stage")
    parser.add_argument("--router-drc", help="the router's own violation report")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--design", default="txs_sampler")
    parser.add_argument("--spares", help="instance pattern of the spare cells, whose flops are unclocked")
    parser.add_argument("--slew-margin-ps", type=float, default=10.0,
                        help="how far inside its limit the worst slew must stay")
    args = parser.parse_args()

    print(f"flow gate on {args.reports}", flush=True)
    pending = read_pending(args.pending, args.design)
    slew_pending = read_pending(args.pending, args.design, ("electrical", "flow_slew"))
    for mode, corner in itertools.product(MODES, CORNERS):
        dangling = check_session(args.reports, mode, corner, pending, slew_pending, args.slew_margin_ps)
        check_setup(args.reports, mode, corner, dangling, args.spares)
        check_unconstrained(args.reports, mode, corner)
    check_layout(args.reports, args.router_drc)

    print(f"flow gate: {len(passes)} passed, {len(failures)} failed, {len(notes)} notes", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
