#!/usr/bin/env python3
# Perdita-TXS layout picture

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by the names of their registers and clock gates, drawn in this order
UNITS = [
    ("lanes", r"u_back\.(g_lane\[|g_stage\[|u_gate_1[01]\.|stage_|(valid|last|tag|miss|set|kernel|detail)_10)",
     0xE8A33D),
    ("window file", r"u_back\.u_window\.", 0xD7263D),
    ("result buffer", r"u_back\.u_out_buf\.", 0x8E5FB5),
    ("chroma fetch", r"u_back\.u_fetch\.", 0x2E86AB),
    ("read schedule", r"u_back\.u_schedule\.", 0x7FC8F8),
    ("gradient units", r"g_gradient\[", 0x3BB273),
    ("configuration", r"u_cfg_(core|ring)\.", 0x4A5A6A),
    ("fill control", r"u_fill_ctrl\.", 0x1B998B),
    ("bank registers", r"g_(luma|chroma)_bank\[", 0x0E4D45),
    ("request pipe", r"u_(req_in|request_pipe)\.", 0xC2A878),
    ("tag check", r"u_tag_check\.", 0x8C5A3C),
    ("luma carry", r"g_carry\.", 0xB5838D),
]
# Logic that no register name places: the lanes' tap selects, which the window
# file's read ports feed, and the bank crossbar, which writes the file
TAP_SELECTS = ("lane tap selects", 0xF4D03F)
CROSSBAR = ("bank crossbar", 0x6B1E2E)
# Cells that the flow adds, by their names, spares among them
FLOW_CELLS = [
    ("clock tree buffers", r"clkbuf_", 0x111111),
    ("scan enable and reset trees", r"\w+_tree_\d+_\d+$", 0x7A7A00),
    ("repair buffers", r"(hold|rebuffer|load_slew|fanout|port_buffer_)\d+$", 0xBDBDBD),
    ("spare cells", r"spare_", 0xE0218A),
]
# The reset synchronizers belong to no unit and are drawn as other logic
UNASSIGNED = r"u_(core|ring|port)_reset_sync\."
SEQUENTIAL = re.compile(r"^(SDFH|DFF|ICG|DHL|DLL|ASYNC|fakeram)")
OTHER_COLOUR = 0xE6E6E6
SRAM_COLOUR = 0x9DB4C0
REGION_COLOUR = 0x000000
BAND_COLOUR = 0x5B7DB1
PIN_COLOURS = [
    (r"^(req_|out_)", 0x000000),
    (r"^fill_", 0x1B998B),
    (r".", 0x444444),
]


def read_library(lef_paths):
    sizes = {}
    outputs = {}
    for path in lef_paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    outputs[name] = set()
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[name].add(pin)
    return sizes, outputs


