#!/usr/bin/env python3
"""Scan shift simulation

Flushes a pattern through all 32 scan chains of the final netlist in shift
mode (scan_en and test_mode at 1, both resets released, both clock ports on
the scan clock) and checks what comes out of each scan_out.

The chains are first traced in the netlist, from each scan_out back through
buffers, inverters and scan flops to its scan_in. That gives each chain's
length and its inversion, since an ASAP7 scan flop has only QN and so inverts
at every stage. The simulation then shifts a 12-bit LFSR stream into every
chain, and the stream at each scan_out must equal the stream at its scan_in,
delayed by exactly the traced length and inverted by the traced parity. The
length and parity are also measured from the streams alone, and both must
agree with the trace. Each traced length must also equal the one that the
stitch step wrote into build/txs_sampler/3_place.log, and every scan flop of
the netlist must lie on a chain.

The netlist is build/txs_sampler/6_final.v when it exists; until then one is
written from 5_route.odb into build/own/ with the layout command given in
--layout. The cell models are made from the slow-corner Liberty files by
Yosys, with the bench's own models of the clock gate and the SRAM, and the
netlist runs in Verilator.

Exits 1 on any chain that fails, on a missing input, on a netlist line or
trace line that cannot be read, and when a tool fails. It was seen to fail on
a doctored netlist (build/own/bad_scan.v) in which the SI pin of one flop of
chain 5 was tied to the scan flop two stages back. The chain then came out
one flop short, 566 against the 567 recorded, in the trace and the simulation
alike, and one scan flop lay on no chain.
"""

import argparse
import os
import re
import subprocess
import sys
import time

failures = []


def report(ok, text):
    print(("PASS " if ok else "FAIL ") + text, flush=True)
    if not ok:
        failures.append(text)


def stop(text):
    print("FAIL " + text, flush=True)
    print("scan shift simulation: FAIL (could not run)", flush=True)
    sys.exit(1)


def run(command, log_path, **options):
    text = command if isinstance(command, str) else " ".join(command)
    print("run: " + (text if len(text) < 300 else text[:300] + " ..."), flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, **options)
    print("  %.0f s, log %s" % (time.time() - start, log_path), flush=True)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-20:]
        print("\n".join("  | " + line for line in tail))
        stop("%s exited %d" % (command if isinstance(command, str) else command[0], result.returncode))


# Netlist reading

def read_models(path):
    """Return each cell model's port directions."""
    models = {}
    name = None
    for line in open(path):
        found = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if found:
            name = found.group(1)
            models[name] = {}
            continue
        found = re.match(r"\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)\s*;", line)
        if found and name:
            models[name][found.group(2)] = found.group(1)
    return models


def split_statements(text):
    """Split a flat netlist into statements, with comments taken out."""
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    for token in re.findall(r"\\\S+\s|[^\s;]+|;", text):
        if token == ";":
            yield " ".join(statement)
            statement = []
        elif token == "endmodule" and not statement:
            yield "endmodule"
        else:
            statement.append(token.strip())
    if statement:
        yield " ".join(statement)


def normal(name):
    """Name a net without Verilog escapes."""
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    """Return the top's instances (name, cell, pin to net), its assigns and ports."""
    instances = []
    assigns = {}
    ports = {}
    in_top = False
    for statement in split_statements(open(path).read()):
        if statement == "endmodule":
            in_top = False
            continue
        words = statement.split(" ", 1)
        if words[0] == "module":
            in_top = re.match(r"module\s+(\S+)", statement).group(1) == top
            continue
        if not in_top:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            found = re.match(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement)
            if not found:
                stop("unreadable declaration: " + statement[:120])
            if words[0] != "wire":
                for name in found.group(4).split(","):
                    ports[normal(name.strip())] = words[0]
            continue
        if words[0] == "assign":
            found = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not found:
                stop("unreadable assign: " + statement[:120])
            assigns[normal(found.group(1))] = normal(found.group(2))
            continue
        found = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not found:
            stop("unreadable netlist statement: " + statement[:120])
        cell, name, body = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", body):
            pins[pin] = normal(net.strip())
        if body.strip() and not pins:
            stop("unreadable instance: " + statement[:120])
        instances.append((normal(name), cell, pins))
    if not instances:
        stop("no instances of %s in %s" % (top, path))
    return instances, assigns, ports


