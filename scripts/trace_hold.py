#!/usr/bin/env python3
# Hold buffer trace: causes by endpoint

import argparse
import collections
import csv
import os
import re
import statistics
import sys

CORNERS = ("SS", "FF")
SIGNOFF_MODES = ("func", "shift")
SIGNOFF_CORNERS = ("SS", "TT", "FF")
CLASSES = ("SRAM hold time", "scan chain order", "clock skew", "fast corner derates", "other",
           "padding past margin", "no hold check")
SKEW_STEPS = (5, 10, 15, 20, 30)


def stop(text):
    print("trace hold: FAIL " + text, flush=True)
    sys.exit(1)


def number(text):
    return None if text in ("-", "") else float(text)


def read_endpoints(path):
    if not os.path.exists(path):
        stop(f"{path} is missing; run scripts/trace_hold.tcl at both corners first")
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["endpoint"]] = row
    if not rows:
        stop(f"{path} holds no endpoint")
    return rows


def read_buffers(path):
    if not os.path.exists(path):
        stop(f"{path} is missing")
    with open(path) as handle:
        return {row["buffer"]: (row["master"], row["endpoints"].split(",") if row["endpoints"] else [])
                for row in csv.DictReader(handle, delimiter="\t")}


def hold_margin(config):
    for line in open(config):
        found = re.match(r"set hold_margin\s+([\d.]+)", line)
        if found:
            return float(found.group(1))
    stop(f"{config} sets no hold_margin")


def buffer_stages(layout, buffers):
    """Name the stage whose DEF first holds each hold buffer."""
    stages = {}
    for stage in ("4_cts", "5_route", "7_eco"):
        path = os.path.join(layout, stage + ".def")
        if not os.path.exists(path):
            print(f"trace hold: {path} is missing, so the stages of the hold buffers are not told", flush=True)
            return {name: "unknown" for name in buffers}
        print(f"trace hold: reading the components of {path}", flush=True)
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*-\s+(hold\d+)\s", line)
                if found and found.group(1) not in stages:
                    stages[found.group(1)] = stage
                elif line.startswith("END COMPONENTS"):
                    break
    return {name: stages.get(name, "after 7_eco") for name in buffers}


def signoff_slacks(signoff):
    """Read the sign-off's worst hold slack of every endpoint, in ps."""
    slacks = {}
    for mode in SIGNOFF_MODES:
        for corner in SIGNOFF_CORNERS:
            path = os.path.join(signoff, "timing", mode, corner, "sta.tsv")
            if not os.path.exists(path):
                stop(f"{path} is missing")
            table = {}
            with open(path) as handle:
                for line in handle:
                    if line.startswith("slack\tmin\t"):
                        fields = line.rstrip("\n").split("\t")
                        table[fields[5]] = float(fields[4]) * 1000.0
            if not table:
                stop(f"{path} has no hold slack lines")
            slacks[(mode, corner)] = table
    return slacks


def unit(pin):
    if pin == "-":
        return pin
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    levels = pin.rsplit("/", 1)[0].split(".")[:-1]
    return re.sub(r"\[\d+\]", "[*]", ".".join(levels)) if levels else "top"


def register(pin):
    return re.sub(r"\[\d+\]", "[*]", pin.rsplit("/", 1)[0]) if "/" in pin else unit(pin)


def median(values):
    return f"{statistics.median(values):.1f}" if values else "-"


