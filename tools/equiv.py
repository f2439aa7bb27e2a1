#!/usr/bin/env python3
# Equivalence of the flow's last netlist to the RTL

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

TOOLS = os.path.dirname(os.path.abspath(__file__))
VT_FLAVOURS = ["LVT", "SLVT", "RVT"]
CELL_GROUPS = ["INVBUF_{}_SS_nldm_220122.lib.gz", "AO_{}_SS_nldm_211120.lib.gz", "OA_{}_SS_nldm_211120.lib.gz",
               "SIMPLE_{}_SS_nldm_211120.lib.gz", "SEQ_{}_SS_nldm_220123.lib"]
SRAM_LIBERTY = "fakeram_256x64.lib"
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
SCAN_OUTPUT = "scan_out"
NAME_FINDINGS = {"wire", "memory", "module", "file", "box"}
UNDEFINED_FINDINGS = {"x", "z", "undriven", "full_case", "parallel_case"}


def fail(message):
    print(f"equiv: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"equiv: {message}", flush=True)


def run(command, log):
    say("running " + " ".join(command))
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            fail(f"{command[0]} could not be started: {error}")
        for line in process.stdout:
            handle.write(line)
            sys.stdout.write(line)
            sys.stdout.flush()
        return process.wait()


def liberty_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = [os.path.join(lib_dir, "asap7sc7p5t_" + group.format(vt)) for vt in VT_FLAVOURS for group in CELL_GROUPS]
    files.append(os.path.join(lib_dir, SRAM_LIBERTY))
    for path in files:
        if not os.path.isfile(path):
            fail(f"library {path} not found")
    return files


def read_file_list(file_list):
    sources = []
    list_dir = os.path.dirname(file_list)
    with open(file_list) as handle:
        for line in handle:
            line = re.sub(r"//.*$|#.*$", "", line).strip()
            if not line:
                continue
            for path in (line, os.path.join(list_dir, line)):
                if os.path.isfile(path):
                    sources.append(path)
                    break
            else:
                fail(f"{line} from {file_list} not found")
    return sources


# Pick the 6_final netlist if the flow wrote one, else write the routed one
def last_netlist(build, work):
    final = os.path.join(build, "6_final.v")
    routed = os.path.join(build, "5_route.odb")
    if os.path.isfile(final):
        for earlier in (routed, os.path.join(build, "7_eco.odb"), os.path.join(build, "7_1_recover.odb")):
            if os.path.isfile(earlier) and os.path.getmtime(final) < os.path.getmtime(earlier):
                fail(f"{final} is older than {earlier}; rebuild the final stage")
        return final
    if not os.path.isfile(routed):
        fail(f"neither {final} nor {routed} exists")
    netlist = os.path.join(work, "5_route.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(routed)}\nwrite_verilog {os.path.abspath(netlist)}\n")
    if run(["laypnr", "-exit", script], os.path.join(work, "write_netlist.log")) != 0 or not os.path.isfile(netlist):
        fail(f"no netlist written from {routed}")
    return netlist


# Copy the netlist without its physical-only cells and with the scan outputs
# turned into plain wires
def prepare_netlist(source, target, top):
    with open(source) as handle:
        text = handle.read()

    dropped = {}

    def drop(match):
        master = match.group(1)
        if not PHYSICAL_CELLS.match(master):
            return match.group(0)
        dropped[master] = dropped.get(master, 0) + 1
        return ""

    text = re.sub(r"^[ \t]*(\w+)[ \t]+\S+[ \t]*\([ \t]*\);[ \t]*\n", drop, text, flags=re.M)
    for master, count in sorted(dropped.items()):
        say(f"netlist: {count} unconnected {master} left out")

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(([^;]*)\)\s*;", text)
    if not header:
        fail(f"module {top} not found in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUTPUT not in ports:
        fail(f"{source} has no port {SCAN_OUTPUT}")
    ports.remove(SCAN_OUTPUT)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^([ \t]*)output(\s+\[\d+:\d+\])?\s+" + SCAN_OUTPUT + r"\s*;",
                          lambda match: f"{match.group(1)}wire{match.group(2) or ''} {SCAN_OUTPUT};", text,
                          count=1, flags=re.M)
    if count != 1:
        fail(f"no output declaration of {SCAN_OUTPUT} in {source}")
    say(f"netlist: output {SCAN_OUTPUT} turned into a wire")

    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lanes", required=True)
    parser.add_argument("--file-list", required=True)
    parser.add_argument("--build", required=True, help="the flow's build folder")
    parser.add_argument("--work", required=True, help="a folder of this check's own")
    parser.add_argument("--netlist", help="a netlist to check in place of the flow's last one")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="wall-clock seconds for the proof")
    args = parser.parse_args()

    # Start from an empty work folder, with the inputs one folder below and
    # every path resolved, since the checker refuses symbolic links
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    started = time.time()

    stages = os.path.join(args.build, "stages")
    if not os.path.isfile(os.path.join(stages, "hints.lec")):
        fail(f"{stages} holds no hints.lec; run synthesis first")
    shutil.copytree(stages, os.path.join(inputs, "stages"))

    # Write the reference from the RTL without the scan outputs
    libraries = liberty_files()
    command = ["gatesyn", "ref", "--top", args.top, "-G", f"LANES={args.lanes}"]
    for path in libraries:
        command += ["--lib", path]
    command += ["--remove-port", SCAN_OUTPUT, "--threads", str(args.threads),
                "-o", os.path.join(inputs, "reference.v"), "--findings", os.path.join(inputs, "reference.found")]
    command += read_file_list(args.file_list)
    if run(command, os.path.join(work, "reference.log")) != 0:
        fail("the reference was not written")

    # List what the reference leaves open, beside the names that it uses. The
    # job compares x strictly, so an x, an undriven net or a read past an
    # array end in the RTL stops the check here.
    open_findings = []
    with open(os.path.join(inputs, "reference.found")) as handle:
        for line in handle:
            words = line.split(maxsplit=1)
            if words and words[0] not in NAME_FINDINGS:
                say(f"reference: {line.strip()}")
                if words[0] in UNDEFINED_FINDINGS or (words[0] == "warning" and "can pass the end" in line):
                    open_findings.append(line.strip())
    if open_findings:
        fail(f"the RTL leaves {len(open_findings)} values undefined: {'; '.join(open_findings)}")

    # Copy the netlist
    netlist = args.netlist or last_netlist(args.build, work)
    say(f"netlist: {netlist}")
    prepare_netlist(netlist, os.path.join(inputs, "netlist.v"), args.top)

    # Fill in the job
    with open(os.path.join(TOOLS, "eqcheck.yaml.in")) as handle:
        job = handle.read()
    fields = {
        "REFERENCE": "in/reference.v",
        "NETLIST": "in/netlist.v",
        "TOP": args.top,
        "LIBERTY": ", ".join(f"'{path}'" for path in libraries),
        "STAGES": "in/stages",
        "THREADS": str(args.threads),
        "BUDGET": str(args.budget),
        "REPORT": "report.json",
    }
    for name, value in fields.items():
        job = job.replace(f"@{name}@", value)
    left = re.findall(r"@\w+@", job)
    if left:
        fail(f"fields left in the job: {' '.join(sorted(set(left)))}")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)

    # Prove, in the work folder itself
    os.chdir(work)
    status = run(["eqcheck", "--config", "job.yaml"], "eqcheck.log")
    elapsed = time.time() - started

    try:
        with open("report.json") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"no report from the checker ({error}), exit {status}")
    comparison = report.get("comparison", {})
    say(f"verdict {report.get('verdict')}, exit {status}, "
        f"{comparison.get('compare_points_compared')} of {comparison.get('compare_points_comparable')} "
        f"compare points, {report.get('resources', {}).get('wall_s', 0):.0f} s in the checker, {elapsed:.0f} s in all")
    if status != 0 or report.get("verdict") != "EQUIVALENT" or not comparison.get("compare_points_compared"):
        fail(f"not proved: {report.get('why') or report.get('verdict')} (report in {work}/report.json)")
    say(f"PASS: {netlist} equals the RTL")


if __name__ == "__main__":
    main()
