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
last stitch step wrote into its log (build/txs_sampler/4_cts.log, where
the clock tree stage stitches the chains again by clock leaf), and every
scan flop of the netlist must lie on a chain, but for the spare flops
(--spares, an instance pattern), which must lie on none.

The netlist is build/txs_sampler/6_final.v when it exists; until then one is
written from 5_route.odb into build/own/ with the layout command given in
--layout. It runs in the four-state simulator given in --simulate, with the
kit's cell models from --cell-models and without timing checks. The kit has
models for RVT only, so each LVT and SLVT cell is mapped onto its RVT twin by
a generated wrapper. The clock gate and the SRAM use the bench's own models
in tb/models, and the kit's clock gate model of the same name is left out.
Every register starts unknown, so each scan_out is unknown until the first
known bit has passed through the whole chain. At the traced delay every later
bit must be known and equal to the one shifted in.

Exits 1 on any chain that fails, on a missing input, on a netlist line or
trace line that cannot be read, and when a tool fails or runs past
--timeout. It was seen to fail on a doctored copy of 6_final.v in which the
SI pin of one flop of chain 5 was tied to the scan flop two stages back. The
chain then came out one flop short, 566 against the 567 recorded, in the
trace and the simulation alike, and one scan flop lay on no chain. Given
--spares 'u_tag_check.*' in place of the spares' own pattern, it failed on
the final netlist with spares: the 218 tag flops so named lay on chains, and
only 17,465 of the other 17,532 scan flops did, the 67 spare flops now
counted among them.
"""

import argparse
import fnmatch
import os
import re
import shlex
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


def run(command, log_path, timeout=None):
    text = " ".join(command)
    print("run: " + (text if len(text) < 300 else text[:300] + " ..."), flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            stop("%s did not finish within %d s (log %s)" % (command[0], timeout, log_path))
        except OSError as error:
            stop("%s could not be started: %s" % (command[0], error))
    print("  %.0f s, log %s" % (time.time() - start, log_path), flush=True)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-20:]
        print("\n".join("  | " + line for line in tail))
        stop("%s exited %d" % (command[0], result.returncode))


# Netlist reading

def read_models(path):
    """Return each module's port directions."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    models = {}
    for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.M | re.S):
        ports = {}
        for direction, names in re.findall(r"\b(input|output)\b([^;]*?)(?=\binput\b|\boutput\b|;|\))", body):
            names = re.sub(r"\[[^\]]*\]|\b(?:logic|wire|reg)\b", " ", names)
            for pin in re.findall(r"[A-Za-z_]\w*", names):
                ports[pin] = direction
        models[name] = ports
    return models


def drop_modules(source, names, path):
    """Copy a model file without the named modules."""
    text = open(source).read()
    pattern = r"^[ \t]*module\s+(%s)\b.*?^[ \t]*endmodule[^\n]*\n" % "|".join(map(re.escape, names))
    text, count = re.subn(pattern, "", text, flags=re.M | re.S)
    with open(path, "w") as handle:
        handle.write(text)
    return count


def write_wrappers(cells, models, path):
    """Write LVT and SLVT cells as wrappers of their RVT twins."""
    with open(path, "w") as handle:
        for cell in sorted(cells):
            twin = re.sub(r"_(L|SL)$", "_R", cell)
            if twin not in models:
                stop("no RVT model for %s" % cell)
            pins = list(models[twin].items())
            handle.write("module %s (%s);\n" % (cell, ", ".join(pin for pin, _ in pins)))
            for pin, direction in pins:
                handle.write("  %s %s;\n" % (direction, pin))
            handle.write("  %s u_twin (%s);\nendmodule\n" % (twin, ", ".join(".%s(%s)" % (p, p) for p, _ in pins)))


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
    """Return scan_in as words and scan_out as bit strings, bit 0 last."""
    inputs, outputs = [], []
    for number, line in enumerate(open(path), 1):
        found = re.match(r"([0-9a-fA-F]{8}) ([01xXzZ]{32})$", line.strip())
        if not found:
            stop("unreadable trace line %d: %r" % (number, line[:60]))
        inputs.append(int(found.group(1), 16))
        outputs.append(found.group(2).lower())
    if len(inputs) != cycles:
        stop("the trace has %d cycles, %d expected" % (len(inputs), cycles))
    return inputs, outputs


