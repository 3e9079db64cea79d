#!/usr/bin/env python3
# Scan shift simulation of a netlist

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
EXTRA_CYCLES = 96
PERIOD_NS = 10.0


def fail(text):
    print("check_scan: " + text)
    print("SCAN FAIL")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database whose netlist openroad writes first")
    source.add_argument("--netlist", help="Verilog netlist written by write_verilog")
    parser.add_argument("--chains", required=True, help="chain report of the stitching step")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "scan"),
                        help="folder for the cell models, bench and logs")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--length-offset", type=int, default=0,
                        help="add this to every expected chain length, to see the check fail")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def read_chains(path):
    """Read the chain report: a header line per chain, then one line per flop from scan_in."""
    chains = []
    header = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)$")
    member = re.compile(r"^(\d+)\s+(\d+)\s+(\S+)$")
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = header.match(line)
            if match:
                index, clock, scan_in, scan_out, length = match.groups()
                chains.append({"index": int(index), "clock": clock, "scan_in": int(scan_in),
                               "scan_out": int(scan_out), "length": int(length), "flops": []})
                continue
            match = member.match(line)
            if match and chains:
                chain, position, name = match.groups()
                current = chains[-1]
                if int(chain) != current["index"] or int(position) != len(current["flops"]):
                    fail("%s line %d: flop %s out of order in chain %d" % (path, number, position, current["index"]))
                current["flops"].append(name.replace("\\", ""))
                continue
            fail("%s line %d cannot be parsed: %s" % (path, number, line))
    if not chains:
        fail("no chain in " + path)
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail("chain %d lists %d flops but states a length of %d"
                 % (chain["index"], len(chain["flops"]), chain["length"]))
        if chain["scan_in"] != chain["index"] or chain["scan_out"] != chain["index"]:
            fail("chain %d runs from scan_in[%d] to scan_out[%d]" % (chain["index"], chain["scan_in"], chain["scan_out"]))
        if chain["clock"] not in ("core_clk", "ring_clk"):
            fail("chain %d on an unknown clock %s" % (chain["index"], chain["clock"]))
    return chains


