#!/usr/bin/env python3
"""Spare-cell patch of a functional change"""

import argparse
import fnmatch
import gzip
import itertools
import json
import os
import re
import subprocess
import sys
import zlib

import numpy as np


def log(message):
    print("eco_patch: " + message, flush=True)


def fail(message):
    print("eco_patch: ERROR " + message, flush=True)
    sys.exit(1)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = chunk[:chunk.index(")")].strip().strip('"')
        cell = Cell(name)
        if re.search(r"\n\s*ff\s*\(", chunk):
            cell.kind = "flop"
        elif re.search(r"\n\s*statetable\s*\(", chunk):
            cell.kind = "gate"
        elif re.search(r"\n\s*latch\s*\(", chunk):
            cell.kind = "latch"
        elif re.search(r"\n\s*is_macro_cell\s*:\s*true", chunk) or re.search(r"\n\s*bus\s*\(", chunk):
            cell.kind = "macro"
        groups = list(re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", chunk))
        for index, group in enumerate(groups):
            end = groups[index + 1].start() if index + 1 < len(groups) else len(chunk)
            body = chunk[group.end():end]
            direction = re.search(r"\n\s*direction\s*:\s*\"?(\w+)", body)
            if not direction:
                continue
            pin = group.group(2)
            if direction.group(1) == "input":
                cell.inputs.append(pin)
            elif direction.group(1) == "output":
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", body)
                cell.outputs[pin] = function.group(1) if function else None
        if cell.kind == "logic" and cell.outputs and all(f in ("0", "1") for f in cell.outputs.values()):
            cell.kind = "tie"
        cells[name] = cell


def python_expression(function):
    """Turn a Liberty function into a Python expression over numpy words."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"([\w\]\)])\s*'", r"\1 ^ ONES", text)
    text = re.sub(r"(?<![\w\[])1(?![\w\]])", " ONES ", text)
    text = re.sub(r"(?<![\w\[])0(?![\w\]])", " ZEROS ", text)
    return text


# Netlist

class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.buses = {}
        self.driver = {}
        self.loads = {}
        self.read(path, cells)

    def read(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = re.findall(r"\\\S+|\d+'[bh][0-9a-fA-FxzXZ]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},;.:=]", text)
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def net_reference():
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits.extend(net_reference())
                    token = take()
                    if token == "}":
                        return bits
            if token == ")":
                nonlocal position
                position -= 1
                return []
            if re.match(r"\d+'", token):
                value = int(token.split("'")[1][1:], 2 if token.split("'")[1][0] == "b" else 16)
                width = int(token.split("'")[0])
                return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
            base = name(token)
            if position < len(tokens) and tokens[position] == "[":
                take()
                index = take()
                take()
                return ["%s[%s]" % (base, index)]
            if base in self.buses:
                high, low = self.buses[base]
                step = -1 if high >= low else 1
                return ["%s[%d]" % (base, bit) for bit in range(high, low + step, step)]
            return [base]

        while position < len(tokens):
            token = take()
            if token in ("module", "endmodule"):
                if token == "module":
                    while take() != ";":
                        pass
                continue
            if token in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    signal = name(take())
                    if width:
                        self.buses[signal] = width
                    if token != "wire":
                        bits = [signal] if not width else [
                            "%s[%d]" % (signal, bit) for bit in range(min(width), max(width) + 1)]
                        for bit in bits:
                            self.ports[bit] = token
                    if take() == ";":
                        break
                continue
            if token == "assign":
                left = net_reference()
                take()
                right = net_reference()
                take()
                fail("%s: assign statements are not handled (%s = %s)" % (path, left, right))
            master = name(token)
            instance = name(take())
            if master not in cells:
                fail("%s: no Liberty cell for %s (%s)" % (path, master, instance))
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = name(take())
                take()
                bits = net_reference()
                take()
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            take()
            self.instances[instance] = (master, pins)

        # Drivers and loads
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for instance, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in cell.outputs or base in cell.outputs:
                    if net in self.driver:
                        fail("%s: net %s has two drivers" % (path, net))
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))


# Random simulation with registers, macros and ports as cut points

class Simulation:
    def __init__(self, netlist, cells, words, held, seed):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.held = held
        self.seed = seed
        self.values = {}
        self.compiled = {}

    def free_value(self, key):
        generator = np.random.default_rng([self.seed, zlib.crc32(key.encode())])
        return generator.integers(0, 2 ** 63, self.words, dtype=np.uint64) * np.uint64(2) + \
            generator.integers(0, 2, self.words, dtype=np.uint64)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.cells[master]
            expression = python_expression(cell.outputs[pin])
            arguments = ", ".join(cell.inputs)
            self.compiled[key] = eval("lambda ONES, ZEROS, %s: %s" % (arguments, expression)) if arguments else \
                eval("lambda ONES, ZEROS: %s" % expression)
        return self.compiled[key]

    def source_key(self, net):
        """The cut point that drives a net, or None where logic drives it."""
        netlist = self.netlist
        if net in ("1'b0", "1'b1"):
            return None
        if net not in netlist.driver:
            return "undriven:" + net
        instance, pin = netlist.driver[net]
        if instance == "port":
            return "port:" + pin
        master, _ = netlist.instances[instance]
        kind = self.cells[master].kind
        if kind == "flop":
            return "reg:" + instance
        if kind == "macro":
            return "macro:%s/%s" % (instance, pin)
        if kind in ("gate", "latch"):
            return "gclk:" + instance
        return None

    def value(self, net):
        ones = np.full(self.words, np.uint64(2 ** 64 - 1))
        zeros = np.zeros(self.words, dtype=np.uint64)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current == "1'b0":
                self.values[current] = zeros
                stack.pop()
                continue
            if current == "1'b1":
                self.values[current] = ones
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                if key.startswith("port:") and key[5:] in self.held:
                    self.values[current] = ones if self.held[key[5:]] else zeros
                elif key.startswith("reg:"):
                    self.values[current] = ~self.free_value(key)
                else:
                    self.values[current] = self.free_value(key)
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            missing = [pins.get(name, "1'b0") for name in cell.inputs if pins.get(name, "1'b0") not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = [self.values[pins.get(name, "1'b0")] for name in cell.inputs]
            self.values[current] = self.function(master, pin)(ones, zeros, *arguments)
            stack.pop()
        return self.values[net]

    def next_state(self, instance):
        """Value that a register, clock gate or macro pin takes in functional mode."""
        master, pins = self.netlist.instances[instance]
        if master.startswith("SDF"):
            scan = self.value(pins["SE"])
            return (self.value(pins["D"]) & ~scan) | (self.value(pins["SI"]) & scan)
        return self.value(pins["D"])


def compare_points(netlist, cells, simulation, ignore_ports, skip):
    """Signatures of every register's next state, clock gate's enable, macro input and output port."""
    points = {}
    for instance, (master, pins) in netlist.instances.items():
        if skip(instance):
            continue
        kind = cells[master].kind
        if kind == "flop":
            points["reg:" + instance] = simulation.next_state(instance)
        elif kind == "gate":
            points["gate:" + instance] = simulation.value(pins["ENA"]) | simulation.value(pins["SE"])
        elif kind == "macro":
            for pin, net in pins.items():
                if pin.split("[")[0] not in cells[master].outputs:
                    points["macro:%s/%s" % (instance, pin)] = simulation.value(net)
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(fnmatch.fnmatch(port, pattern) for pattern in ignore_ports):
            points["port:" + port] = simulation.value(port)
    return points


def clock_source(netlist, cells, instance):
    """Clock gate or port behind a register's clock pin, through buffers and inverter pairs."""
    master, pins = netlist.instances[instance]
    net = pins.get("CLK")
    inversions = 0
    while True:
        if net not in netlist.driver:
            return ("none", net, inversions)
        driver, pin = netlist.driver[net]
        if driver == "port":
            return ("port", pin, inversions)
        driver_master, driver_pins = netlist.instances[driver]
        kind = cells[driver_master].kind
        if kind == "gate":
            return ("gate", driver, inversions)
        if kind == "tie":
            return ("tie", driver, inversions)
        cell = cells[driver_master]
        if len(cell.inputs) != 1:
            return ("logic", driver, inversions)
        if "!" in cell.outputs[pin]:
            inversions += 1
        net = driver_pins[cell.inputs[0]]


# Spare kinds

GENERIC = {
    "NOT": (["A"], lambda a: 1 - a),
    "BUF": (["A"], lambda a: a),
    "NAND": (["A", "B"], lambda a, b: 1 - (a & b)),
    "NOR": (["A", "B"], lambda a, b: 1 - (a | b)),
    "XOR": (["A", "B"], lambda a, b: a ^ b),
    "XNOR": (["A", "B"], lambda a, b: 1 - (a ^ b)),
    "AOI3": (["A", "B", "C"], lambda a, b, c: 1 - ((a & b) | c)),
    "OAI3": (["A", "B", "C"], lambda a, b, c: 1 - ((a | b) & c)),
    "AOI4": (["A", "B", "C", "D"], lambda a, b, c, d: 1 - ((a & b) | (c & d))),
    "OAI4": (["A", "B", "C", "D"], lambda a, b, c, d: 1 - ((a | b) & (c | d))),
    "MUX": (["A", "B", "S"], lambda a, b, s: b if s else a),
}


def truth_table(function, count):
    return [function(*[(row >> bit) & 1 for bit in range(count)]) for row in range(2 ** count)]


def classify(cell):
    """Generic gate type of a single-output cell, with the cell pin for each generic pin."""
    if len(cell.outputs) != 1:
        return None
    output, function = next(iter(cell.outputs.items()))
    if function is None:
        return None
    count = len(cell.inputs)
    compiled = eval("lambda ONES, ZEROS, %s: %s" % (", ".join(cell.inputs), python_expression(function)))
    table = truth_table(lambda *bits: int(compiled(1, 0, *bits)) & 1, count)
    for generic, (generic_pins, generic_function) in GENERIC.items():
        if len(generic_pins) != count:
            continue
        for order in itertools.permutations(cell.inputs):
            # order[i] is the cell pin that takes generic pin i
            mapped = truth_table(lambda *bits: generic_function(*[bits[cell.inputs.index(pin)] for pin in order]),
                                 count)
            if mapped == table:
                return generic, dict(zip(generic_pins, order)), output
    return None


def spare_inventory(netlist, cells, prefix):
    """Free spares by master, and the masters of each generic type and of the flops."""
    tie_nets = set()
    for instance, (master, pins) in netlist.instances.items():
        if instance.startswith(prefix) and cells[master].kind == "tie":
            tie_nets.update(pins.values())
    free = {}
    total = {}
    for instance, (master, pins) in netlist.instances.items():
        if not instance.startswith(prefix) or cells[master].kind == "tie":
            continue
        total[master] = total.get(master, 0) + 1
        inputs = [pins.get(pin) for pin in cells[master].inputs]
        if all(net in tie_nets for net in inputs):
            free[master] = free.get(master, 0) + 1
    kinds = {}
    for master in total:
        cell = cells[master]
        if cell.kind == "flop":
            kinds.setdefault("FLOP", []).append((master, {}, None))
        elif cell.kind == "gate":
            kinds.setdefault("ICG", []).append((master, {}, None))
        else:
            found = classify(cell)
            if found:
                generic, pin_map, output = found
                kinds.setdefault(generic, []).append((master, pin_map, output))
    return free, total, kinds, tie_nets


# Patch extraction

def signature(array):
    return array.tobytes()


def buffer_peers(netlist, cells, net, limit=4000):
    """Nets joined to a net through buffers only, the net's own buffer tree included."""
    root = net
    while root in netlist.driver and netlist.driver[root][0] != "port":
        master, pins = netlist.instances[netlist.driver[root][0]]
        cell = cells[master]
        if cell.kind != "logic" or len(cell.inputs) != 1 or cell.outputs.get(netlist.driver[root][1]) != cell.inputs[0]:
            break
        root = pins[cell.inputs[0]]
    peers = [root]
    index = 0
    while index < len(peers) and len(peers) < limit:
        for instance, _ in netlist.loads.get(peers[index], []):
            if instance == "port":
                continue
            master, pins = netlist.instances[instance]
            cell = cells[master]
            if cell.kind == "logic" and len(cell.inputs) == 1 and len(cell.outputs) == 1:
                output, function = next(iter(cell.outputs.items()))
                if function == cell.inputs[0] and output in pins and pins[output] not in peers:
                    peers.append(pins[output])
        index += 1
    return peers


def extract_patch(changed, cells, changed_sim, table, targets, new_registers):
    """Cells of the changed netlist between the targets and nets that the released netlist has."""
    cuts = {}
    patch_cells = []
    seen = set()
    stack = list(targets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = changed_sim.source_key(net)
        if key and key.startswith("reg:") and key[4:] in new_registers:
            cuts[net] = ("new", key[4:], False)
            continue
        value = changed_sim.value(net)
        if not value.any():
            cuts[net] = ("const", 0, False)
            continue
        if not (~value).any():
            cuts[net] = ("const", 1, False)
            continue
        found = table.get(signature(value))
        if found:
            cuts[net] = ("old", found, False)
            continue
        found = table.get(signature(~value))
        if found:
            cuts[net] = ("old", found, True)
            continue
        if key is not None:
            fail("%s (%s) of the changed netlist has no equal in the released one" % (net, key))
        instance, _ = changed.driver[net]
        master, pins = changed.instances[instance]
        patch_cells.append(instance)
        for pin in cells[master].inputs:
            stack.append(pins.get(pin, "1'b0"))
    return patch_cells, cuts


def verilog_name(net):
    return "n_" + re.sub(r"\W", "_", net) + "_%08x" % zlib.crc32(net.encode())


def write_patch_module(path, changed, cells, patch_cells, cuts, targets):
    inputs = {}
    lines = []
    for net, (kind, what, inverted) in sorted(cuts.items()):
        if kind == "const":
            lines.append("  assign %s = 1'b%d;" % (verilog_name(net), what))
            continue
        port = "cut_%d" % len(inputs)
        inputs[port] = (kind, what, net)
        lines.append("  assign %s = %s%s;" % (verilog_name(net), "~" if inverted else "", port))
    for instance in patch_cells:
        master, pins = changed.instances[instance]
        cell = cells[master]
        for pin, function in cell.outputs.items():
            if pin not in pins:
                continue
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            for name in sorted(cell.inputs, key=len, reverse=True):
                expression = re.sub(r"\b%s\b" % re.escape(name), verilog_name(pins.get(name, "1'b0")), expression)
            lines.append("  assign %s = %s;" % (verilog_name(pins[pin]), expression))
    outputs = {}
    for index, (key, net) in enumerate(targets):
        port = "out_%d" % index
        outputs[port] = (key, net)
        lines.append("  assign %s = %s;" % (port, verilog_name(net)))
    wires = sorted({verilog_name(net) for net in cuts} |
                   {verilog_name(pins[pin]) for instance in patch_cells
                    for pin, (master, pins) in [(p, changed.instances[instance])
                                                for p in cells[changed.instances[instance][0]].outputs]
                    if pin in pins})
    with open(path, "w") as handle:
        handle.write("module eco_patch (%s);\n" % ", ".join(list(inputs) + list(outputs)))
        for port in inputs:
            handle.write("  input %s;\n" % port)
        for port in outputs:
            handle.write("  output %s;\n" % port)
        for wire in wires:
            handle.write("  wire %s;\n" % wire)
        handle.write("\n".join(lines) + "\nendmodule\n")
    return inputs, outputs


def map_patch(work, yosys, gate_types):
    script = os.path.join(work, "map.ys")
    with open(script, "w") as handle:
        handle.write("read_verilog %s\n" % os.path.join(work, "patch.v"))
        handle.write("hierarchy -top eco_patch\nproc\nflatten\nopt -full\ntechmap\nopt -full\n")
        handle.write("abc -g %s\nopt_clean -purge\n" % ",".join(gate_types))
        handle.write("stat\nwrite_json %s\nwrite_verilog -noattr %s\n" % (
            os.path.join(work, "mapped.json"), os.path.join(work, "mapped.v")))
    result = subprocess.run([yosys, "-q", "-l", os.path.join(work, "map.log"), "-s", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        print(result.stdout)
        fail("mapping the patch failed, see %s" % os.path.join(work, "map.log"))
    with open(os.path.join(work, "mapped.json")) as handle:
        return json.load(handle)["modules"]["eco_patch"]


# Formal confirmation

def cone_cells(netlist, simulation, nets):
    cone = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen or net in ("1'b0", "1'b1"):
            continue
        seen.add(net)
        if simulation.source_key(net) is not None:
            continue
        instance, _ = netlist.driver[net]
        if instance not in cone:
            cone.append(instance)
        master, pins = netlist.instances[instance]
        for pin in simulation.cells[master].inputs:
            stack.append(pins.get(pin, "1'b0"))
    return cone, seen


class Blif:
    def __init__(self):
        self.names = {}
        self.lines = []
        self.inputs = set()

    def net(self, name):
        if name not in self.names:
            self.names[name] = "w%d" % len(self.names)
        return self.names[name]

    def gate(self, output, inputs, table):
        self.lines.append(".names %s %s" % (" ".join(self.net(net) for net in inputs), self.net(output)))
        count = len(inputs)
        for row in range(2 ** count):
            if table[row]:
                bits = "".join(str((row >> bit) & 1) for bit in range(count))
                self.lines.append(("%s 1" % bits) if count else "1")

    def write(self, path, outputs):
        with open(path, "w") as handle:
            handle.write(".model cone\n.inputs %s\n.outputs %s\n" % (
                " ".join(sorted(self.inputs)), " ".join(outputs)))
            handle.write("\n".join(self.lines) + "\n.end\n")


def add_netlist_cone(blif, netlist, simulation, cells, nets, prefix):
    cone, seen = cone_cells(netlist, simulation, nets)
    for net in seen:
        if net == "1'b0":
            blif.gate(prefix + net, [], [0])
        elif net == "1'b1":
            blif.gate(prefix + net, [], [1])
        else:
            key = simulation.source_key(net)
            if key is None:
                continue
            if key.startswith("port:") and key[5:] in simulation.held:
                blif.gate(prefix + net, [], [simulation.held[key[5:]]])
                continue
            point = re.sub(r"\W", "_", key) + "_%08x" % zlib.crc32(key.encode())
            blif.inputs.add(point)
            blif.names[prefix + net] = "q_" + point if key.startswith("reg:") else point
            if key.startswith("reg:"):
                blif.lines.append(".names %s q_%s\n0 1" % (point, point))
    for instance in cone:
        master, pins = netlist.instances[instance]
        cell = cells[master]
        for pin, function in cell.outputs.items():
            if pin not in pins:
                continue
            compiled = eval("lambda ONES, ZEROS, %s: %s" % (", ".join(cell.inputs), python_expression(function)))
            table = truth_table(lambda *bits: int(compiled(1, 0, *bits)) & 1, len(cell.inputs))
            blif.gate(prefix + pins[pin], [prefix + pins.get(name, "1'b0") for name in cell.inputs], table)


def confirm(work, abc, released, released_sim, changed, changed_sim, cells, targets, mapped, inputs, outputs):
    """Prove each target's new function equal to the patch fed by the released nets."""
    reference = Blif()
    add_netlist_cone(reference, changed, changed_sim, cells, [net for _, net in targets], "c:")
    names = ["t%d" % index for index in range(len(targets))]
    for index, (_, net) in enumerate(targets):
        reference.lines.append(".names %s t%d\n1 1" % (reference.net("c:" + net), index))
    patched = Blif()
    old_nets = [what if kind == "old" else None for kind, what, _ in inputs.values()]
    add_netlist_cone(patched, released, released_sim, cells, [net for net in old_nets if net], "r:")
    bit_names = {}
    for port, (kind, what, net) in inputs.items():
        if kind == "old":
            bit_names[port] = "r:" + what
        else:
            key = "reg:" + what
            point = re.sub(r"\W", "_", key) + "_%08x" % zlib.crc32(key.encode())
            patched.inputs.add(point)
            patched.lines.append(".names %s q_%s\n0 1" % (point, point))
            bit_names[port] = "q:" + point
            patched.names["q:" + point] = "q_" + point
    for name, detail in mapped["netnames"].items():
        for bit in detail["bits"]:
            if name in inputs:
                patched.names.setdefault("m:%s" % bit, patched.net(bit_names[name]))
    for cell in mapped["cells"].values():
        generic = cell["type"].strip("$_")
        pins, function = GENERIC[generic]
        connections = cell["connections"]
        table = truth_table(function, len(pins))
        patched.gate("m:%s" % connections["Y"][0], ["m:%s" % connections[pin][0] for pin in pins], table)
    for index, port in enumerate(outputs):
        bit = mapped["netnames"][port]["bits"][0]
        source = "m:%s" % bit if not isinstance(bit, str) else "const%s" % bit
        if isinstance(bit, str):
            patched.gate(source, [], [int(bit)])
        patched.lines.append(".names %s t%d\n1 1" % (patched.net(source), index))
    inputs_all = reference.inputs | patched.inputs
    reference.inputs = patched.inputs = inputs_all
    reference_path = os.path.join(work, "changed_cone.blif")
    patched_path = os.path.join(work, "patched_cone.blif")
    reference.write(reference_path, names)
    patched.write(patched_path, names)
    result = subprocess.run([abc, "-c", "cec %s %s" % (reference_path, patched_path)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "cec.log"), "w") as handle:
        handle.write(result.stdout)
    return result.returncode == 0 and "Networks are equivalent" in result.stdout, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Derive a spare-cell patch from a changed netlist")
    parser.add_argument("--released", required=True, help="final netlist of the released layout")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE in functional mode")
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports not compared")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--max-gates", type=int, default=24)
    parser.add_argument("--max-flops", type=int, default=4)
    parser.add_argument("--words", type=int, default=64, help="64-bit words of random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="patch for the layout, a Tcl file")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    held = {}
    for item in options.hold:
        port, value = item.split("=")
        held[port] = int(value)

    # Read the cells and both netlists
    cells = {}
    for path in options.liberty:
        read_liberty(path, cells)
    log("%d Liberty cells from %d files" % (len(cells), len(options.liberty)))
    released = Netlist(options.released, cells)
    changed = Netlist(options.changed, cells)
    log("released %s: %d instances; changed %s: %d instances" % (
        options.released, len(released.instances), options.changed, len(changed.instances)))
    prefix = options.spare_prefix

    def is_spare(instance):
        return instance.startswith(prefix)

    # Take stock of the spares
    free, total, kinds, tie_nets = spare_inventory(released, cells, prefix)
    if not total:
        fail("no instance named %s* in %s" % (prefix, options.released))
    log("spares (free of total) by master:")
    for master in sorted(total):
        log("  %-28s %4d of %4d" % (master, free.get(master, 0), total[master]))
    generic_types = sorted(kind for kind in kinds if kind in GENERIC and kind not in ("NOT", "BUF"))
    if "NOT" not in kinds:
        fail("no spare inverter: every patch needs one")
    log("spare kinds for mapping: %s, with inverters" % ", ".join(generic_types))

    # Simulate both netlists from the same random register states and inputs
    released_sim = Simulation(released, cells, options.words, held, options.seed)
    changed_sim = Simulation(changed, cells, options.words, held, options.seed)
    ignore = options.ignore_port
    released_points = compare_points(released, cells, released_sim, ignore, is_spare)
    changed_points = compare_points(changed, cells, changed_sim, ignore, lambda instance: False)
    log("%d compare points in the released netlist, %d in the changed one, %d random patterns" % (
        len(released_points), len(changed_points), 64 * options.words))

    # Find what changed function or is new
    changed_keys = sorted(key for key in changed_points
                          if key in released_points and signature(changed_points[key]) != signature(released_points[key]))
    new_keys = sorted(key for key in changed_points if key not in released_points)
    gone_keys = sorted(key for key in released_points if key not in changed_points)
    for key in changed_keys:
        log("changed function: %s" % key)
    for key in new_keys:
        log("new: %s" % key)
    if gone_keys:
        for key in gone_keys[:20]:
            log("only in the released netlist: %s" % key)
        fail("%d compare points of the released netlist are gone from the changed one" % len(gone_keys))
    if not changed_keys and not new_keys:
        fail("the two netlists have the same function at every compare point")
    unsupported = [key for key in changed_keys + new_keys if not key.startswith(("reg:", "macro:"))]
    if unsupported:
        fail("only registers and macro inputs can take a patch here, not %s" % ", ".join(unsupported))

    # New registers: a spare flop each, on the clock that the changed netlist gives
    new_registers = {}
    for key in new_keys:
        instance = key[4:]
        master, pins = changed.instances[instance]
        if cells[master].kind != "flop" or set(cells[master].inputs) - {"D", "CLK"}:
            fail("%s is a %s; only plain flops map onto spare flops" % (instance, master))
        source = clock_source(changed, cells, instance)
        if source[0] not in ("gate", "port") or source[2] % 2:
            fail("%s has no clock from a gate or a port (%s)" % (instance, source))
        if source[0] == "gate" and source[1] not in released.instances:
            fail("%s is clocked by %s, which the released netlist lacks" % (instance, source[1]))
        new_registers[instance] = (source, pins["D"], pins["QN"])
        log("new register %s on %s %s" % (instance, source[0], source[1]))
    for key in changed_keys:
        if key.startswith("reg:"):
            instance = key[4:]
            before = clock_source(released, cells, instance)
            after = clock_source(changed, cells, instance)
            if before[:2] != after[:2]:
                fail("%s changes its clock from %s to %s" % (instance, before[:2], after[:2]))
    if len(new_registers) > options.max_flops:
        fail("%d new registers, above the bound of %d" % (len(new_registers), options.max_flops))
    flop_masters = [master for master, _, _ in kinds.get("FLOP", [])]
    if new_registers and not flop_masters:
        fail("new registers but no spare flop")

    # Index the released nets by signature, leaving out spares, ties and clocks
    table = {}
    for net, (instance, pin) in released.driver.items():
        if instance != "port":
            master, _ = released.instances[instance]
            if is_spare(instance) or cells[master].kind in ("tie", "gate"):
                continue
        if net in tie_nets:
            continue
        value = released_sim.value(net)
        table.setdefault(signature(value), net)
    log("%d released nets indexed" % len(table))

    # Cut the changed netlist's cones at nets that the released one has
    targets = []
    for key in changed_keys:
        instance = key[4:] if key.startswith("reg:") else key[6:].split("/")[0]
        pin = "D" if key.startswith("reg:") else key.split("/")[1]
        net = changed.instances[instance][1][pin]
        targets.append((key, net))
    for instance, (source, d_net, qn_net) in sorted(new_registers.items()):
        targets.append(("new:" + instance, d_net))
    patch_cells, cuts = extract_patch(changed, cells, changed_sim, table, [net for _, net in targets],
                                      set(new_registers))
    log("patch cone: %d cells of the changed netlist, %d cut nets" % (len(patch_cells), len(cuts)))
    for net, (kind, what, inverted) in sorted(cuts.items()):
        log("  cut %s: %s %s%s" % (net, kind, what, " inverted" if inverted else ""))

    # Map the cone onto the spare kinds
    inputs, outputs = write_patch_module(os.path.join(options.work, "patch.v"), changed, cells, patch_cells, cuts,
                                         targets)
    mapped = map_patch(options.work, options.yosys, generic_types)
    counts = {}
    for cell in mapped["cells"].values():
        generic = cell["type"].strip("$_")
        if generic not in kinds:
            fail("the mapped patch needs a %s, and no spare is of that kind" % generic)
        counts[generic] = counts.get(generic, 0) + 1
    gate_count = sum(counts.values())
    log("mapped patch: %d gates (%s)" % (gate_count, ", ".join("%s %d" % item for item in sorted(counts.items()))))
    if gate_count > options.max_gates:
        fail("the patch needs %d gates, above the bound of %d" % (gate_count, options.max_gates))
    for generic, count in counts.items():
        available = sum(free.get(master, 0) for master, _, _ in kinds[generic])
        if available < count:
            fail("the patch needs %d %s spares and %d are free" % (count, generic, available))
    if new_registers and sum(free.get(master, 0) for master in flop_masters) < len(new_registers):
        fail("the patch needs %d spare flops and fewer are free" % len(new_registers))

    # Prove the patch before it is written
    equal, report = confirm(options.work, options.abc, released, released_sim, changed, changed_sim, cells,
                            targets, mapped, inputs, outputs)
    if not equal:
        print(report)
        fail("the patched functions differ from the changed netlist, see %s" % os.path.join(options.work, "cec.log"))
    log("proved: each patched function equals the changed netlist's (%s)" % os.path.join(options.work, "cec.log"))

    # Write the patch for the layout
    def reference(bit):
        if isinstance(bit, str):
            fail("a patch output is constant %s" % bit)
        return bit

    net_names = {}
    for name, detail in mapped["netnames"].items():
        for bit in detail["bits"]:
            net_names.setdefault(bit, name)

    def net_ref(bit):
        name = net_names.get(bit)
        if name in inputs:
            kind, what, _ = inputs[name]
            if kind == "old":
                return "{old {%s}}" % " ".join(buffer_peers(released, cells, what))
            return "{flop eco_flop_%d}" % sorted(new_registers).index(what)
        return "{new eco_net_%s}" % bit

    lines = ["# Generated by scripts/eco_patch.py from %s and %s; do not edit" % (options.released, options.changed)]
    lines.append("set eco_gates {}")
    lines.append("set eco_flops {}")
    lines.append("set eco_rewires {}")
    for index, cell in enumerate(sorted(mapped["cells"].values(), key=lambda cell: cell["connections"]["Y"][0])):
        generic = cell["type"].strip("$_")
        choices = []
        for master, pin_map, output in kinds[generic]:
            choices.append("{%s {%s} %s}" % (master, " ".join("%s %s" % item for item in pin_map.items()), output))
        connections = " ".join("%s %s" % (pin, net_ref(bits[0])) for pin, bits in sorted(cell["connections"].items()))
        lines.append("lappend eco_gates {eco_gate_%d %s {%s} {%s}}" % (index, generic, " ".join(choices),
                                                                         connections))
    for index, instance in enumerate(sorted(new_registers)):
        source, _, _ = new_registers[instance]
        port = None
        for port_name, (key, _) in outputs.items():
            if key == "new:" + instance:
                port = port_name
        bit = reference(mapped["netnames"][port]["bits"][0])
        lines.append("lappend eco_flops {eco_flop_%d %s {%s} {%s %s} %s}" % (
            index, instance, " ".join(flop_masters), source[0], source[1], net_ref(bit)))
    for port_name, (key, _) in outputs.items():
        if key.startswith("new:"):
            continue
        bit = reference(mapped["netnames"][port_name]["bits"][0])
        instance = key[4:] if key.startswith("reg:") else key[6:].split("/")[0]
        pin = "D" if key.startswith("reg:") else key.split("/")[1]
        lines.append("lappend eco_rewires {%s %s %s}" % (instance, pin, net_ref(bit)))
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Print the patch
    log("patch written to %s" % options.out)
    for line in lines[4:]:
        log("  " + line)
    log("cells by kind: %s%s" % (", ".join("%s %d" % item for item in sorted(counts.items())),
                                 ", flop %d" % len(new_registers) if new_registers else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
