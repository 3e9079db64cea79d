#!/usr/bin/env python3
# Gate-level workload run for power

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "dff.v", "empty.v"]
OWN_MODELS = ["tb/power_cells.v", "rtl/fakeram7_64x256.sv"]
BENCH = ["tb/orinoco_qrd_tb.sv", "tb/power_bench.sv"]
TRACE_CONFIG = "tb/power_trace.vlt"
VT_SUFFIX = re.compile(r"(_ASAP7_75t_)(SL|L|R)\b")
PERIOD_NS = 0.941


def fail(text):
    print("power_sim: " + text)
    print("POWER SIM FAIL")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description="Run the testbench's workload on a database's netlist and dump a VCD.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database whose netlist openroad writes first")
    source.add_argument("--netlist", help="Verilog netlist written by write_verilog")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "power", "sim"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--window", choices=("run", "steady", "both"), default="both",
                        help="dump the whole run, the steady window that the run prints, or both")
    parser.add_argument("--threads", type=int, default=4, help="build jobs of Verilator and the compiler")
    parser.add_argument("--test", default="workload", help="testbench run, another than workload only to see the check fail")
    return parser.parse_args()


def measured(command, log_path, echo=None, cwd=None):
    """Run a command into a log, and return its status, wall time and peak memory."""
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd)
        for line in process.stdout:
            log.write(line)
            if echo and echo(line):
                print("  " + line.rstrip("\n"), flush=True)
        _, status, usage = os.wait4(process.pid, 0)
    process.returncode = os.waitstatus_to_exitcode(status)
    return process.returncode, time.time() - started, usage.ru_maxrss / 1024.0


def modules_in(paths):
    found = set()
    for path in paths:
        with open(path, errors="replace") as source:
            found.update(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
    return found


def write_netlist(odb, out_path, build):
    script = os.path.join(build, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write("read_db {%s}\nwrite_verilog {%s}\n" % (os.path.abspath(odb), out_path))
    if os.path.exists(out_path):
        os.remove(out_path)
    print("power_sim: writing the netlist of %s" % odb, flush=True)
    status, seconds, memory = measured(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                                       os.path.join(build, "write_netlist.log"))
    if status != 0 or not os.path.isfile(out_path):
        fail("openroad could not write the netlist (see %s)" % os.path.join(build, "write_netlist.log"))
    print("power_sim: netlist written in %.0f s, %.0f MB" % (seconds, memory))


def simulation_netlist(netlist, out_path, models):
    """Rename the module for power_bench.sv, and give every cell the kit's RVT model name,
    because the kit has models for RVT alone."""
    with open(netlist) as source:
        text = source.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules != ["orinoco_qrd"]:
        fail("%s is not a flat netlist of orinoco_qrd (modules %s)" % (netlist, ", ".join(modules[:5])))
    text = VT_SUFFIX.sub(r"\1R", text)
    text = re.sub(r"^module orinoco_qrd\b", "module orinoco_qrd_netlist", text, count=1, flags=re.M)
    masters = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)) - {"module"}
    missing = sorted(masters - models)
    if missing:
        fail("no simulation model for %s" % ", ".join(missing))
    instances = len(re.findall(r"^\s*\w+\s+(?:\\\S+|\w+)\s*\(", text, re.M)) - 1
    with open(out_path, "w") as out:
        out.write(text)
    return len(masters), instances


def fingerprint(paths, flags):
    digest = hashlib.sha256(" ".join(flags).encode())
    for path in paths:
        with open(path, "rb") as source:
            digest.update(source.read())
    return digest.hexdigest()


def run_bench(binary, build, test):
    """Run the workload, and return its figures after the verdict rules of tb/run_bench.sh."""
    vcd = os.path.join(build, "run.vcd")
    log_path = os.path.join(build, "run.log")
    if os.path.exists(vcd):
        os.remove(vcd)
    command = [binary, "+test=" + test, "+period_ns=%g" % PERIOD_NS, "+vcd=" + vcd]
    print("power_sim: running %s" % test, flush=True)
    status, seconds, memory = measured(command, log_path, cwd=ROOT,
                                       echo=lambda line: line.startswith(("FIGURE", "BENCH", "ERROR", "power_bench")))
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log]
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    if status != 0 or not own or own[-1] != "BENCH PASS" \
            or any(re.search(r"BENCH FAIL|%Error|Assertion failed", line) for line in lines):
        fail("the %s run did not pass (see %s)" % (test, log_path))
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if not os.path.isfile(vcd) or os.path.getsize(vcd) < 1000:
        fail("no VCD written to %s" % vcd)
    print("power_sim: BENCH PASS in %.1f s, %.0f MB, VCD %s of %.0f MB"
          % (seconds, memory, vcd, os.path.getsize(vcd) / 1e6), flush=True)
    return figures