def read_netlist(path):
    """Collect the cell of every instance and the module's name."""
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    cells = {}
    top = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                if top is not None:
                    fail("%s holds more than one module" % path)
                top = line.split()[1].split("(")[0]
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("input", "output", "wire", "inout", "assign"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if top != "orinoco_qrd":
        fail("%s is not a netlist of orinoco_qrd (module %s)" % (path, top))
    return cells


def build_models(flow_home, masters, out_path):
    """Write the platform's models under the threshold-voltage names that the netlist uses."""
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(name for name in os.listdir(folder) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not sources:
        fail("no cell models in " + folder)
    text = "".join(open(os.path.join(folder, name)).read() for name in sources)
    text += open(os.path.join(folder, "empty.v")).read()

    # Keep the first copy of each primitive, because every file repeats them
    primitives = {}
    for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
        modules.setdefault(match.group(1), match.group(0))

    lines = ["// Cell models for the scan check, generated by scripts/check_scan.py from the platform's models",
             "`timescale 1ns/10ps"]
    lines += primitives.values()
    missing = []
    for master in sorted(masters):
        match = CELL_SUFFIX.match(master)
        source = match.group(1) + "_ASAP7_75t_R" if match else None
        if source not in modules:
            missing.append(master)
            continue
        model = re.sub(r"^module\s+\w+", "module " + master, modules[source], count=1)

        # Delay every flop's output by 50 ps, because in zero-delay simulation a flop deeper in
        # the clock tree would take its neighbour's new value in the same edge.
        if "altos_dff" in model:
            model = re.sub(r"\bbuf \((QN?),", r"buf #0.05 (\1,", model)
        lines.append(model)
    if missing:
        fail("no platform model for " + ", ".join(missing))
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


def reference(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


def write_bench(chains, patterns, offset, out_path):
    """Write a bench that shifts each clock's chains and compares scan_out and every flop."""
    lines = ["// Scan shift bench, generated by scripts/check_scan.py",
             "`timescale 1ns/10ps",
             "module scan_tb;",
             "  reg core_clk = 1'b0;",
             "  reg ring_clk = 1'b0;",
             "  reg [8:0] scan_in = 9'd0;",
             "  wire [8:0] scan_out;",
             "  integer errors = 0;",
             "  integer chain_errors [0:8];",
             "  integer shown = 0;",
             "  integer cycle;",
             "  reg [8:0] held;",
             "",
             "  orinoco_qrd dut (",
             "    .core_clk(core_clk), .core_rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),",
             "    .s_axis_tvalid(1'b0), .s_axis_tready(), .s_axis_tlast(1'b0), .s_axis_tdata(96'd0), .s_axis_tuser(29'd0),",
             "    .m_axis_tvalid(), .m_axis_tready(1'b0), .m_axis_tlast(), .m_axis_tdata(), .m_axis_tuser(),",
             "    .ring_in_valid(1'b0), .ring_in_data(48'd0), .ring_out_valid(), .ring_out_data(),",
             "    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));",
             "",
             "  task automatic miss(input integer chain, input string text);",
             "    begin",
             "      errors = errors + 1;",
             "      chain_errors[chain] = chain_errors[chain] + 1;",
             "      if (shown < 20) $display(\"scan_tb: ERROR %0s\", text);",
             "      shown = shown + 1;",
             "    end",
             "  endtask",
             ""]
    half = PERIOD_NS / 2
    for chain in chains:
        k = chain["index"]
        lines.append("  reg [%d:0] pattern_%d = %d'b%s;" % (len(patterns[k]) - 1, k, len(patterns[k]),
                                                            "".join(str(bit) for bit in reversed(patterns[k]))))
    lines.append("")
    lines.append("  initial begin")
    lines.append("    for (cycle = 0; cycle < 9; cycle = cycle + 1) chain_errors[cycle] = 0;")
    for clock in ("core_clk", "ring_clk"):
        group = [chain for chain in chains if chain["clock"] == clock]
        if not group:
            continue
        other = [chain for chain in chains if chain["clock"] != clock]
        cycles = max(len(patterns[chain["index"]]) for chain in group)
        lines.append("    $display(\"scan_tb: shifting %d chains on %s for %d cycles\");" % (len(group), clock, cycles))
        lines.append("    #%g held = scan_out;" % half)
        lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
        for chain in group:
            k = chain["index"]
            lines.append("      scan_in[%d] = cycle < %d ? pattern_%d[cycle] : 1'b0;" % (k, len(patterns[k]), k))
        lines.append("      if (cycle % 256 == 255) begin")
        lines.append("        $display(\"scan_tb: %%0d clocks on %s\", cycle + 1);" % clock)
        lines.append("        $fflush;")
        lines.append("      end")
        lines.append("      #%g %s = 1'b1;" % (half, clock))
        lines.append("      #%g %s = 1'b0;" % (half, clock))

        # After n clocks scan_out shows the bit that entered n - length clocks before,
        # inverted once for every flop on the way.
        for chain in group:
            k = chain["index"]
            length = chain["length"] + offset
            invert = length % 2
            lines.append("      if (cycle + 1 >= %d && cycle + 1 - %d < %d && scan_out[%d] !== (pattern_%d[cycle + 1 - %d] ^ 1'b%d))"
                         % (length, length, len(patterns[k]), k, k, length, invert))
            lines.append("        miss(%d, $sformatf(\"chain %d: scan_out %%b after %%0d clocks, expected %%b\", scan_out[%d], cycle + 1, pattern_%d[cycle + 1 - %d] ^ 1'b%d));"
                         % (k, k, k, k, length, invert))
        for chain in other:
            k = chain["index"]
            lines.append("      if (scan_out[%d] !== held[%d])" % (k, k))
            lines.append("        miss(%d, \"chain %d on %s moved while only %s ran\");" % (k, k, chain["clock"], clock))
        lines.append("    end")

        # Flop i holds the bit that entered i + 1 clocks ago, inverted i + 1 times.
        lines.append("    $display(\"scan_tb: comparing every flop of the %s chains with the pattern\");" % clock)
        for chain in group:
            k = chain["index"]
            for position, flop in enumerate(chain["flops"]):
                source = cycles - 1 - position
                entered = patterns[k][source] if 0 <= source < len(patterns[k]) else 0
                expect = entered ^ ((position + 1) % 2)
                lines.append("    if (dut.%s.QN !== 1'b%d) miss(%d, \"chain %d position %d holds the wrong bit\");"
                             % (reference(flop), expect, k, k, position))
        for chain in group:
            lines.append("    $display(\"scan_tb: chain %d on %s, %d flops, %%0d errors\", chain_errors[%d]);"
                         % (chain["index"], clock, chain["length"], chain["index"]))
    lines += ["    if (errors == 0) $display(\"scan_tb: PASS\");",
              "    else $display(\"scan_tb: FAIL with %0d errors\", errors);",
              "    $finish;",
              "  end",
              "endmodule"]
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    sys.stdout.reconfigure(line_buffering=True)
    args = arguments()
    for path in (args.odb or args.netlist, args.chains):
        if not os.path.isfile(path):
            fail("no file " + path)
    for tool in ("iverilog", "vvp") + (("openroad",) if args.odb else ()):
        if shutil.which(tool) is None:
            fail(tool + " not found")
    model = os.path.join(ROOT, "rtl", "fakeram7_64x256.sv")
    if not os.path.isfile(model):
        fail("no SRAM model " + model)
    os.makedirs(args.build, exist_ok=True)

    # Write the database's netlist
    if args.odb:
        args.netlist = os.path.join(args.build, "netlist.v")
        script = os.path.join(args.build, "write_netlist.tcl")
        with open(script, "w") as out:
            out.write("read_db {%s}\nwrite_verilog {%s}\n" % (os.path.abspath(args.odb), args.netlist))
        print("check_scan: writing the netlist of %s" % args.odb)
        if os.path.exists(args.netlist):
            os.remove(args.netlist)
        written = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if written.returncode != 0 or not os.path.isfile(args.netlist):
            print(written.stdout)
            fail("openroad could not write the netlist")
    print("check_scan: netlist %s" % args.netlist)
    print("check_scan: chains %s" % args.chains)

    # Read the chains and hold them against the netlist
    chains = read_chains(args.chains)
    cells = read_netlist(args.netlist)
    scan_flops = {name for name, cell in cells.items() if cell.startswith("SDF")}
    listed = set()
    for chain in chains:
        print("  chain %d on %s, %d flops" % (chain["index"], chain["clock"], chain["length"]))
        for flop in chain["flops"]:
            if flop not in cells:
                fail("chain %d names %s, which the netlist lacks" % (chain["index"], flop))
            if not cells[flop].startswith("SDF"):
                fail("chain %d names %s, a %s" % (chain["index"], flop, cells[flop]))
            if flop in listed:
                fail("%s stands in two chains" % flop)
            listed.add(flop)
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(9)):
        fail("chains %s, expected 0 to 8" % indices)
    for chain in chains:
        expected = "ring_clk" if chain["index"] == 8 else "core_clk"
        if chain["clock"] != expected:
            fail("chain %d is on %s, expected %s" % (chain["index"], chain["clock"], expected))
    unchained = scan_flops - listed
    print("  %d scan flops in the netlist, %d in chains" % (len(scan_flops), len(listed)))
    if unchained:
        fail("%d scan flops in no chain, for example %s" % (len(unchained), sorted(unchained)[0]))
    if args.length_offset:
        print("check_scan: expecting every chain %+d flops long, which must fail" % args.length_offset)

    # Models and bench
    masters = {cell for cell in cells.values() if CELL_SUFFIX.match(cell)}
    models = os.path.join(args.build, "cells.v")
    build_models(args.flow_home, masters, models)
    print("check_scan: models of %d cells from the platform in %s" % (len(masters), models))
    generator = random.Random(args.seed)
    patterns = {}
    for chain in chains:
        patterns[chain["index"]] = [generator.randint(0, 1) for _ in range(chain["length"] + EXTRA_CYCLES)]
    bench = os.path.join(args.build, "scan_tb.sv")
    write_bench(chains, patterns, args.length_offset, bench)

    # Build and run with Icarus
    binary = os.path.join(args.build, "scan_tb.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_tb", models, model, args.netlist, bench]
    print("check_scan: building with Icarus", flush=True)
    build = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    warnings = [line for line in build.stdout.splitlines() if line.strip()]
    for line in warnings[:20]:
        print("  " + line)
    if build.returncode != 0:
        fail("iverilog stopped with status %d" % build.returncode)
    print("check_scan: simulating")
    verdict = None
    errors = 0
    run = subprocess.Popen(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.build, "scan_tb.log"), "w") as log:
        for line in run.stdout:
            log.write(line)
            line = line.rstrip("\n")
            if not line.strip() or "$finish called" in line:
                continue
            print("  " + line, flush=True)
            if not line.startswith("scan_tb:") or "ERROR" in line:
                errors += 1
            if line == "scan_tb: PASS" or line.startswith("scan_tb: FAIL"):
                verdict = line
    if run.wait() != 0:
        fail("vvp stopped with status %d" % run.returncode)
    if verdict != "scan_tb: PASS" or errors:
        fail("the shift did not come through every chain")
    print("SCAN PASS (%d chains, %d flops)" % (len(chains), len(listed)))


if __name__ == "__main__":
    main()