def read_def(path):
    layout = {"components": [], "pins": [], "bands": [], "regions": [], "nets": [], "die": None, "dbu": 1000}
    section = None
    pin = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if match:
                    layout["components"].append((match.group(1).replace("\\", ""), match.group(2),
                                                 int(match.group(4)), int(match.group(5)), match.group(6)))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1]}
                    layout["pins"].append(pin)
                match = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and pin is not None:
                    pin["box"] = [int(value) for value in match.groups()]
                match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and pin is not None:
                    pin["at"] = (int(match.group(2)), int(match.group(3)))
            elif section == "BLOCKAGES":
                if "LAYER M7" in line or (words[0] == "RECT" and layout.get("in_m7")):
                    layout["in_m7"] = True
                match = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and layout.get("in_m7"):
                    layout["bands"].append([int(value) for value in match.groups()])
                if words[0] == "-" and "LAYER M7" not in line:
                    layout["in_m7"] = False
            elif section == "NETS":
                # Only the connections before the first property matter
                if words[0] == "-":
                    net = []
                    layout["nets"].append(net)
                if net is not None:
                    head = line.split("+", 1)[0]
                    net.extend((inst.replace("\\", ""), term)
                               for inst, term in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                    if "+" in line or ";" in line:
                        net = None
            elif section == "REGIONS" and words[0] == "-":
                for box in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
                    layout["regions"].append([int(value) for value in box])
    if layout["die"] is None:
        sys.exit(f"picture: {path} has no DIEAREA")
    if not layout["nets"]:
        sys.exit(f"picture: {path} has no NETS, so its logic cannot be placed in units")
    return layout


def classify(design, outputs):
    """Give each cell the name of its class: registers, clock gates and flow
    cells by name, logic by the units of the registers around it."""
    masters = {name: master for name, master, *_ in design["components"]}
    units = [(unit, re.compile(pattern)) for unit, pattern, _ in UNITS]
    flow_cells = [(name, re.compile(pattern)) for name, pattern, _ in FLOW_CELLS]
    unassigned = re.compile(UNASSIGNED)
    bit = {unit: 1 << index for index, (unit, _, _) in enumerate(UNITS)}
    classes = {}
    register_unit = {}
    for name, master in masters.items():
        if master.startswith("fakeram"):
            register_unit[name] = 0
            continue
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        for flow_class, pattern in flow_cells:
            if pattern.match(name):
                classes[name] = flow_class
                break
        else:
            if SEQUENTIAL.match(master):
                unit = next((unit for unit, pattern in units if pattern.match(name)), None)
                if unit is None and not unassigned.match(name):
                    sys.exit(f"picture: register {name} belongs to no unit")
                classes[name] = unit or "other"
                register_unit[name] = bit.get(unit, 0)

    # Index the drivers and loads of every net
    drives = {}
    loads = {}
    for net in design["nets"]:
        driver = None
        sinks = []
        for inst, term in net:
            if inst not in masters:
                continue
            if term in outputs.get(masters[inst], ()):
                driver = inst
            else:
                sinks.append(inst)
        for sink in sinks:
            loads.setdefault(sink, set())
            if driver is not None:
                loads[sink].add(driver)
        if driver is not None:
            drives.setdefault(driver, set()).update(sinks)

    # Mark each logic cell with the units whose registers feed it and those
    # whose registers it feeds, through any depth of logic and buffers
    def spread(starts, neighbours):
        marks = {}
        queue = []
        for register, mark in starts:
            for cell in neighbours.get(register, ()):
                if cell not in register_unit and marks.get(cell, 0) | mark != marks.get(cell, 0):
                    marks[cell] = marks.get(cell, 0) | mark
                    queue.append(cell)
        while queue:
            cell = queue.pop()
            for other in neighbours.get(cell, ()):
                if other in register_unit or marks.get(other, 0) | marks[cell] == marks.get(other, 0):
                    continue
                marks[other] = marks.get(other, 0) | marks[cell]
                queue.append(other)
        return marks
    starts = [(register, mark) for register, mark in register_unit.items() if mark]
    fed_by = spread(starts, drives)
    feeding = spread(starts, loads)

    # Logic fed by the window file alone is its read logic. Logic that writes
    # the file from elsewhere is the crossbar, and logic that joins the file's
    # reads with a lane's own selects is that lane's tap select. Other logic
    # goes with the unit of the registers that it feeds, or failing one, of
    # those that feed it.
    names = {mark: unit for unit, mark in bit.items()}
    window = bit["window file"]
    for name, master in masters.items():
        if name in classes or master.startswith(("FILLER", "TAPCELL", "DECAP", "fakeram")):
            continue
        source = fed_by.get(name, 0)
        target = feeding.get(name, 0)
        if source == window:
            classes[name] = "window file"
        elif target == window and source:
            classes[name] = CROSSBAR[0]
        elif target == bit["lanes"] and source & window:
            classes[name] = TAP_SELECTS[0]
        elif target in names:
            classes[name] = names[target]
        elif source in names:
            classes[name] = names[source]
        else:
            classes[name] = "other"
    return classes


def main():
    parser = argparse.ArgumentParser(description="Draw the units, SRAMs, pins and M7 bands of a DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    sizes, outputs = read_library(args.lef)
    design = read_def(args.def_path)
    classes = classify(design, outputs)
    colours = [(unit, colour) for unit, _, colour in UNITS] + [TAP_SELECTS, CROSSBAR] + \
        [(name, colour) for name, _, colour in FLOW_CELLS]
    scale = 1000.0 / design["dbu"]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    def layer(name, number):
        if name not in layers:
            layers[name] = layout.layer(number, 0, name)
        return layers[name]

    def box(x0, y0, x1, y1):
        return db.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale))

    x0, y0, x1, y1 = design["die"]
    top.shapes(layer("die", 1)).insert(box(x0, y0, x1, y1))

    # Cells by class, SRAMs apart
    missing = set()
    counts = {name: 0 for name, _ in colours + [("other", OTHER_COLOUR)]}
    numbers = {name: 10 + index for index, (name, _) in enumerate(colours)}
    numbers["other"] = 3
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            missing.add(master)
            continue
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = (value * design["dbu"] for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        shape = box(x, y, x + width, y + height)
        if master.startswith("fakeram"):
            top.shapes(layer("sram", 2)).insert(shape)
            continue
        unit = classes[name]
        top.shapes(layer(unit, numbers[unit])).insert(shape)
        counts[unit] += 1
    if missing:
        sys.exit(f"picture: no size for {len(missing)} masters, such as {sorted(missing)[0]}")
    for unit, count in counts.items():
        print(f"picture: {count:6d} cells of {unit}")

    for band in design["bands"]:
        top.shapes(layer("M7 bands", 4)).insert(box(*band))
    for region in design["regions"]:
        top.shapes(layer("region", 5)).insert(box(*region))
    pin_size = 0.8 * design["dbu"]
    for pin in design["pins"]:
        if "at" not in pin:
            continue
        px, py = pin["at"]
        for index, (pattern, _) in enumerate(PIN_COLOURS):
            if re.search(pattern, pin["name"]):
                break
        top.shapes(layer(f"pins{index}", 6 + index * 100)).insert(
            box(px - pin_size, py - pin_size, px + pin_size, py + pin_size))
    print(f"picture: {len(design['components'])} components, {len(design['pins'])} pins, "
          f"{len(design['bands'])} M7 bands, {len(design['regions'])} region boxes")

    # Draw at the width asked, with each unit in its own colour
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()

    def style(layer_index, colour, frame=None, dither=0, transparent=False, width=1):
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layer_index).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour if frame is None else frame
        properties.dither_pattern = dither
        properties.transparent = transparent
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    view.clear_layers()
    style(layers["die"], 0xFFFFFF, frame=0x000000, dither=1, width=2)
    if "M7 bands" in layers:
        style(layers["M7 bands"], BAND_COLOUR, dither=9, transparent=True)
    if "other" in layers:
        style(layers["other"], OTHER_COLOUR, dither=0)
    style(layers["sram"], SRAM_COLOUR, frame=0x34495E, dither=0)
    for unit, colour in colours:
        if unit in layers:
            style(layers[unit], colour, dither=0)
    if "region" in layers:
        style(layers["region"], REGION_COLOUR, dither=1, width=2)
    for index_pin, (_, colour) in enumerate(PIN_COLOURS):
        if f"pins{index_pin}" in layers:
            style(layers[f"pins{index_pin}"], colour, dither=0)
    view.zoom_fit()
    height = int(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.width, height)
    print(f"picture: wrote {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