def cut_window(source, target, from_ps, to_ps):
    """Copy the VCD's window, opening it with every signal's value at its start."""
    values = {}
    started = time.time()
    with open(source) as vcd, open(target, "w") as out:
        for line in vcd:
            out.write(line)
            if line.startswith("$enddefinitions"):
                break
        now = 0
        inside = False
        for line in vcd:
            if line[0] == "#":
                now = int(line[1:])
                if not inside and now >= from_ps:
                    inside = True
                    out.write("#%d\n$dumpvars\n" % from_ps)
                    out.writelines(values.values())
                    out.write("$end\n")
                    if now == from_ps:
                        continue
                if now > to_ps:
                    break
                if inside:
                    out.write(line)
                continue
            if line[0] == "$" or not line.strip():
                continue
            if inside:
                out.write(line)
            else:
                code = line[1:].strip() if line[0] in "01xzXZ" else line.split()[-1]
                values[code] = line
        out.write("#%d\n" % to_ps)
    print("power_sim: steady window cut into %s in %.0f s, %.0f MB"
          % (target, time.time() - started, os.path.getsize(target) / 1e6), flush=True)


def main():
    sys.stdout.reconfigure(line_buffering=True)
    args = arguments()
    source = args.odb or args.netlist
    if not os.path.isfile(source):
        fail("no file " + source)
    for tool in ("verilator",) + (("openroad",) if args.odb else ()):
        if shutil.which(tool) is None:
            fail(tool + " not found")
    kit = os.path.join(args.flow_home, "platforms", "asap7", "verilog", "stdcell")
    model_files = [os.path.join(kit, name) for name in KIT_MODELS] + [os.path.join(ROOT, name) for name in OWN_MODELS]
    bench_files = [os.path.join(ROOT, name) for name in BENCH + [TRACE_CONFIG]]
    for path in model_files + bench_files:
        if not os.path.isfile(path):
            fail("no file " + path)
    os.makedirs(args.build, exist_ok=True)

    # Netlist of the database, with simulation names
    netlist = args.netlist
    if args.odb:
        netlist = os.path.join(args.build, "netlist.v")
        write_netlist(args.odb, netlist, args.build)
    sim_netlist = os.path.join(args.build, "netlist_sim.v")
    masters, instances = simulation_netlist(netlist, sim_netlist, modules_in(model_files))
    print("power_sim: %d instances of %d cells, every cell with a model" % (instances, masters))

    # Build with Verilator unless the same inputs were built before
    objects = os.path.join(args.build, "obj")
    binary = os.path.join(objects, "power_bench")
    flags = ["--binary", "--timing", "--assert", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps", "-j", str(args.threads),
             "--top-module", "power_bench", "-I" + os.path.join(ROOT, "tb")]
    inputs = [os.path.join(ROOT, TRACE_CONFIG)] + model_files + [sim_netlist] + bench_files[:-1]
    stamp_path = os.path.join(args.build, "build.stamp")
    stamp = fingerprint(inputs, flags)
    if os.path.isfile(binary) and os.path.isfile(stamp_path) and open(stamp_path).read() == stamp:
        print("power_sim: the build of the same inputs is reused")
    else:
        if os.path.exists(stamp_path):
            os.remove(stamp_path)
        print("power_sim: building with Verilator (-j %d), several minutes" % args.threads, flush=True)
        status, seconds, memory = measured(["verilator"] + flags + inputs + ["--Mdir", objects, "-o", "power_bench"],
                                           os.path.join(args.build, "build.log"),
                                           echo=lambda line: line.startswith(("%Error", "- Verilator:")))
        if status != 0 or not os.path.isfile(binary):
            fail("the Verilator build failed (see %s)" % os.path.join(args.build, "build.log"))
        with open(stamp_path, "w") as out:
            out.write(stamp)
        print("power_sim: built in %.0f s, peak %.0f MB" % (seconds, memory))

    # Whole run, and the steady window that it prints
    # The window is cut from the whole run's VCD, because Verilator ignores $dumpoff.
    figures = run_bench(binary, args.build, args.test)
    for name in ("cycles_per_tone", "steady_from_ns", "steady_to_ns"):
        if name not in figures:
            fail("the run printed no FIGURE %s" % name)
    if args.window in ("steady", "both"):
        cut_window(os.path.join(args.build, "run.vcd"), os.path.join(args.build, "steady.vcd"),
                   int(round(figures["steady_from_ns"] * 1000)), int(round(figures["steady_to_ns"] * 1000)))
    if args.window == "steady":
        os.remove(os.path.join(args.build, "run.vcd"))
    with open(os.path.join(args.build, "figures.txt"), "w") as out:
        for name, value in figures.items():
            out.write("%s %s\n" % (name, value))
    print("POWER SIM PASS (cycles per tone %.2f, steady window %.1f to %.1f ns)"
          % (figures["cycles_per_tone"], figures["steady_from_ns"], figures["steady_to_ns"]))


if __name__ == "__main__":
    main()
