#!/usr/bin/env python3
"""Reset X check

Runs scripts/reset_xcheck.sv in four states, first on the RTL and then on the
final netlist: every register starts unknown, both resets are held for the
specification's minimum of 16 ns with both clocks running, then released,
and the block runs idle for 200 core cycles. The control outputs req_ready,
fill_ready, out_valid, ring_out_shift and ring_out_commit are sampled before
every rising edge of either clock. They must be 0 throughout the reset and 0
or 1 (never X or Z) in every sample after it. scan_out is not checked.

The netlist is build/txs_sampler/6_final.v when it exists, else the one that
scripts/scan_shift_sim.py writes from 5_route.odb (build/own/5_route.v), which
this script also writes when it is missing. It runs with the kit's cell
models, which exist for RVT only, so each LVT and SLVT cell is mapped onto
its RVT twin by a generated wrapper. The SRAM uses tb/models.

Exits 1 when either run reports an unknown or nonzero output, when a run
fails or does not print its verdict, and on a missing input. It was seen to
fail on RTL in which the result buffer's holding register had lost its reset
(build/own/bad_reset): out_valid was unknown in the first sample after the
release, and req_ready, through the credits, in every later one (233 of 1305
checks).
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from scan_shift_sim import find_netlist

failures = []


def stop(text):
    print("FAIL " + text, flush=True)
    print("reset X check: FAIL (could not run)", flush=True)
    sys.exit(1)


def simulate(label, command, log_path, timeout):
    """Run one simulation, echo its reset lines and judge it."""
    print("run %s: %s" % (label, " ".join(command) if len(command) < 12 else " ".join(command[:12]) + " ..."),
          flush=True)
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        print("FAIL %s: no verdict within %d s" % (label, timeout), flush=True)
        failures.append(label + ": time-out")
        return
    with open(log_path, "w") as log:
        log.write(result.stdout)
    lines = result.stdout.splitlines()
    errors = [line for line in lines if re.search(r"\berror\b", line, re.I)]
    for line in lines:
        if line.startswith("reset:"):
            print("  " + line, flush=True)
    for line in errors[:10]:
        print("  " + line, flush=True)
    if len(errors) > 10:
        print("  ... %d more errors in %s" % (len(errors) - 10, log_path), flush=True)
    verdict = [line for line in lines if re.match(r"reset: (PASS|FAIL)", line)]
    ok = result.returncode == 0 and not errors and len(verdict) == 1 and verdict[0].startswith("reset: PASS")
    print("%s %s (%.0f s, exit %d, log %s)" % ("PASS" if ok else "FAIL", label, time.time() - start,
                                             result.returncode, log_path), flush=True)
    if not ok:
        failures.append(label)


def flavour_wrappers(netlist, models, path):
    """Write LVT and SLVT cells as wrappers of their RVT twins."""
    ports = {}
    for model in models:
        text = re.sub(r"//[^\n]*", "", open(model).read())
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.M | re.S):
            ports[name] = [(direction, pin) for direction, names in re.findall(r"\b(input|output)\s+([^;]+);", body)
                           for pin in re.findall(r"\w+", names)]
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", open(netlist).read(), flags=re.M))
    with open(path, "w") as handle:
        for cell in sorted(used):
            twin = re.sub(r"_(L|SL)$", "_R", cell)
            if twin not in ports:
                stop("no RVT model for %s" % cell)
            pins = ports[twin]
            handle.write("module %s (%s);\n" % (cell, ", ".join(pin for _, pin in pins)))
            for direction, pin in pins:
                handle.write("  %s %s;\n" % (direction, pin))
            handle.write("  %s u_twin (%s);\nendmodule\n" % (twin, ", ".join(".%s(%s)" % (p, p) for _, p in pins)))
    return len(used)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--simulate", required=True, help="four-state simulation command")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--netlist-options", default="", help="simulator options for the netlist run")
    parser.add_argument("--build", default="build/txs_sampler")
    parser.add_argument("--out", default="build/own")
    parser.add_argument("--layout", help="layout command that runs a Tcl script")
    parser.add_argument("--rtl-list", default="rtl/files.f")
    parser.add_argument("--netlist", help="netlist to run in place of the final one")
    parser.add_argument("--skip-netlist", action="store_true", help="run the RTL only")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    command = shlex.split(args.simulate)
    models = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x64.sv"]
    for path in [args.rtl_list, "scripts/reset_xcheck.sv"] + models:
        if not os.path.exists(path):
            stop("no file %s" % path)

    # RTL
    simulate("RTL", command + ["-f", args.rtl_list] + models + ["scripts/reset_xcheck.sv", "--top", "reset_xcheck_tb"],
             os.path.join(args.out, "reset_rtl.log"), args.timeout)

    # Final netlist with the kit's cell models
    if args.skip_netlist:
        print("FAIL netlist run skipped (--skip-netlist)", flush=True)
        failures.append("netlist not run")
    else:
        netlist = args.netlist or find_netlist(args.build, args.out, args.layout, stop)
        kit = sorted(os.path.join(args.cell_models, name) for name in os.listdir(args.cell_models)
                     if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name))
        empty = os.path.join(args.cell_models, "empty.v")
        if len(kit) != 5 or not os.path.exists(empty):
            stop("expected five RVT model files and empty.v in %s" % args.cell_models)
        wrappers = os.path.join(args.out, "reset_flavours.v")
        count = flavour_wrappers(netlist, kit + [empty], wrappers)
        print("netlist: %s, %d LVT and SLVT cells mapped onto RVT models" % (netlist, count), flush=True)
        simulate("netlist", command + shlex.split(args.netlist_options) + [netlist, wrappers, empty] + kit +
                 ["tb/models/fakeram_256x64.sv", "scripts/reset_xcheck.sv", "--top", "reset_xcheck_tb"],
                 os.path.join(args.out, "reset_netlist.log"), args.timeout)

    print("reset X check: %s (%d failures)" % ("PASS" if not failures else "FAIL", len(failures)), flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