def measure(inputs, outputs, chain, longest, window):
    """Find the delay and inversion under which scan_out repeats scan_in."""
    stream_in = "".join(str((word >> chain) & 1) for word in inputs)
    stream_out = "".join(bits[31 - chain] for bits in outputs)
    inverted_in = stream_in.translate(str.maketrans("01", "10"))
    found = []

    # An unknown bit matches neither value, so a delay shorter than the chain,
    # whose window still holds unknown bits, cannot match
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
    parser.add_argument("--simulate", required=True, help="four-state simulation command")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--netlist-options", default="", help="simulator options for the netlist run")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--chain-limit", type=int, default=600)
    parser.add_argument("--top", default="txs_sampler")
    parser.add_argument("--spares", help="instance pattern of the spare cells, whose flops stay off the chains")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Find or write the netlist
    netlist = args.netlist or find_netlist(args.build, args.out, args.layout, stop)
    if not os.path.exists(netlist):
        stop("no netlist at %s" % netlist)
    print("netlist: %s" % netlist, flush=True)

    # Gather the kit's RVT models and the bench's own
    kit = sorted(os.path.join(args.cell_models, name) for name in os.listdir(args.cell_models)
                 if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name))
    empty = os.path.join(args.cell_models, "empty.v")
    if len(kit) != 5 or not os.path.exists(empty):
        stop("expected five RVT model files and empty.v in %s" % args.cell_models)
    bench_files = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x64.sv"]
    bench = {}
    for path in bench_files:
        if not os.path.exists(path):
            stop("no model %s" % path)
        bench.update(read_models(path))
    models = {}
    model_files = []
    for path in kit + [empty]:
        found = read_models(path)
        if not found:
            stop("no modules in %s" % path)

        # Leave out the kit's own model of a cell that tb/models defines
        clash = sorted(set(found) & set(bench))
        if clash:
            copy = os.path.join(args.out, "scan_" + os.path.basename(path))
            if drop_modules(path, clash, copy) != len(clash):
                stop("could not take %s out of %s" % (", ".join(clash), path))
            print("models: %s from tb/models in place of the kit's (%s)" % (", ".join(clash), copy), flush=True)
            for name in clash:
                del found[name]
            path = copy
        models.update(found)
        model_files.append(path)
    models.update(bench)
    print("models: %d kit cells in %d files, %d from tb/models" % (len(models) - len(bench), len(model_files),
                                                                  len(bench)), flush=True)

    # Read the netlist, map LVT and SLVT cells onto RVT, stub physical-only cells
    instances, assigns, ports = read_netlist(netlist, args.top)
    print("netlist: %d instances, %d assigns" % (len(instances), len(assigns)), flush=True)
    used = {}
    for name, cell, pins in instances:
        used.setdefault(cell, []).append(pins)
    flavoured = [cell for cell in used if cell not in models and re.search(r"_(L|SL)$", cell)]
    wrapper_path = os.path.join(args.out, "scan_flavours.v")
    write_wrappers(flavoured, models, wrapper_path)
    for cell in flavoured:
        models[cell] = models[re.sub(r"_(L|SL)$", "_R", cell)]
    print("models: %d LVT and SLVT cells mapped onto RVT models" % len(flavoured), flush=True)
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
    spare_flops = {name for name in scan_flops if args.spares and fnmatch.fnmatchcase(name, args.spares)}
    scan_flops -= spare_flops
    plain_flops = [name for name, cell, _ in instances if re.match(r"DFF", cell)]
    on_chains = set()
    for chain in chains:
        on_chains.update(chain["flops"])
    print("trace: %d scan flops, %d on chains, %d plain flops (synchronizers), %d spare flops" % (
        len(scan_flops), len(on_chains), len(plain_flops), len(spare_flops)), flush=True)
    longest = max(len(chain["flops"]) for chain in chains)

    # Read the chain lengths that the last stitch step recorded in its log
    stitch_log = os.path.join(args.build, "4_cts.log")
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

    # Run the simulation from an unknown state
    cycles = 2 * max(longest, args.chain_limit) + 200
    trace_path = os.path.join(args.out, "scan_trace.txt")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    sources = [netlist, wrapper_path, stub_path] + model_files + bench_files + ["scripts/scan_shift_sim.sv"]
    run(shlex.split(args.simulate) + shlex.split(args.netlist_options) + sources +
        ["--top", "scan_shift_tb", "+cycles=%d" % cycles, "+trace=%s" % trace_path],
        os.path.join(args.out, "scan_run.log"), args.timeout)
    if not os.path.exists(trace_path):
        stop("the simulation wrote no trace %s" % trace_path)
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
    if spare_flops:
        report(not on_chains & spare_flops, "no spare flop is on a chain (%d of %d)" % (
            len(on_chains & spare_flops), len(spare_flops)))

    print("scan shift simulation: %s (%d chains, %d failures)" % (
        "PASS" if not failures else "FAIL", len(chains), len(failures)), flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