def trace_chains(instances, assigns, models, count):
    """Trace each chain from scan_out back to scan_in."""
    drivers = {}
    for name, cell, pins in instances:
        directions = models.get(cell)
        if directions is None:
            continue
        for pin, net in pins.items():
            if directions.get(pin) == "output" and net:
                drivers[net] = (name, cell, pins)

    chains = []
    for index in range(count):
        net = "scan_out[%d]" % index
        flops, parity, problem, start = [], 0, None, None
        for _ in range(100000):
            if net in assigns:
                net = assigns[net]
                continue
            found = re.match(r"scan_in\[(\d+)\]$", net)
            if found:
                start = int(found.group(1))
                break
            if net not in drivers:
                problem = "net %s has no driver" % net
                break
            name, cell, pins = drivers[net]
            if re.match(r"(BUF|HB)", cell):
                net = pins["A"]
            elif re.match(r"(INV|CKINV)", cell):
                parity ^= 1
                net = pins["A"]
            elif cell.startswith("SDFH"):
                if name in flops:
                    problem = "a loop through %s" % name
                    break
                flops.append(name)
                parity ^= 1
                net = pins["SI"]
            else:
                problem = "%s (%s) drives the chain" % (name, cell)
                break
        else:
            problem = "no scan_in reached"
        flops.reverse()
        chains.append({"start": start, "flops": flops, "parity": parity, "problem": problem})
    return chains


