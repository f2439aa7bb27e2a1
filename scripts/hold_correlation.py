#!/usr/bin/env python3
# Hold correlation between the flow and sign-off

import argparse
import math
import os
import re
import statistics
import sys

FLOW_FIELDS = ["endpoint", "master", "role", "start", "slack", "arrival", "required", "launch_clock",
               "capture_clock", "crpr", "hold_time"]
NUMBERS = ["slack", "arrival", "required", "launch_clock", "capture_clock", "crpr", "hold_time"]
SRAM_PINS = {"addr_in": "SRAM address", "wd_in": "SRAM write data", "we_in": "SRAM write enable",
             "w_mask_in": "SRAM write mask", "ce_in": "SRAM chip enable"}


def stop(text):
    print("hold correlation: FAIL " + text, flush=True)
    sys.exit(1)


def say(text):
    print("hold correlation: " + text, flush=True)


def read_signoff(path):
    """Read the sign-off's hold slack of every endpoint at one corner, in ps."""
    if not os.path.exists(path):
        stop(f"{path} is missing")
    slacks = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[:2] != ["slack", "min"]:
                continue
            if len(fields) != 7:
                stop(f"{path} line {number}: a hold slack line with {len(fields)} fields, 7 expected")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                stop(f"{path} line {number}: slack '{fields[4]}' is not a number")
            if fields[5] in slacks:
                stop(f"{path} line {number}: {fields[5]} has a second hold slack")
            slacks[fields[5]] = (slack, fields[2], fields[6])
    if not ended:
        stop(f"{path} has no end line, so the sign-off's table is cut short")
    if not slacks:
        stop(f"{path} has no hold slack lines")
    say(f"{len(slacks)} sign-off hold endpoints read from {path}")
    return slacks


def read_flow(path):
    """Read a table of scripts/hold_correlation.tcl, keyed by endpoint."""
    if not os.path.exists(path):
        stop(f"{path} is missing; run scripts/hold_correlation.tcl first")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != FLOW_FIELDS:
            stop(f"{path} does not begin with the header of scripts/hold_correlation.tcl")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(FLOW_FIELDS):
                stop(f"{path} line {number}: {len(fields)} fields, {len(FLOW_FIELDS)} expected")
            row = dict(zip(FLOW_FIELDS, fields))
            for name in NUMBERS:
                if name == "launch_clock" and row[name] == "-":
                    row[name] = None
                    continue
                try:
                    row[name] = float(row[name])
                except ValueError:
                    stop(f"{path} line {number}: {name} '{row[name]}' is not a number")
            if row["endpoint"] in rows:
                stop(f"{path} line {number}: {row['endpoint']} appears twice")
            rows[row["endpoint"]] = row
    if not rows:
        stop(f"{path} holds no endpoint")
    say(f"{len(rows)} endpoints read from {path}")
    return rows


def endpoint_class(row):
    endpoint, master, start = row["endpoint"], row["master"], row["start"]
    if master == "port" or "/" not in endpoint:
        return "output port"
    pin = re.sub(r"\[\d+\]$", "", endpoint.rsplit("/", 1)[1])
    if master.startswith("fakeram"):
        return SRAM_PINS.get(pin, "SRAM other")
    if master.startswith("ICG"):
        return "clock-gate enable" if pin == "ENA" else "clock-gate other"
    if pin == "SI":
        return "scan in"
    if pin == "SE":
        return "scan enable"
    if pin == "D":
        if "/" not in start:
            return "flop D from port"
        if re.search(r"/rd_out\[\d+\]$", start):
            return "flop D from SRAM"
        return "flop D"
    return "other"


