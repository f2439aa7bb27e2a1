#!/usr/bin/env python3
"""Floorplan and scan check

Holds a layout DEF and the layout settings (flow/config.tcl) to the floorplan
and scan targets: the outline and its starting utilization, the SRAM array
and its keep-outs, row pieces and taps, pin sides, the M7 bands, the routing
layers and, once stitched, the scan chains, which no spare flop (--spares)
may join. It prints every check as it runs and exits 1 on any violation, and
also when an input is missing or a section cannot be read.

Run it on a placed or routed DEF, with the floorplan's DEF for the starting
utilization; wires are judged once the DEF has them:

    python3 scripts/check_floorplan.py --def build/txs_sampler/5_route.def \\
        --floorplan build/txs_sampler/2_1_floorplan.def

It was seen to fail on a placed DEF whose SRAM in the east column had been
turned from R0 to MY and whose req_valid pin had been moved to the south edge,
with orientation violations on both SRAMs of that row and a pin-side violation
(build/txs_sampler/bad, 61 passed, 3 failed). On the routed DEF with spares
and --spares 'u_tag_check.*' in place of the spares' own pattern, it failed
both chain checks: the 218 tag flops so named lay on chains, and the 67 spare
flops on none.
"""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

failures = []
passes = []


def report(ok, text):
    print(("PASS " if ok else "FAIL ") + text, flush=True)
    (passes if ok else failures).append(text)


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match or match.group(2).startswith("["):
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "outputs": set(), "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and pin and words[0] == "RECT" and pin not in masters[name]["pins"]:
                    masters[name]["pins"][pin] = tuple(float(word) for word in words[1:5])
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not die:
            raise ValueError("no rectangular DIEAREA")
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = [
            (int(x) / self.units, int(y) / self.units, int(count) * int(step) / self.units)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
        ]
        self.tracks = {}
        for axis, start, count, step, layer in re.findall(
                r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            self.tracks.setdefault((layer, axis), []).append(
                (int(start) / self.units, int(count), int(step) / self.units))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[unescape(name)] = {
                    "master": master, "status": status, "x": int(x) / self.units,
                    "y": int(y) / self.units, "orient": orient}
            elif re.search(r"-\s+\S+\s+\S+", entry):
                name = entry.split()[1]
                self.components[unescape(name)] = {"master": entry.split()[2], "status": "UNPLACED"}
        self.pins = {}
        section = self.section(text, "PINS")
        for entry in section.split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"LAYER\s+(\S+)", entry)
            if name and not re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
                self.pins[unescape(name.group(1))] = {
                    "x": int(place.group(1)) / self.units if place else None,
                    "y": int(place.group(2)) / self.units if place else None,
                    "layer": layer.group(1) if layer else None}
        self.blockages = []
        section = self.section(text, "BLOCKAGES", required=False)
        for layer, x0, y0, x1, y1 in re.findall(
                r"LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.S):
            self.blockages.append((layer, int(x0) / self.units, int(y0) / self.units,
                                   int(x1) / self.units, int(y1) / self.units))
        self.nets = {}
        self.wiring = {}
        section = self.section(text, "NETS", required=False)
        for entry in re.split(r";\s*\n", section):
            name = re.search(r"^\s*-\s+(\S+)", entry)
            if not name:
                continue
            head = entry.split("+")[0]
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.nets[unescape(name.group(1))] = connections
            layers = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry)
            if layers:
                self.wiring[unescape(name.group(1))] = entry

    @staticmethod
    def section(text, name, required=True):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            if required:
                raise ValueError("no %s section" % name)
            return ""
        return match.group(1)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--spares", help="instance pattern of the spare cells, whose flops stay off the chains")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    for path in (args.def_path, args.floorplan, args.config):
        if not os.path.isfile(path):
            report(False, "input %s exists" % path)
            return 1
    settings = read_config(args.config)
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    sram_master = settings["sram_master"]
    lefs.append(os.path.join(args.platform, "lef", sram_master + ".lef"))
    missing = [path for path in lefs if not os.path.isfile(path)]
    if missing or len(lefs) < 2:
        report(False, "cell LEFs found under %s" % args.platform)
        return 1
    masters = read_lef_masters(lefs)
    print("reading %s and %s" % (args.def_path, args.floorplan), flush=True)
    design = Def(args.def_path)
    floorplan = Def(args.floorplan)

    # Outline
    die_x0, die_y0, die_x1, die_y1 = design.die
    width, height = die_x1 - die_x0, die_y1 - die_y0
    aspect = float(settings["aspect_ratio"])
    report(abs(width / height - aspect) <= 0.01 * aspect,
           "outline %.3f x %.3f um has aspect %.3f (target %.2f)" % (width, height, width / height, aspect))
    margin = float(settings["die_margin"])
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization
    def area(components, taps):
        total = 0.0
        for component in components.values():
            master = masters.get(component["master"])
            if master is None:
                raise ValueError("no LEF for %s" % component["master"])
            if not taps and component["master"].startswith("TAPCELL"):
                continue
            total += master["size"][0] * master["size"][1]
        return total
    start = area(floorplan.components, False) / core_area
    target = float(settings["start_utilization"])
    report(abs(start - target) <= 0.01,
           "starting utilization %.1f%% (synthesized cells and SRAMs over the core; target %.0f%%)"
           % (100 * start, 100 * target))
    placed = area(design.components, True) / core_area
    print("note placed utilization %.1f%% (cells, taps, buffers and SRAMs over the core)" % (100 * placed))

    # SRAM array
    srams = {name: c for name, c in design.components.items() if c["master"] == sram_master}
    sram_width, sram_height = masters[sram_master]["size"]
    expected = int(settings["sram_columns"]) * int(settings["sram_rows"])
    report(len(srams) == expected, "%d SRAMs of %s placed (expected %d)" % (len(srams), sram_master, expected))
    report(all(c["status"] in ("FIXED", "FIRM") for c in srams.values()), "every SRAM is fixed")
    boxes = {name: (c["x"], c["y"], c["x"] + sram_width, c["y"] + sram_height) for name, c in srams.items()}
    if boxes:
        east = max(box[2] for box in boxes.values())
        north = max(box[3] for box in boxes.values())
        report(abs(east - core[2]) < 0.01 and abs(north - core[3]) < 0.01,
               "array is flush with the north and east core edges (%.3f, %.3f vs %.3f, %.3f)"
               % (east, north, core[2], core[3]))

    # Pins face a channel across which another SRAM's pins face back
    channel = float(settings["bank_channel"])
    pin_edges = {}
    for name, c in srams.items():
        mirrored = c["orient"] in ("FN", "MY", "S", "R180")
        pin_edges[name] = boxes[name][2] if mirrored else boxes[name][0]
        facing = [other for other, box in boxes.items() if other != name and
                  abs((box[0] if mirrored else box[2]) - pin_edges[name]) - channel < 0.01 and
                  abs((box[0] if mirrored else box[2]) - pin_edges[name]) > channel - 0.01 and
                  (srams[other]["orient"] in ("FN", "MY", "S", "R180")) != mirrored and
                  abs(box[1] - boxes[name][1]) < 0.01]
        report(bool(facing), "%s (%s) faces its bank channel" % (name, c["orient"]))
    chroma = [name for name in srams if re.search(settings["chroma_bank_pattern"].replace("*", ".*"), name)]
    columns = sorted({round(box[0], 3) for box in boxes.values()})
    report(len(chroma) > 0 and all(round(boxes[name][0], 3) in columns[:2] for name in chroma),
           "%d chroma banks stand in the column pair nearer the logic" % len(chroma))

    # Keep-outs and row pieces
    halo_x, halo_y = float(settings["halo_x"]), float(settings["halo_y"])
    keepouts = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in boxes.values()]
    intruders = []
    for name, c in design.components.items():
        if c["master"] == sram_master or c.get("x") is None:
            continue
        w, h = masters[c["master"]]["size"]
        if any(overlaps((c["x"], c["y"], c["x"] + w, c["y"] + h), keepout) for keepout in keepouts):
            intruders.append(name)
    report(not intruders, "no cell within the SRAM keep-outs (%.2f um across, %.2f um along the columns)%s"
           % (halo_x, halo_y, "; first: " + intruders[0] if intruders else ""))
    row_height = 0.27
    bad_rows = [row for row in design.rows
                if any(overlaps((row[0], row[1], row[0] + row[2], row[1] + row_height), k) for k in keepouts)]
    report(not bad_rows, "no row runs into an SRAM keep-out")
    channels = []
    for left in columns:
        for right in columns:
            gap = right - (left + sram_width)
            if abs(gap - channel) < 0.01:
                channels.append((left + sram_width, right))
    short = [row for row in design.rows if row[2] < float(settings["min_row_piece"])]
    outside = [row for row in short if not any(c0 - 0.01 <= row[0] and row[0] + row[2] <= c1 + 0.01 for c0, c1 in channels)]
    report(not outside, "no row piece under %s um outside the bank channels (%d pieces inside them)"
           % (settings["min_row_piece"], len(short) - len(outside)))
    taps = [(c["x"], c["y"]) for c in design.components.values() if c["master"].startswith("TAPCELL")]
    tapped = set()
    for x, y in taps:
        tapped.add((round(y, 3), round(x, 3)))
    untapped = [row for row in design.rows
                if not any(abs(ty - row[1]) < 0.01 and row[0] - 0.01 <= tx <= row[0] + row[2]
                           for ty, tx in tapped if abs(ty - row[1]) < 0.01)]
    report(not untapped, "every row piece holds a tap (%d pieces, %d taps)" % (len(design.rows), len(taps)))

    # Pin sides
    def side(pin):
        if pin["x"] is None:
            return None
        distances = {"west": pin["x"] - die_x0, "east": die_x1 - pin["x"],
                     "south": pin["y"] - die_y0, "north": die_y1 - pin["y"]}
        return min(distances, key=distances.get)
    middle = (die_y0 + die_y1) / 2
    array_x0 = min(box[0] for box in boxes.values()) if boxes else core[2]
    rules = [
        ("request", settings["request_pins"], "west", lambda p: p["y"] >= middle - 0.5),
        ("result", settings["result_pins"], "west", lambda p: p["y"] <= middle + 0.5),
        ("fill", settings["fill_pins"], "north", lambda p: p["x"] >= array_x0 - 0.5),
        ("south", settings["south_pins"] + ["core_clk"], "south", lambda p: True),
    ]
    seen = set()
    for label, patterns, wanted, where in rules:
        regex = re.compile("^(" + "|".join(re.escape(p).replace(r"\*", ".*") for p in patterns) + r")(\[\d+\])?$")
        names = [name for name in design.pins if regex.match(name)]
        wrong = [name for name in names if side(design.pins[name]) != wanted or not where(design.pins[name])]
        seen.update(names)
        report(bool(names) and not wrong, "%d %s pins on the %s edge%s" % (len(names), label, wanted,
               "; misplaced: " + " ".join(wrong[:5]) if wrong else ""))
    report(not set(design.pins) - seen, "every signal pin belongs to a side (%s left over)"
           % (" ".join(sorted(set(design.pins) - seen)[:5]) or "none"))
    clock = design.pins.get("core_clk")
    report(clock is not None and clock["x"] is not None and abs(clock["x"] - array_x0) < 5.0,
           "core_clk enters within 5 um of the logic and array boundary")

    # M7 bands and routing layers
    bands = [b for b in design.blockages if b[0] == "M7"]
    full = [b for b in bands if b[2] <= die_y0 + 0.01 and b[4] >= die_y1 - 0.01]
    report(bands and len(full) == len(bands), "%d M7 blockage bands, all over the whole height" % len(bands))
    track_sets = design.tracks.get(("M7", "X"), [])
    positions = [start + i * step for start, count, step in track_sets for i in range(count)]
    blocked = [x for x in positions if any(b[1] <= x <= b[3] for b in bands)]
    share = len(blocked) / len(positions) if positions else 0.0
    report(positions and share >= 1 / 3 - 0.005,
           "M7 bands cover %d of %d vertical M7 tracks (%.1f%%, target a third)" % (len(blocked), len(positions), 100 * share))
    layers = settings["signal_layers"].split("-")
    report(layers[-1] == settings["top_signal_layer"] == "M7" and settings["clock_layers"].split("-")[-1] == "M7",
           "signal and clock routing end at M7 (%s, %s)" % (settings["signal_layers"], settings["clock_layers"]))
    if design.wiring:
        above = [name for name, entry in design.wiring.items() if re.search(r"(?:ROUTED|NEW)\s+M[89]\b", entry)]
        report(not above, "no signal wire above M7")
        in_band = []
        for name, entry in design.wiring.items():
            for x0, x1 in re.findall(r"(?:ROUTED|NEW)\s+M7\s+(?:\S+\s+)*?\(\s*(-?\d+)\s+\S+\s*\)\s+\(\s*(-?\d+|\*)", entry):
                xs = [int(x0) / design.units] + ([int(x1) / design.units] if x1 != "*" else [])
                if any(b[1] < x < b[3] for x in xs for b in bands):
                    in_band.append(name)
                    break
        report(not in_band, "no M7 signal wire inside a band")
    else:
        print("note the DEF has no signal wiring yet, so wires above M7 and in the bands are not checked")

    # Scan chains
    flops = {name: c for name, c in design.components.items() if c["master"].startswith("SDFH")}
    spares = {name for name in flops if args.spares and fnmatch.fnmatchcase(name, args.spares)}
    flops = {name: c for name, c in flops.items() if name not in spares}
    stitched = any((name, "SI") in set(conns) for conns in design.nets.values() for name in list(flops)[:1])
    if not flops:
        report(False, "scan flops present")
    elif not stitched:
        print("note the chains are not stitched in this DEF, so they are not checked")
    else:
        check_chains(design, masters, settings, flops, spares)

    print("%d passed, %d failed" % (len(passes), len(failures)))
    return 1 if failures else 0