def find_netlist(build, out, layout, stop):
    """Return the final netlist, or write one from the routed database."""
    final = os.path.join(build, "6_final.v")
    routed = os.path.join(build, "5_route.odb")
    if os.path.exists(final):
        return final
    if not os.path.exists(routed):
        stop("neither %s nor %s exists" % (final, routed))
    if not layout:
        stop("no 6_final.v, and no --layout command to write a netlist from %s" % routed)
    netlist = os.path.join(out, "5_route.v")
    if os.path.exists(netlist) and os.path.getmtime(netlist) > os.path.getmtime(routed):
        return netlist
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write("source flow/config.tcl\nsource flow/common.tcl\nread_libraries\n")
        handle.write("read_db %s\nwrite_verilog %s\n" % (routed, netlist))
    print("netlist: writing %s from %s" % (netlist, routed), flush=True)
    result = subprocess.run(layout.split() + [script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(out, "write_netlist.log"), "w") as log:
        log.write(result.stdout)
    if result.returncode != 0 or not os.path.exists(netlist):
        stop("the layout tool did not write %s (exit %d)" % (netlist, result.returncode))
    return netlist


# Stream checks

def read_trace(path, cycles):
    inputs, outputs = [], []
    for number, line in enumerate(open(path), 1):
        found = re.match(r"([0-9a-fA-F]{8}) ([0-9a-fA-FxXzZ]{8})$", line.strip())
        if not found:
            stop("unreadable trace line %d: %r" % (number, line[:60]))
        inputs.append(int(found.group(1), 16))
        text = found.group(2)
        outputs.append(None if re.search(r"[xXzZ]", text) else int(text, 16))
    if len(inputs) != cycles:
        stop("the trace has %d cycles, %d expected" % (len(inputs), cycles))
    return inputs, outputs


def measure(inputs, outputs, chain, longest, window):
    """Find the delay and inversion under which scan_out repeats scan_in."""
    if any(word is None for word in outputs):
        return []
    stream_in = "".join(str((word >> chain) & 1) for word in inputs)
    stream_out = "".join(str((word >> chain) & 1) for word in outputs)
    inverted_in = stream_in.translate(str.maketrans("01", "10"))
    found = []
    for lag in range(1, longest + 1):
        if len(stream_in) - lag < window:
            break
        if stream_out[lag:] == stream_in[:-lag]:
            found.append((lag, 0))
        if stream_out[lag:] == inverted_in[:-lag]:
            found.append((lag, 1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--build", default="build/txs_sampler")
    parser.add_argument("--out", default="build/own")
    parser.add_argument("--netlist", help="netlist to simulate in place of the final one")
    parser.add_argument("--layout", help="layout command that runs a Tcl script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--chain-limit", type=int, default=600)
    parser.add_argument("--top", default="txs_sampler")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Find or write the netlist
    netlist = args.netlist or find_netlist(args.build, args.out, args.layout, stop)
    if not os.path.exists(netlist):
        stop("no netlist at %s" % netlist)
    print("netlist: %s" % netlist, flush=True)

    # Make the cell models from Liberty
    models_path = os.path.join(args.out, "scan_cells.v")
    library = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    libraries = []
    for flavour in ("LVT", "SLVT", "RVT"):
        for group in ("INVBUF_%s_SS_nldm_220122.lib.gz", "AO_%s_SS_nldm_211120.lib.gz", "OA_%s_SS_nldm_211120.lib.gz",
                      "SIMPLE_%s_SS_nldm_211120.lib.gz", "SEQ_%s_SS_nldm_220123.lib"):
            path = os.path.join(library, "asap7sc7p5t_" + group % flavour)
            if not os.path.exists(path):
                stop("no Liberty file %s" % path)
            libraries.append(path)
    commands = "".join("read_liberty -ignore_miss_func %s; " % path for path in libraries)
    run(["yosys", "-q", "-p", commands + "write_verilog -noattr " + models_path],
        os.path.join(args.out, "scan_cells.log"))
    models = read_models(models_path)
    for extra in ("tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x64.sv"):
        if not os.path.exists(extra):
            stop("no model %s" % extra)
        for name, ports in read_models(extra).items():
            models[name] = ports
    print("models: %d cells from Liberty, clock gate and SRAM from tb/models" % (len(models) - 2), flush=True)

    # Read the netlist and give physical-only cells an empty model
    instances, assigns, ports = read_netlist(netlist, args.top)
    print("netlist: %d instances, %d assigns" % (len(instances), len(assigns)), flush=True)
    used = {}
    for name, cell, pins in instances:
        used.setdefault(cell, []).append(pins)
    stubs = []
    for cell, connections in sorted(used.items()):
        if cell in models:
            continue
        if any(connections):
            stop("no model for %s, which has connected pins" % cell)
        stubs.append(cell)
    stub_path = os.path.join(args.out, "scan_stubs.v")
    with open(stub_path, "w") as handle:
        for cell in stubs:
            handle.write("module %s;\nendmodule\n" % cell)
    print("models: empty modules for %s" % (", ".join(stubs) or "none"), flush=True)

    # Trace the chains
    chains = trace_chains(instances, assigns, models, args.chains)
    scan_flops = {name for name, cell, _ in instances if cell.startswith("SDFH")}
    plain_flops = [name for name, cell, _ in instances if re.match(r"DFF", cell)]
    on_chains = set()
    for chain in chains:
        on_chains.update(chain["flops"])
    print("trace: %d scan flops, %d on chains, %d plain flops (synchronizers)" % (
        len(scan_flops), len(on_chains), len(plain_flops)), flush=True)
    longest = max(len(chain["flops"]) for chain in chains)

    # Read the chain lengths that the stitch step recorded in its log
    stitch_log = os.path.join(args.build, "3_place.log")
    if not os.path.exists(stitch_log):
        stop("no stitch log %s" % stitch_log)
    recorded = {}
    for line in open(stitch_log):
        found = re.match(r"scan: chain (\d+) of (\d+) flops", line)
        if found:
            recorded[int(found.group(1))] = int(found.group(2))
    if sorted(recorded) != list(range(args.chains)):
        stop("%s records %d chains, %d expected" % (stitch_log, len(recorded), args.chains))
    print("stitch: %d chain lengths read from %s" % (len(recorded), stitch_log), flush=True)

    # Build and run the simulation
    cycles = 2 * max(longest, args.chain_limit) + 200
    build = os.path.join(args.out, "scan_obj")
    sources = ["scripts/scan_shift_sim.sv", netlist, models_path, stub_path,
               "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x64.sv"]
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
         "--x-assign", "unique", "--x-initial", "unique", "-j", str(args.threads), "--build-jobs", str(args.threads),
         "-Mdir", build, "-o", "scan_shift_tb"] + sources,
        os.path.join(args.out, "scan_build.log"))
    trace_path = os.path.join(args.out, "scan_trace.txt")
    run([os.path.join(build, "scan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7",
         "+cycles=%d" % cycles, "+trace=%s" % trace_path], os.path.join(args.out, "scan_run.log"))
    inputs, outputs = read_trace(trace_path, cycles)

    # Judge each chain by its trace and its streams
    print("%5s %8s %7s %7s %8s %9s  %s" % ("chain", "recorded", "traced", "parity", "measured", "m.parity", "result"))
    for index, chain in enumerate(chains):
        length, parity = len(chain["flops"]), chain["parity"]
        found = measure(inputs, outputs, index, cycles - 64, 64)
        problems = []
        if chain["problem"]:
            problems.append(chain["problem"])
        elif chain["start"] != index:
            problems.append("starts at scan_in[%s]" % chain["start"])
        if length != recorded[index]:
            problems.append("the stitch step recorded %d flops" % recorded[index])
        if not 0 < length <= args.chain_limit:
            problems.append("length outside 1 to %d" % args.chain_limit)
        if len(found) != 1:
            problems.append("%d delays match the streams" % len(found))
        elif found[0] != (length, parity):
            problems.append("streams give %d flops, parity %d" % found[0])
        measured = "%d" % found[0][0] if len(found) == 1 else "-"
        measured_parity = "%d" % found[0][1] if len(found) == 1 else "-"
        print("%5d %8d %7d %7d %8s %9s  %s" % (index, recorded[index], length, parity, measured, measured_parity,
                                           "pass" if not problems else "FAIL " + "; ".join(problems)), flush=True)
        if problems:
            failures.append("chain %d: %s" % (index, "; ".join(problems)))
    report(on_chains == scan_flops, "every scan flop is on a chain (%d of %d)" % (
        len(on_chains & scan_flops), len(scan_flops)))

    print("scan shift simulation: %s (%d chains, %d failures)" % (
        "PASS" if not failures else "FAIL", len(chains), len(failures)), flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