def summary(values):
    if not values:
        return ["0", "-", "-", "-"]
    return [str(len(values)), f"{statistics.mean(values):+.2f}", f"{min(values):+.2f}", f"{max(values):+.2f}"]


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    print("\n".join(lines) + "\n", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's hold slack with sign-off's, endpoint by endpoint")
    parser.add_argument("--signoff", required=True, help="sign-off's per-pin table (timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--flow", required=True, help="the flow's table on its own extraction")
    parser.add_argument("--swapped", help="the flow's table on sign-off's extraction, which splits the difference")
    parser.add_argument("--count", type=int, default=300, help="worst endpoints by sign-off slack to compare")
    parser.add_argument("--list", type=int, default=25, help="worst endpoints to list")
    parser.add_argument("--target", type=float, default=3.0, help="hold slack (ps) that sign-off should keep")
    parser.add_argument("--step", type=float, default=0.5, help="the margin is rounded up to this (ps)")
    args = parser.parse_args()

    signoff = read_signoff(args.signoff)
    flow = read_flow(args.flow)
    swapped = read_flow(args.swapped) if args.swapped else None

    # Join the worst endpoints by sign-off slack
    say(f"{len(set(signoff) - set(flow))} endpoints timed by sign-off alone,"
        f" {len(set(flow) - set(signoff))} by the flow alone")
    worst = sorted(signoff, key=lambda name: signoff[name][0])[:args.count]
    missing = [name for name in worst if name not in flow or (swapped is not None and name not in swapped)]
    if missing:
        stop(f"{len(missing)} of the worst {len(worst)} sign-off endpoints have no flow row, first {missing[0]}")
    for name in worst:
        if flow[name]["role"] != signoff[name][1]:
            stop(f"{name} is a {signoff[name][1]} check in sign-off and a {flow[name]['role']} check in the flow")
    say(f"worst {len(worst)} sign-off endpoints, {signoff[worst[0]][0]:.2f} to {signoff[worst[-1]][0]:.2f} ps")

    # Give the differences by class, flow less sign-off
    classes = {}
    for name in worst:
        classes.setdefault(endpoint_class(flow[name]), []).append(name)
    order = sorted(classes, key=lambda key: min(signoff[name][0] for name in classes[key]))
    rows = []
    for key in order:
        names = classes[key]
        rows.append([key, *summary([flow[name]["slack"] - signoff[name][0] for name in names]),
                     f"{min(signoff[name][0] for name in names):.2f}",
                     f"{min(flow[name]['slack'] for name in names):.2f}"])
    every = [flow[name]["slack"] - signoff[name][0] for name in worst]
    rows.append(["all", *summary(every), f"{signoff[worst[0]][0]:.2f}",
                 f"{min(flow[name]['slack'] for name in worst):.2f}"])
    table(f"Flow less sign-off hold slack (ps), worst {len(worst)} endpoints by sign-off slack",
          ["class", "count", "mean", "min", "max", "worst sign-off", "worst flow"], rows)

    # Split each difference into extraction and the rest
    if swapped is not None:
        rows = []
        for key in order + ["all"]:
            names = worst if key == "all" else classes[key]
            extraction = [flow[name]["slack"] - swapped[name]["slack"] for name in names]
            rest = [swapped[name]["slack"] - signoff[name][0] for name in names]
            rows.append([key, str(len(names)), *summary(extraction)[1:], *summary(rest)[1:]])
        table("Extraction (flow's SPEF less sign-off's, both in the flow) and the rest (flow on sign-off's SPEF"
              " less sign-off), ps",
              ["class", "count", "extr mean", "extr min", "extr max", "rest mean", "rest min", "rest max"], rows)

        # Break the extraction part into the path's pieces. Slack is the
        # launch clock and data path less the capture clock, CRPR and hold time.
        rows = []
        for key in order + ["all"]:
            names = worst if key == "all" else classes[key]
            pieces = []
            for field in ("launch_clock", "arrival", "capture_clock", "crpr", "hold_time"):
                values = []
                for name in names:
                    if flow[name][field] is None or swapped[name][field] is None:
                        continue
                    change = flow[name][field] - swapped[name][field]
                    if field == "arrival":
                        launches = (flow[name]["launch_clock"], swapped[name]["launch_clock"])
                        if (launches[0] is None) != (launches[1] is None):
                            continue
                        if launches[0] is not None:
                            change -= launches[0] - launches[1]
                    values.append(change)
                pieces.append(f"{statistics.mean(values):+.2f}" if values else "-")
            rows.append([key, *pieces])
        table("Extraction part by piece, flow's SPEF less sign-off's, mean ps"
              " (slack = launch clock + data path - capture clock - CRPR - hold time)",
              ["class", "launch clock", "data path", "capture clock", "CRPR", "hold time"], rows)

    # List the worst endpoints
    rows = []
    for name in worst[:args.list]:
        row = [name, endpoint_class(flow[name]), f"{signoff[name][0]:.2f}", f"{flow[name]['slack']:.2f}",
               f"{flow[name]['slack'] - signoff[name][0]:+.2f}"]
        if swapped is not None:
            row += [f"{flow[name]['slack'] - swapped[name]['slack']:+.2f}",
                    f"{swapped[name]['slack'] - signoff[name][0]:+.2f}"]
        rows.append(row)
    header = ["endpoint", "class", "sign-off", "flow", "difference"] + (["extraction", "rest"] if swapped else [])
    table(f"Worst {len(rows)} endpoints by sign-off slack (ps)", header, rows)

    # Give the hold margin that keeps the target at sign-off
    farthest = max(worst, key=lambda name: flow[name]["slack"] - signoff[name][0])
    largest = max(flow[farthest]["slack"] - signoff[farthest][0], 0.0)
    needed = args.target + largest
    margin = math.ceil(needed / args.step - 1e-9) * args.step
    say(f"largest difference {largest:+.2f} ps at {farthest} ({endpoint_class(flow[farthest])});"
        f" {args.target:.1f} ps target + {largest:.2f} ps = {needed:.2f} ps,"
        f" so a hold margin of {margin:g} ps in steps of {args.step:g} ps")


if __name__ == "__main__":
    main()
