#!/usr/bin/env python3
# Perdita-TXS power in a timing view

import argparse
import json
import re
import sys
import textwrap

POWER_UNITS = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3, "1W": 1.0}
CAPACITANCE_UNITS = {"ff": 1e-15, "pf": 1e-12}


def stop(text):
    print("view power: FAIL " + text, flush=True)
    sys.exit(1)


def read_report(path):
    try:
        report = json.load(open(path))
        total = report["Total"]
        macro = report["Macro"]
        return {key: float(total[key]) for key in ("internal", "switching", "leakage")}, float(macro["leakage"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop("cannot read the power report %s: %s" % (path, error))


def number(value):
    text = "%.6g" % value
    return text if "e" not in text else "%.1f" % value


def main():
    parser = argparse.ArgumentParser(description="Add the block's leakage and workload power to its timing view")
    parser.add_argument("--lib", required=True, help="timing view, changed in place")
    parser.add_argument("--leakage", required=True, help="power report at the default activity (JSON)")
    parser.add_argument("--workload", help="power report on the workload's activity (JSON)")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period-ps", type=float, help="clock period of the workload")
    parser.add_argument("--macro", help="macro charged with --macro-mw on top of its own Liberty")
    parser.add_argument("--macro-mw", type=float, default=0.0, help="power added to each instance of --macro")
    parser.add_argument("--netlist", help="netlist in which the instances of --macro are counted")
    args = parser.parse_args()
    if args.workload and not args.period_ps:
        stop("--workload needs --period-ps")
    if args.macro and not (args.netlist and args.macro_mw > 0):
        stop("--macro needs --netlist and a --macro-mw above 0")

    text = open(args.lib).read()
    if re.search(r"\bcell_leakage_power\b|\binternal_power\s*\(", text):
        stop("%s already carries power" % args.lib)
    unit = re.search(r"^\s*leakage_power_unit\s*:\s*\"?(\w+)\"?\s*;", text, flags=re.M)
    capacitance = re.search(r"^\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text, flags=re.M)
    voltage = re.search(r"^\s*voltage_unit\s*:\s*\"1V\"\s*;", text, flags=re.M)
    if not unit or unit.group(1) not in POWER_UNITS:
        stop("no known leakage_power_unit in %s" % args.lib)
    if not capacitance or capacitance.group(2).lower() not in CAPACITANCE_UNITS or not voltage:
        stop("no known capacitive_load_unit and voltage_unit of 1V in %s" % args.lib)
    power_unit = POWER_UNITS[unit.group(1)]
    energy_unit = float(capacitance.group(1)) * CAPACITANCE_UNITS[capacitance.group(2).lower()]
    supplies = re.findall(r"^\s*pg_pin\s*\(\s*\"(\w+)\"\s*\)\s*\{\s*pg_type\s*:\s*(\w+)\s*;", text, flags=re.M)
    power_pins = [name for name, kind in supplies if kind == "primary_power"]
    if len(power_pins) != 1 or not any(kind == "primary_ground" for _, kind in supplies):
        stop("%s has no single primary power pin and a ground pin" % args.lib)

    # Leakage on the cell, after its supply pins
    total, sram = read_report(args.leakage)
    leakage = total["leakage"]
    if leakage <= 0:
        stop("no leakage in %s" % args.leakage)
    note = ("Leakage of the final layout at this corner, %.3f mW, of which the SRAMs give %.3f mW from "
            "their typical view." % (leakage * 1e3, sram * 1e3))
    last_pg = None
    for last_pg in re.finditer(r"^\s*pg_pin\s*\(\s*\"\w+\"\s*\)\s*\{.*?^\s*\}\n", text, flags=re.M | re.S):
        pass
    if not last_pg:
        stop("no pg_pin group in %s" % args.lib)
    value = number(leakage / power_unit)
    block = ("    cell_leakage_power : %s;\n"
             "    leakage_power() {\n"
             "      related_pg_pin : \"%s\";\n"
             "      value : %s;\n"
             "    }\n") % (value, power_pins[0], value)

    # Workload energy on the clock pin, half on each edge
    clock_block = ""
    if args.workload:
        workload, _ = read_report(args.workload)
        dynamic = workload["internal"] + workload["switching"]
        note += (" Internal power on %s: the workload's %.3f mW without leakage at a period of %g ps"
                 % (args.clock, dynamic * 1e3, args.period_ps))
        if args.macro:
            count = len(re.findall(r"^\s*%s\s" % re.escape(args.macro), open(args.netlist).read(), flags=re.M))
            if count == 0:
                stop("no instance of %s in %s" % (args.macro, args.netlist))
            dynamic += count * args.macro_mw * 1e-3
            note += ", and %g mW for each of the %d %s, %.3f mW in all" % (args.macro_mw, count, args.macro,
                                                                          dynamic * 1e3)
        energy = dynamic * args.period_ps * 1e-12 / energy_unit
        note += ", as %.1f fJ a cycle, half on each edge." % (energy * energy_unit * 1e15)
        half = number(energy / 2)
        clock_block = ("      internal_power() {\n"
                       "        related_pg_pin : \"%s\";\n"
                       "        rise_power(scalar) {\n"
                       "          values(\"%s\");\n"
                       "        }\n"
                       "        fall_power(scalar) {\n"
                       "          values(\"%s\");\n"
                       "        }\n"
                       "      }\n") % (power_pins[0], half, half)
    else:
        note += " No dynamic power."
    comment = "\n       ".join(textwrap.wrap(note, 90))
    text = text[:last_pg.end()] + "    /* %s */\n" % comment + block + text[last_pg.end():]

    if clock_block:
        pin = re.search(r"^\s*pin\s*\(\s*\"%s\"\s*\)\s*\{\n" % re.escape(args.clock), text, flags=re.M)
        if not pin:
            stop("no pin %s in %s" % (args.clock, args.lib))
        timing = re.compile(r"^\s*timing\s*\(\s*\)\s*\{", flags=re.M).search(text, pin.end())
        following = re.compile(r"^\s*(pin|bus)\s*\(", flags=re.M).search(text, pin.end())
        if not timing or (following and following.start() < timing.start()):
            stop("no timing group in pin %s of %s" % (args.clock, args.lib))
        text = text[:timing.start()] + clock_block + text[timing.start():]

    with open(args.lib, "w") as handle:
        handle.write(text)
    print("view power: %s: %s" % (args.lib, note), flush=True)


if __name__ == "__main__":
    main()