def check_chains(design, masters, settings, flops, spares):
    pin_net = {}
    for net, conns in design.nets.items():
        for conn in conns:
            pin_net[conn] = net
    passthrough = re.compile(r"^(BUF|HB|INV|CKINV)")

    def driver(net):
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                if pin in design.pins and design.pins[pin] is not None and not pin.startswith("scan_out"):
                    return ("PIN", pin)
                continue
            master = design.components.get(inst, {}).get("master")
            if master and pin in masters.get(master, {}).get("outputs", ()):
                return (inst, pin)
        return None

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = design.components[source[0]]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((source[0], "CLK"))
            elif passthrough.match(master):
                net = pin_net.get((source[0], "A"))
            else:
                return None
        return None

    def next_hop(net):
        seen, todo, found = set(), [net], []
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design.nets.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif pin == "A" and passthrough.match(design.components.get(inst, {}).get("master", "")):
                    output = pin_net.get((inst, "Y"))
                    if output:
                        todo.append(output)
        return found

    core_count, ring_count = int(settings["scan_chains_core"]), int(settings["scan_chains_ring"])
    limit = int(settings["scan_chain_limit"])
    covered = set()
    for index in range(core_count + ring_count):
        wanted = "core_clk" if index < core_count else "ring_clk"
        net = pin_net.get(("PIN", "scan_in[%d]" % index))
        chain, problem = [], None
        while problem is None:
            hops = next_hop(net) if net else []
            if len(hops) != 1:
                problem = "%d next stages after %s" % (len(hops), chain[-1] if chain else "scan_in[%d]" % index)
                break
            inst, pin = hops[0]
            if inst == "PIN":
                if pin != "scan_out[%d]" % index:
                    problem = "ends at %s" % pin
                break
            if inst in covered or inst in chain:
                problem = "%s is met twice" % inst
                break
            chain.append(inst)
            net = pin_net.get((inst, "QN"))
        clocks = {clock_of(inst) for inst in chain}
        covered.update(chain)
        ok = problem is None and 0 < len(chain) <= limit and clocks == {wanted}
        report(ok, "chain %d: %d flops from scan_in[%d] to scan_out[%d] on %s%s" % (
            index, len(chain), index, index, " ".join(sorted(str(c) for c in clocks)) or "no clock",
            "; " + problem if problem else ""))
    left = set(flops) - covered
    report(not left, "every scan flop is on a chain (%d of %d)" % (len(covered & set(flops)), len(flops)))
    if spares:
        report(not spares & covered, "no spare flop is on a chain (%d of %d)" % (len(spares & covered), len(spares)))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, KeyError, OSError) as error:
        print("FAIL the check could not run: %s" % error, flush=True)
        sys.exit(1)
