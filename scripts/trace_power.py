#!/usr/bin/env python3
# Workload power by group and unit

import argparse
import collections
import itertools
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import picture  # noqa: E402

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
REPAIR_BUFFER = re.compile(r"^(rebuffer|split|load_slew|fanout|port_buffer_|wire|max_length)\d+$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
# Clock slew at which the clock pin tables are read: the leaves' slews at TT
# stay under the sign-off's 28.6 ps, and the tables change by about 2% from
# 10 to 40 ps
CLOCK_SLEW_PS = 20.0


def stop(text):
    print("trace power: FAIL " + text, flush=True)
    sys.exit(1)


def read_instances(path):
    if not os.path.exists(path):
        stop(f"{path} is missing")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            stop(f"{path} has an unknown header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                stop(f"{path} line {number} cannot be read")
            rows.append((fields[0], fields[1], *[float(value) for value in fields[2:]]))
    return rows


def read_activity(path):
    """Read the toggle rate per second and the duty of every pin and port."""
    if not os.path.exists(path):
        stop(f"{path} is missing")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
            elif line.startswith("set "):
                stop(f"{path}: cannot read {line[:80]!r}")
    if not activity:
        stop(f"{path} holds no activity")
    return activity


def interpolate(index, values, point):
    if len(values) == 1:
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if point <= high or high == index[-1]:
            return first + (second - first) * (point - low) / (high - low)
    return values[-1]


def clock_pin_tables(path, cells):
    """Read the internal power groups of the clock pin of each named cell: a
    list of (when, energy per transition in fJ, the mean of rise and fall at
    the clock slew) a cell."""
    tables = {}
    stack = []
    cell = group = table = index = collecting = None
    quoted = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if collecting is not None:
                collecting += re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.replace("\\", ""))
                if text.startswith(")"):
                    group[table] = interpolate(index or [0.0], [float(value) for value in collecting], CLOCK_SLEW_PS)
                    collecting = None
                continue
            # Strip quoted text, which can run over several lines
            pieces = text.split('"')
            bare = "".join(piece for number, piece in enumerate(pieces) if (number % 2 == 0) != quoted)
            quoted = quoted != (len(pieces) % 2 == 0)
            opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
            if opened and bare.count("{") == 1 and "}" not in bare:
                kind, name = opened.group(1), opened.group(2).strip()
                stack.append((kind, name))
                path_kinds = [entry for entry in stack]
                if kind == "cell":
                    cell = name if name in cells else None
                elif cell and kind == "internal_power" and ("pin", "CLK") in path_kinds:
                    group = {"when": None, "rise": 0.0, "fall": 0.0}
                    tables.setdefault(cell, []).append(group)
                elif group is not None and kind in ("rise_power", "fall_power"):
                    table = kind.split("_")[0]
                    index = None
                continue
            if "{" in bare or "}" in bare:
                stack += [("other", "")] * bare.count("{")
                for _ in range(bare.count("}")):
                    if not stack:
                        stop(f"{path}: a group closes that never opened")
                    kind, name = stack.pop()
                    if kind == "internal_power":
                        group = None
                    elif kind in ("rise_power", "fall_power"):
                        table = None
                    elif kind == "cell":
                        cell = None
                continue
            if group is None:
                continue
            if table is None and text.startswith("when"):
                group["when"] = re.search(r'"(.*)"', text).group(1)
            elif table and text.startswith("index_1"):
                index = [float(value) for value in re.search(r'"(.*)"', text).group(1).split(",")]
            elif table and text.startswith("values"):
                collecting = re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.split("(", 1)[1].replace("\\", ""))
                if text.endswith(");"):
                    group[table] = interpolate(index or [0.0], [float(value) for value in collecting], CLOCK_SLEW_PS)
                    collecting = None
    if stack:
        stop(f"{path}: the groups do not close")
    for groups in tables.values():
        for group in groups:
            group["energy"] = (group["rise"] + group["fall"]) / 2
    return tables