def table(handle, title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else \
        [len(cell) for cell in header]
    lines = [title, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    handle.write("\n".join(lines) + "\n\n")
    print("\n".join(lines) + "\n", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Trace the hold buffers of a layout to their causes")
    parser.add_argument("--trace", required=True, help="folder of the layout sessions' tables, and of the output")
    parser.add_argument("--layout", required=True, help="build folder of the layout, for the stage DEFs")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the same layout")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--stage", default="4_cts", help="stage whose own view of its hold buffers is compared")
    parser.add_argument("--skew", type=float, default=10.0,
                        help="capture clock later than launch by more than this (ps) counts as skew")
    args = parser.parse_args()

    margin = hold_margin(args.config)
    ends = {corner: read_endpoints(os.path.join(args.trace, f"hold_endpoints_{corner}.tsv")) for corner in CORNERS}
    buffers = read_buffers(os.path.join(args.trace, "hold_buffers_FF.tsv"))
    if buffers != read_buffers(os.path.join(args.trace, "hold_buffers_SS.tsv")):
        stop("the two corners' sessions found different hold buffers")
    if set(ends["SS"]) != set(ends["FF"]):
        stop("the two corners' sessions found different endpoints")
    stages = buffer_stages(args.layout, buffers)
    signoff = signoff_slacks(args.signoff)
    print(f"trace hold: {len(buffers)} hold buffers, {len(ends['FF'])} endpoints, margin {margin:g} ps, "
          f"skew threshold {args.skew:g} ps", flush=True)

    # Decide for each endpoint which corners needed its buffers, and why
    records = {}
    untimed = {}
    for pin in ends["FF"]:
        record = {"pin": pin, "class": ends["FF"][pin]["class"], "buffers": ends["FF"][pin]["buffers"].split(",")}
        if any(ends[corner][pin]["slack"] == "-" for corner in CORNERS):
            record.update({"cause": "no hold check", "needed": "no check", "start": "-"})
            untimed[pin] = record
            continue
        for corner in CORNERS:
            row = ends[corner][pin]
            slack = float(row["slack"])
            chain = float(row["chain_delay"])
            launch_early, launch_late = number(row["launch_early"]), number(row["launch_late"])
            capture_early, capture_late = number(row["capture_early"]), number(row["capture_path"])
            crpr = float(row["crpr"])
            effective = capture_late - launch_early + crpr
            if row["launch_leaf"] != "port" and capture_early is not None:
                nominal = (capture_early + number(row["capture_late"])) / 2 - (launch_early + launch_late) / 2
            else:
                nominal = effective
            record[corner] = {"slack": slack, "chain": chain, "bare": slack - chain,
                              "hold_time": float(row["hold_time"]), "effective": effective, "nominal": nominal, "derate": effective - nominal,
                              "launch": launch_early, "capture": capture_late, "crpr": crpr,
                              "count": int(row["chain_buffers"])}
        row = ends["FF"][pin]
        record["start"] = row["start"]
        record["from_port"] = row["launch_leaf"] == "port"
        record["same_leaf"] = row["launch_leaf_net"] == row["capture_leaf_net"]
        record["same_gate"] = row["launch_gate"] == row["capture_gate"]
        record["leaves"] = (row["launch_leaf"], row["capture_leaf"])
        record["gates"] = (row["launch_gate"], row["capture_gate"])
        needed = [corner for corner in CORNERS if record[corner]["bare"] < margin]
        record["needed"] = " and ".join(needed) if needed else "neither"
        deciding = "FF" if "FF" in needed or not needed else "SS"
        record["deciding"] = deciding
        for mode in SIGNOFF_MODES:
            for corner in SIGNOFF_CORNERS:
                record[(mode, corner)] = signoff[(mode, corner)].get(pin)
        at = record[deciding]
        if not needed:
            cause = "padding past margin"
        elif record["class"] == "sram":
            cause = "SRAM hold time"
        elif record["class"] == "scan_in" and not (record["same_leaf"] and record["same_gate"]):
            cause = "scan chain order"
        elif at["nominal"] > args.skew:
            cause = "clock skew"
        elif "FF" in needed and record["FF"]["bare"] + record["FF"]["derate"] >= margin:
            cause = "fast corner derates"
        else:
            cause = "other"
        record["cause"] = cause
        records[pin] = record

    # Give each buffer the cause and corners of the endpoint that needed it most
    owner = {}
    for name, (master, pins) in buffers.items():
        if not pins:
            stop(f"hold buffer {name} reaches no endpoint")
        timed = [records[pin] for pin in pins if pin in records]
        owner[name] = min(timed, key=lambda record: min(record["SS"]["bare"], record["FF"]["bare"])) if timed \
            else untimed[pins[0]]

    out = open(os.path.join(args.trace, "hold.txt"), "w")
    out.write(f"Hold buffer trace: {len(buffers)} hold buffers on {len(records) + len(untimed)} endpoints "
              f"({len(untimed)} without a hold check), hold margin {margin:g} ps, skew threshold {args.skew:g} ps\n\n")

    # Tabulate buffers by stage and by the corners that needed them
    needs = ["FF", "SS and FF", "SS", "neither"] + (["no check"] if untimed else [])
    rows = []
    for stage in sorted(set(stages.values())) + ["all"]:
        names = [name for name in buffers if stage in ("all", stages[name])]
        counts = collections.Counter(owner[name]["needed"] for name in names)
        rows.append([stage, len(names)] + [counts[need] for need in needs])
    table(out, "Hold buffers by stage and by the corners whose slack without them falls under the margin",
          ["stage", "buffers"] + needs, rows)

    # Tabulate the causes
    rows = []
    for cause in CLASSES:
        names = [name for name in buffers if owner[name]["cause"] == cause]
        pins = [record for record in records.values() if record["cause"] == cause]
        corners = collections.Counter(owner[name]["needed"] for name in names)
        if cause == "no hold check":
            rows.append([cause, len(names), len(untimed), "-", "-", "-", "-", "-", "-", "-"])
            continue
        rows.append([cause, len(names), len(pins), sum(record["from_port"] for record in pins),
                     " ".join(f"{need}:{corners[need]}" for need in needs if corners[need]),
                     median([record[record['deciding']]['nominal'] for record in pins]),
                     median([record[record['deciding']]['effective'] for record in pins]),
                     median([record[record['deciding']]['bare'] for record in pins]),
                     median([record[record['deciding']]['chain'] for record in pins]),
                     median([record[record['deciding']]['slack'] for record in pins])])
    table(out, "Causes (medians at the corner that needed the buffers, FF where neither did; skew is capture "
          "minus launch arrival, nominal at the middle of early and late, effective as the check sees it)",
          ["cause", "buffers", "endpoints", "from ports", "buffers by corner", "nominal skew", "effective skew",
           "slack without", "chain delay", "slack now"], rows)

    # Tabulate the endpoints by pin class and cause
    every = list(records.values()) + list(untimed.values())
    pin_classes = sorted(set(record["class"] for record in every))
    rows = []
    for cause in CLASSES:
        counts = collections.Counter(record["class"] for record in every if record["cause"] == cause)
        rows.append([cause] + [counts[name] for name in pin_classes])
    table(out, "Endpoints by pin class and cause", ["cause"] + pin_classes, rows)

    # Tabulate the clock branches of the shift paths that needed buffers
    rows = []
    scan = [record for record in records.values() if record["class"] == "scan_in"]
    for label, test in (("same leaf net", lambda r: r["same_leaf"]),
                        ("same gate, other leaf", lambda r: r["same_gate"] and not r["same_leaf"]),
                        ("other gate", lambda r: not r["same_gate"])):
        group = [record for record in scan if test(record)]
        needed = [record for record in group if record["needed"] != "neither"]
        rows.append([label, len(group), len(needed), median([r['FF']['nominal'] for r in needed]),
                     median([r['FF']['effective'] for r in needed])])
    table(out, "Scan inputs with hold buffers by the clock branches of launch and capture (skew at FF)",
          ["branches", "endpoints", "needed", "nominal skew", "effective skew"], rows)

    # Tabulate every scan link of the chains by its clock branches
    path = os.path.join(args.trace, "scan_links_FF.tsv")
    if not os.path.exists(path):
        stop(f"{path} is missing")
    links = collections.defaultdict(lambda: [0, 0, 0, []])
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["driver"].startswith("port "):
                label = "from a port"
            elif row["same_leaf"] == "-":
                stop(f"{path}: the scan link to {row['scan_in']} starts at {row['driver']}, neither a flop nor a port")
            elif row["same_leaf"] == "1":
                label = "same leaf net"
            elif row["same_gate"] == "1":
                label = "same gate, other leaf"
            else:
                label = "other gate"
            entry = links[label]
            entry[0] += 1
            entry[1] += int(row["hold_buffers"]) > 0
            entry[2] += int(row["hold_buffers"])
            if row["slack"] != "-":
                entry[3].append(float(row["slack"]))
    if not links:
        stop(f"{path} lists no scan link")
    rows = [[label, entry[0], entry[1], entry[2], median(entry[3])]
            for label, entry in sorted(links.items(), key=lambda item: -item[1][0])]
    table(out, "Scan links (scan input and the flop or port that drives it) by clock branches, at FF",
          ["branches", "links", "with hold buffers", "hold buffers", "median slack now"], rows)

    # Count the endpoints that need buffers in the sign-off's modes, on the
    # flow's chain delays
    rows = []
    for mode in SIGNOFF_MODES:
        for corner in CORNERS:
            timed = [record for record in records.values() if record[(mode, corner)] is not None]
            short = [record for record in timed if record[(mode, corner)] - record[corner]["chain"] < margin]
            worst = min(record[(mode, corner)] for record in timed) if timed else float("nan")
            rows.append([f"{mode} {corner}", len(timed), len(short), f"{worst:.1f}"])
    for corner in CORNERS:
        short = [record for record in records.values() if record[corner]["bare"] < margin]
        rows.append([f"flow's view {corner}", len(records), len(short),
                     f"{min(record[corner]['slack'] for record in records.values()):.1f}"])
    table(out, "Endpoints whose slack without their hold buffers falls under the margin, by mode and corner "
          "(sign-off slack less the flow's chain delay at that corner)",
          ["mode and corner", "timed", "under margin", "worst slack now"], rows)

    # Count how many endpoints the skew threshold moves
    rows = []
    for step in SKEW_STEPS:
        over = [record for record in records.values()
                if record["needed"] != "neither" and record["class"] != "sram"
                and record[record["deciding"]]["nominal"] > step]
        rows.append([f"{step}", len(over), sum(record["class"] == "scan_in" for record in over)])
    table(out, "Needed endpoints (SRAMs left out) whose capture clock is later than launch by more than a "
          "threshold, nominal", ["threshold ps", "endpoints", "of them scan inputs"], rows)

    # Show how far the padding kept in hand goes past the margin
    rows = []
    kept = [record for record in records.values() if record["cause"] == "padding past margin"]
    bins = collections.Counter()
    for record in kept:
        low = int(min(record["SS"]["bare"], record["FF"]["bare"]) // 5) * 5
        bins[(min(low, 30), stages[record["buffers"][0]])] += 1
    for low in sorted(set(key[0] for key in bins)):
        label = f"{low} to {low + 5}" if low < 30 else "30 and more"
        rows.append([label] + [bins[(low, stage)] for stage in sorted(set(stages.values()))])
    table(out, "Endpoints padded past the margin, by their worse slack without the buffers, ps, and the stage of their "
          "first buffer", ["slack without"] + sorted(set(stages.values())), rows)

    # Compare the clock tree stage's own view, where its sessions have run:
    # each buffer that the stage put in, needed or not on the wires that the
    # stage estimated from the placement
    stage_ends = {corner: os.path.join(args.trace, f"hold_endpoints_{args.stage}_{corner}.tsv") for corner in CORNERS}
    if all(os.path.exists(path) for path in stage_ends.values()):
        stage_bare = {}
        for corner in CORNERS:
            for pin, row in read_endpoints(stage_ends[corner]).items():
                if row["slack"] == "-":
                    continue
                for name in row["buffers"].split(","):
                    bare = float(row["slack"]) - float(row["chain_delay"])
                    stage_bare[name] = min(stage_bare.get(name, bare), bare)
        counts = collections.Counter()
        for name in buffers:
            if stages[name] == args.stage:
                if name not in stage_bare:
                    stop(f"{name} was put in by {args.stage} but its trace there does not reach it")
                counts[(owner[name]["cause"], stage_bare[name] < margin)] += 1
        rows = [[cause, counts[(cause, True)], counts[(cause, False)]] for cause in CLASSES
                if counts[(cause, True)] + counts[(cause, False)]]
        table(out, f"Hold buffers that {args.stage} put in, by cause on the final wires and by their need on the "
              f"stage's own placement estimates, at SS or FF", ["cause on the final wires", "needed at the stage",
                                                                "not needed at the stage"], rows)
    else:
        print(f"trace hold: no trace of {args.stage} in {args.trace}, so its own view is not compared", flush=True)

    # Tabulate the start and end units that take the most buffers
    pairs = collections.defaultdict(lambda: {"buffers": 0, "ends": set(), "causes": collections.Counter()})
    for name in buffers:
        record = owner[name]
        key = f"{unit(record['start'])} -> {unit(record['pin'])}"
        pairs[key]["buffers"] += 1
        pairs[key]["ends"].add(record["pin"])
        pairs[key]["causes"][record["cause"]] += 1
    rows = []
    for key, entry in sorted(pairs.items(), key=lambda item: -item[1]["buffers"])[:20]:
        rows.append([key, entry["buffers"], len(entry["ends"]),
                     ", ".join(f"{cause} {count}" for cause, count in entry["causes"].most_common(2))])
    table(out, "Start and end units with the most hold buffers", ["start -> end", "buffers", "endpoints", "causes"],
          rows)

    # Tabulate the registers that take the most buffers
    groups = collections.defaultdict(lambda: [0, set()])
    for name in buffers:
        record = owner[name]
        key = f"{register(record['start'])} -> {register(record['pin'])} {record['pin'].rsplit('/', 1)[-1]}"
        groups[key][0] += 1
        groups[key][1].add(record["pin"])
    rows = [[key, count, len(pins)] for key, (count, pins) in sorted(groups.items(), key=lambda item: -item[1][0])[:15]]
    table(out, "Start and end registers with the most hold buffers", ["start -> end pin", "buffers", "endpoints"], rows)

    # Tabulate the buffer cells by cause, with their workload power at TT from
    # the sign-off's power table
    power = {}
    path = os.path.join(args.signoff, "power", "instances.tsv")
    if not os.path.exists(path):
        stop(f"{path} is missing")
    with open(path) as handle:
        for line in handle:
            if line.startswith("hold"):
                fields = line.rstrip("\n").split("\t")
                power[fields[0]] = float(fields[5])
    missing = [name for name in buffers if name not in power]
    if missing:
        stop(f"{path} lacks {len(missing)} hold buffers, {missing[0]} first")
    masters = sorted(set(re.sub(r"_ASAP7.*", "", master) for master, _ in buffers.values()))
    rows = []
    for cause in CLASSES:
        names = [name for name in buffers if owner[name]["cause"] == cause]
        counts = collections.Counter(re.sub(r"_ASAP7.*", "", buffers[name][0]) for name in names)
        rows.append([cause] + [counts[master] for master in masters] +
                    [f"{sum(power[name] for name in names) * 1e6:.1f}"])
    table(out, "Hold buffer cells by cause, and their power on the workload at TT",
          ["cause"] + masters + ["power uW"], rows)

    # Measure the delay of each hold cell where it stands alone on an endpoint
    delays = collections.defaultdict(lambda: {corner: [] for corner in CORNERS})
    for record in records.values():
        if len(record["buffers"]) == 1:
            master = re.sub(r"_ASAP7.*", "", buffers[record["buffers"][0]][0])
            for corner in CORNERS:
                delays[master][corner].append(record[corner]["chain"])
    rows = [[master, len(delays[master]["FF"])] + [median(delays[master][corner]) for corner in CORNERS]
            for master in masters if master in delays]
    table(out, "Delay of a hold cell that stands alone before its endpoint, median ps",
          ["cell", "endpoints"] + [f"at {corner}" for corner in CORNERS], rows)
    out.close()

    # Write every endpoint with its figures
    path = os.path.join(args.trace, "hold_endpoints.tsv")
    with open(path, "w") as handle:
        header = ["endpoint", "pin_class", "cause", "needed_at", "start", "start_unit", "end_unit",
                  "hold_buffers", "stage"]
        for corner in CORNERS:
            header += [f"slack_{corner}", f"chain_delay_{corner}", f"slack_without_{corner}",
                       f"launch_{corner}", f"capture_{corner}", f"crpr_{corner}", f"skew_nominal_{corner}",
                       f"skew_effective_{corner}", f"hold_time_{corner}"]
        header += [f"signoff_{mode}_{corner}" for mode in SIGNOFF_MODES for corner in SIGNOFF_CORNERS]
        header += ["same_leaf", "same_gate", "launch_leaf", "capture_leaf", "launch_gate", "capture_gate"]
        handle.write("\t".join(header) + "\n")
        for pin in sorted(list(records) + list(untimed)):
            record = records.get(pin) or untimed[pin]
            fields = [pin, record["class"], record["cause"], record["needed"], record["start"],
                      unit(record["start"]) if pin in records else "-", unit(pin), ",".join(record["buffers"]),
                      ",".join(sorted(set(stages[name] for name in record["buffers"])))]
            if pin in untimed:
                handle.write("\t".join(fields + ["-"] * (len(header) - len(fields))) + "\n")
                continue
            for corner in CORNERS:
                at = record[corner]
                fields += [f"{at[key]:.2f}" for key in ("slack", "chain", "bare", "launch", "capture", "crpr",
                                                        "nominal", "effective", "hold_time")]
            fields += ["-" if record[(mode, corner)] is None else f"{record[(mode, corner)]:.2f}"
                       for mode in SIGNOFF_MODES for corner in SIGNOFF_CORNERS]
            fields += [str(int(record["same_leaf"])), str(int(record["same_gate"])), *record["leaves"],
                       *record["gates"]]
            handle.write("\t".join(fields) + "\n")
    print(f"trace hold: written {os.path.join(args.trace, 'hold.txt')} and {path}", flush=True)


if __name__ == "__main__":
    main()
