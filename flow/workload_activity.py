#!/usr/bin/env python3
# Perdita-TXS workload activity of the final netlist

import argparse
import os
import re
import shlex
import subprocess
import sys
import time


def stop(text):
    print("activity: FAIL " + text, flush=True)
    sys.exit(1)


def module_ports(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.M | re.S):
        ports = []
        for direction, names in re.findall(r"\b(input|output)\b([^;]*?)(?=\binput\b|\boutput\b|;|\))", body):
            names = re.sub(r"\[[^\]]*\]|\b(?:logic|wire|reg)\b", " ", names)
            ports += [(pin, direction) for pin in re.findall(r"[A-Za-z_]\w*", names)]
        modules[name] = ports
    return modules


def main():
    parser = argparse.ArgumentParser(description="Simulate the workload on the final netlist and write its activity")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulate", required=True, help="four-state simulation command")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--netlist-options", default="")
    parser.add_argument("--test", default="workload", help="the testbench's +test run")
    parser.add_argument("--period-ps", type=float, required=True, help="core_clk period of the run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="SAIF file to write")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    if not os.path.exists(args.netlist):
        stop("no netlist at %s" % args.netlist)

    # Take the testbench without the RTL, which the netlist replaces
    bench_files = []
    for line in open("tb/files.f"):
        words = line.split()
        if words and words[0] != "-f":
            bench_files.append(words[0])
    bench_models = {}
    for path in bench_files:
        if path.startswith("tb/models/"):
            bench_models.update(module_ports(path))
    print("activity: %d testbench files, models of %s" % (len(bench_files), ", ".join(sorted(bench_models))),
          flush=True)

    # Gather the kit's RVT models, less the cells that the testbench models
    kit = sorted(os.path.join(args.cell_models, name) for name in os.listdir(args.cell_models)
                 if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name))
    if len(kit) != 5:
        stop("expected five RVT model files in %s, found %d" % (args.cell_models, len(kit)))
    models = dict(bench_models)
    model_files = []
    for path in kit:
        found = module_ports(path)
        if not found:
            stop("no modules in %s" % path)
        clash = sorted(set(found) & set(bench_models))
        if clash:
            text = open(path).read()
            pattern = r"^[ \t]*module\s+(%s)\b.*?^[ \t]*endmodule[^\n]*\n" % "|".join(clash)
            text, count = re.subn(pattern, "", text, flags=re.M | re.S)
            if count != len(clash):
                stop("could not take %s out of %s" % (", ".join(clash), path))
            path = os.path.join(args.work, os.path.basename(path))
            with open(path, "w") as handle:
                handle.write(text)
            for name in clash:
                del found[name]
        models.update(found)
        model_files.append(path)

    # Map each LVT and SLVT cell of the netlist onto its RVT model
    used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open(args.netlist).read(), flags=re.M)) - {"module"}
    missing = sorted(cell for cell in used if cell not in models and not re.search(r"_(L|SL)$", cell))
    if missing:
        stop("no model for %s" % ", ".join(missing))
    wrappers = os.path.join(args.work, "flavours.v")
    count = 0
    with open(wrappers, "w") as handle:
        for cell in sorted(used):
            if cell in models:
                continue
            twin = re.sub(r"_(L|SL)$", "_R", cell)
            if twin not in models:
                stop("no RVT model for %s" % cell)
            pins = models[twin]
            handle.write("module %s (%s);\n" % (cell, ", ".join(pin for pin, _ in pins)))
            for pin, direction in pins:
                handle.write("  %s %s;\n" % (direction, pin))
            handle.write("  %s u_twin (%s);\nendmodule\n" % (twin, ", ".join(".%s(%s)" % (p, p) for p, _ in pins)))
            count += 1
    print("activity: %d cells in the netlist, %d mapped onto RVT models" % (len(used), count), flush=True)

    # Run the workload and write the activity of the block's nets
    raw = os.path.join(args.work, "nets.saif")
    if os.path.exists(raw):
        os.remove(raw)
    log_path = os.path.join(args.work, "run.log")
    command = (shlex.split(args.simulate) + shlex.split(args.netlist_options) +
               [args.netlist, wrappers] + model_files + bench_files +
               ["--top", "txs_sampler_tb", "--seed", str(args.seed), "+test=" + args.test,
                "+period_ns=%g" % (args.period_ps / 1000),
                "--activity", raw, "--activity-scope", "txs_sampler_tb.dut"])
    print("activity: run %s ... (log %s)" % (" ".join(command[:4]), log_path), flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            stop("the simulation ran past %d s" % args.timeout)
    lines = open(log_path).read().splitlines()
    print("activity: %.0f s, exit %d" % (time.time() - start, result.returncode), flush=True)
    if result.returncode != 0 or not lines or lines[-1].strip() != "BENCH PASS":
        print("\n".join("  | " + line for line in lines[-15:]))
        stop("the %s run did not end in BENCH PASS" % args.test)
    if not os.path.exists(raw):
        stop("the simulation wrote no %s" % raw)

    # Read the records of the block's own nets
    text = open(raw).read()
    timescale = re.search(r"\(TIMESCALE\s+([^)]*)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    scope = re.search(r"\(INSTANCE txs_sampler_tb\s*\n\(INSTANCE dut\s*\n\(NET\s*\n(.*?)\n\)", text, flags=re.S)
    if not text.startswith("(SAIFILE") or not timescale or not duration or int(duration.group(1)) == 0 or not scope:
        stop("%s is no SAIF file with a duration and the block's nets" % raw)
    records = {}
    for line in scope.group(1).splitlines():
        found = re.match(r"\((\S+) (\(T0 .*\))\)$", line)
        if not found:
            stop("unreadable record in %s: %s" % (raw, line[:120]))
        records[found.group(1)] = found.group(2)
    print("activity: %d nets over %s x %s" % (len(records), duration.group(1), timescale.group(1)), flush=True)

    # Give every connected pin of each cell the record of its net, since the
    # simulator writes the nets of the block and the pins of only some cells
    netlist = re.sub(r"//[^\n]*", "", open(args.netlist).read())
    body = re.search(r"^module\s+txs_sampler\b.*?;(.*?)^endmodule", netlist, flags=re.M | re.S)
    if not body:
        stop("no module txs_sampler in %s" % args.netlist)
    ports = re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body.group(1), flags=re.M)
    top_names = []
    for high, low, name in ports:
        if high:
            step = 1 if int(low) <= int(high) else -1
            top_names += ["%s[%d]" % (name, bit) for bit in range(int(low), int(high) + step, step)]
        else:
            top_names.append(name)
    instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)")
    instances = 0
    pins = 0
    with open(args.out + ".part", "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN txs_sampler)\n')
        out.write("(DIVIDER / )\n(TIMESCALE %s)\n(DURATION %s)\n" % (timescale.group(1), duration.group(1)))
        out.write("(INSTANCE txs_sampler\n(NET\n")
        for name in top_names:
            key = escape(name)
            if key not in records:
                stop("no record of port %s" % name)
            out.write("(%s %s)\n" % (key, records[key]))
        out.write(")\n")
        for cell, instance, connections in instance_pattern.findall(body.group(1)):
            if cell in ("input", "output", "wire", "assign"):
                continue
            found = pin_pattern.findall(connections)
            if len(found) != len(re.findall(r"(?:^|[(,])\s*\.\w+\s*\(", connections)):
                stop("unreadable connections of %s" % instance)
            entries = []
            for pin, net in found:
                # A bus pin takes a concatenation, its highest bit first
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    pairs = [("%s[%d]" % (pin, len(bits) - 1 - index), bit) for index, bit in enumerate(bits)]
                else:
                    pairs = [(pin, net)]
                for pin_name, net_name in pairs:
                    if not net_name or re.match(r"\d+'[bh]", net_name):
                        continue
                    key = escape(net_name[1:] if net_name.startswith("\\") else net_name)
                    if key not in records:
                        stop("no record of net %s at %s/%s" % (net_name, instance, pin_name))
                    entries.append("(%s %s)" % (escape(pin_name), records[key]))
            if entries:
                name = instance[1:] if instance.startswith("\\") else instance
                out.write("(INSTANCE %s\n(NET\n%s\n)\n)\n" % (escape(name), "\n".join(entries)))
                instances += 1
                pins += len(entries)
        out.write(")\n)\n")
    os.replace(args.out + ".part", args.out)
    print("activity: %s, %d ports and %d pins of %d cells" % (args.out, len(top_names), pins, instances), flush=True)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


if __name__ == "__main__":
    main()