def when_probability(expression, duties):
    """Chance that a when condition holds, its pins independent with the
    duties given, as the sign-off's power engine weights the groups."""
    if expression is None:
        return 1.0
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    if re.search(r"[^\w\s()]", code):
        stop(f"cannot read the when condition {expression!r}")
    if "+" not in expression:
        chance = 1.0
        for literal in re.findall(r"!?\w+", expression):
            duty = duties.get(literal.lstrip("!"), 0.5)
            chance *= (1 - duty) if literal.startswith("!") else duty
        return chance
    compiled = compile(code, "when", "eval")
    chance = 0.0
    for values in itertools.product((False, True), repeat=len(names)):
        state = dict(zip(names, values))
        if eval(compiled, {}, state):
            weight = 1.0
            for name, value in state.items():
                duty = duties.get(name, 0.5)
                weight *= duty if value else 1 - duty
            chance += weight
    return chance


def folded(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def table(handle, title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else \
        [len(cell) for cell in header]
    lines = [title, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    handle.write("\n".join(lines) + "\n\n")
    print("\n".join(lines) + "\n", flush=True)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off's workload power into groups and units")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the layout")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout, for the units")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib-dir", required=True, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--sram-mw", type=float, required=True, help="read power that sign-off adds to each SRAM")
    parser.add_argument("--clock-pins", help="clock pin table of scripts/trace_clock.tcl, for the flops' clock gates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    frequency = 1e12 / args.period_ps
    rows = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    print(f"trace power: {len(rows)} instances read", flush=True)
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    print(f"trace power: {len(activity)} pin activities read", flush=True)
    if not os.path.exists(args.def_path):
        stop(f"{args.def_path} is missing")
    _, outputs = picture.read_library(args.lef)
    classes = picture.classify(picture.read_def(args.def_path), outputs)
    print(f"trace power: {len(classes)} cells placed in units from {args.def_path}", flush=True)

    # Read the clock gate above each flop, where the clock trace has run
    gates = {}
    if args.clock_pins:
        if not os.path.exists(args.clock_pins):
            stop(f"{args.clock_pins} is missing")
        with open(args.clock_pins) as handle:
            handle.readline()
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                gates[fields[0].rsplit("/", 1)[0]] = fields[7]

    # Read the clock pin energy of every flop cell in use from the TT libraries
    flop_cells = sorted(set(cell for name, cell, *_ in rows if FLOP.match(cell) and not name.startswith("spare_")))
    tables = {}
    for flavour in sorted(set(cell.rsplit("_", 1)[1] for cell in flop_cells)):
        path = os.path.join(args.lib_dir, f"asap7sc7p5t_SEQ_{FLAVOURS[flavour]}_TT_nldm_220123.lib")
        if not os.path.exists(path):
            stop(f"{path} is missing")
        tables.update(clock_pin_tables(path, set(flop_cells)))
    missing = [cell for cell in flop_cells if cell not in tables]
    if missing:
        stop(f"no clock pin power found for {', '.join(missing)}")

    # Sort every instance into its group and estimate each flop's clock pin
    groups = collections.OrderedDict((name, [0, 0.0, 0.0, 0.0]) for name in (
        "clock tree buffers", "clock gates", "flop clock pins (estimate)", "other sequential",
        "combinational logic", "logic rebuilt by repair", "repair buffers", "hold buffers", "SRAMs",
        "spare cells", "physical cells"))
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    flops = []
    unknown_activity = 0
    sram_count = 0
    for name, cell, internal, switching, leakage, total in rows:
        clock_pin = 0.0
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            group = "physical cells"
        elif name.startswith("spare_"):
            group = "spare cells"
        elif cell.startswith("fakeram"):
            group = "SRAMs"
            sram_count += 1
            total += args.sram_mw * 1e-3
        elif name.startswith("clkbuf_"):
            group = "clock tree buffers"
        elif cell.startswith("ICG"):
            group = "clock gates"
        elif re.match(r"^hold\d+$", name):
            group = "hold buffers"
        elif REPAIR_BUFFER.match(name):
            group = "repair buffers"
        elif re.match(r"^remap\d+$", name):
            group = "logic rebuilt by repair"
        elif FLOP.match(cell):
            group = "other sequential"
            clock_rate = activity.get(f"{name}.CLK", (None, None))[0]
            if clock_rate is None:
                unknown_activity += 1
                clock_rate = 0.0
            duties = {pin: activity.get(f"{name}.{pin}", (0.0, 0.5))[1] for pin in ("CLK", "D", "SE", "SI", "QN", "Q",
                                                                                     "SETN", "RESETN")}
            energy = sum(when_probability(entry["when"], duties) * entry["energy"] for entry in tables[cell])
            clock_pin = energy * 1e-15 * clock_rate
            output = activity.get(f"{name}.QN", activity.get(f"{name}.Q", (0.0, 0.0)))[0]
            flops.append({"name": name, "cell": cell, "clock_rate": clock_rate, "output_rate": output,
                          "data_rate": activity.get(f"{name}.D", (0.0, 0.0))[0], "clock_pin": clock_pin,
                          "total": total, "internal": internal, "unit": classes.get(name, "other"),
                          "gate": gates.get(name, "unknown")})
        else:
            group = "combinational logic"
        if group == "other sequential":
            entry = groups["flop clock pins (estimate)"]
            entry[0] += 1
            entry[1] += clock_pin
            entry[3] += clock_pin
        entry = groups[group]
        entry[0] += 1
        entry[1] += internal - clock_pin
        entry[2] += leakage
        entry[3] += total - clock_pin
        if group in ("other sequential", "combinational logic", "logic rebuilt by repair", "clock gates"):
            unit = classes.get(name, "other")
        else:
            unit = group
        units[unit][0] += 1
        units[unit][1] += total
        units[unit][2] += clock_pin
    grand = sum(entry[3] for entry in groups.values())
    table_sum = sum(total for *_, total in rows)

    out = open(args.out, "w")
    out.write(f"Workload power at TT from {os.path.join(args.signoff, 'power', 'instances.tsv')}: table "
              f"{table_sum * 1e3:.2f} mW and {sram_count} SRAMs at {args.sram_mw:g} mW each, {grand * 1e3:.2f} mW; "
              f"core clock {frequency / 1e9:.3f} GHz\n")
    out.write(f"Flop clock pins: the TT Liberty internal power of each flop's CLK pin at a {CLOCK_SLEW_PS:g} ps slew, "
              "each group weighted by the chance of its condition from the pins' workload duties, both supply pins' "
              "groups added, times the pin's toggle rate\n\n")
    if unknown_activity:
        out.write(f"{unknown_activity} flops have no clock pin activity in the activity file; their clock pins are "
                  "counted at 0\n\n")
        print(f"trace power: {unknown_activity} flops without a clock pin activity, counted at 0", flush=True)
    report = os.path.join(args.signoff, "report.json")
    if os.path.exists(report):
        figures = json.load(open(report)).get("figures", {})
        out.write("Sign-off's own split, mW: " + ", ".join(
            f"{key.replace('_power_mw', '')} {figures[key]:.2f}" for key in
            ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw")
            if key in figures) + "\n\n")

    # Check the estimate on the flops whose pins other than the clock never
    # toggle: there the clock pin is all of their internal power
    quiet = [flop for flop in flops if flop["clock_rate"] > 0 and flop["output_rate"] == 0 and flop["data_rate"] == 0
             and flop["internal"] > 0]
    if quiet:
        ratios = sorted(flop["clock_pin"] / flop["internal"] for flop in quiet)
        out.write(f"Check of the estimate: on the {len(quiet)} clocked flops whose D and Q never toggle, the clock pin "
                  f"estimate is {ratios[0]:.3f} to {ratios[-1]:.3f} times their internal power in the table "
                  f"(median {ratios[len(ratios) // 2]:.3f})\n\n")

    # Tabulate the groups
    rows_out = [[name, count, mw(entry_internal), mw(leak), mw(total), f"{100 * total / grand:.1f}"]
                for name, (count, entry_internal, leak, total) in groups.items()]
    rows_out.append(["all", len(rows),
                     mw(sum(entry[1] for entry in groups.values())), mw(sum(entry[2] for entry in groups.values())),
                     mw(grand), "100.0"])
    table(out, "Power by group, mW (the flops' cells are counted once, under other sequential; SRAMs with the added "
          "read power)", ["group", "cells", "internal", "leakage", "total", "%"], rows_out)

    # Tabulate the units, with the flow's cells in groups of their own
    rows_out = [[name, count, mw(total), mw(clock), f"{100 * total / grand:.1f}"]
                for name, (count, total, clock) in sorted(units.items(), key=lambda item: -item[1][1])]
    table(out, "Power by unit, mW (registers and logic by the layout picture's units; flop clock pins included in "
          "total)", ["unit", "cells", "total", "flop clock pins", "%"], rows_out)

    # Tabulate the flops by how often their clock toggles
    full = 2 * frequency
    bands = collections.OrderedDict((label, [0, 0.0]) for label in (
        "full rate, no gate", "full rate, under a gate", "full rate, gate not known", "half to full",
        "a tenth to half", "under a tenth", "never"))
    for flop in flops:
        share = flop["clock_rate"] / full
        if share > 0.999:
            label = {"none": "full rate, no gate", "unknown": "full rate, gate not known"}.get(
                flop["gate"], "full rate, under a gate")
        else:
            label = ("half to full" if share >= 0.5 else "a tenth to half" if share >= 0.1 else
                     "under a tenth" if share > 0 else "never")
        bands[label][0] += 1
        bands[label][1] += flop["clock_pin"]
    table(out, "Flops by clock edges per cycle (full rate: every cycle, ungated or gate always open)",
          ["clock", "flops", "clock pin mW"], [[label, count, mw(power)] for label, (count, power) in bands.items()])

    # Tabulate the busiest registers whose clock runs at the full rate
    busy = collections.defaultdict(lambda: [0, 0.0, 0.0, set(), set()])
    for flop in flops:
        if flop["clock_rate"] / full > 0.999:
            entry = busy[folded(flop["name"])]
            entry[0] += 1
            entry[1] += flop["clock_pin"]
            entry[2] += flop["output_rate"] / frequency
            entry[3].add(flop["unit"])
            entry[4].add(folded(flop["gate"]))
    rows_out = [[name, count, mw(power), f"{changes / count:.3f}", ", ".join(sorted(units_of)), ", ".join(sorted(gate))]
                for name, (count, power, changes, units_of, gate) in
                sorted(busy.items(), key=lambda item: -item[1][1])[:20]]
    table(out, "Registers clocked every cycle, by clock pin power (Q changes a cycle, mean of the group)",
          ["register", "flops", "clock pin mW", "Q changes", "unit", "clock gate"], rows_out)

    # Tabulate the registers whose clock runs far more often than their data
    # changes, with what a clock only on change would save at the clock pin
    idle = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for flop in flops:
        edges = flop["clock_rate"] / 2 / frequency
        changes = flop["output_rate"] / frequency
        entry = idle[folded(flop["name"])]
        entry[0] += 1
        entry[1] += edges
        entry[2] += changes
        entry[3] += flop["clock_pin"]
        if edges > 0:
            entry[4] += flop["clock_pin"] * max(0.0, 1 - changes / edges)
    rows_out = []
    saving = 0.0
    for name, (count, edges, changes, power, saved) in sorted(idle.items(), key=lambda item: -item[1][4]):
        ratio = edges / changes if changes else float("inf")
        if ratio < 4:
            continue
        saving += saved
        if len(rows_out) < 25:
            rows_out.append([name, count, f"{edges / count:.3f}", f"{changes / count:.4f}",
                             "never" if changes == 0 else f"{ratio:.0f}", mw(power), mw(saved)])
    table(out, "Registers whose clock has four or more edges for each change of Q, by the clock pin power a clock "
          f"only on change would save (all such groups: {saving * 1e3:.3f} mW)",
          ["register", "flops", "edges a cycle", "Q changes a cycle", "edges a change", "clock pin mW", "saved mW"],
          rows_out)
    out.close()
    print(f"trace power: written {args.out}", flush=True)


if __name__ == "__main__":
    main()
