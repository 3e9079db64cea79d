#!/usr/bin/env python3
# Clock gate activity from a VCD

import argparse
import collections
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_graph import Netlist, NetlistError  # noqa: E402
from power_units import assign_units  # noqa: E402

TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
FLOP = re.compile(r"^(SDF|DFF)")
IN_BEATS_PER_TONE = 4
OUT_BEATS_PER_TONE = 2


def fail(text):
    print("clock_gates: " + text)
    print("CLOCK GATES FAIL")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description="Flops behind every clock gate and the share of core_clk cycles with the gate enabled.")
    parser.add_argument("--netlist", required=True, help="flat netlist written by write_verilog")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", default="power_bench.dut", help="scope of the netlist in the VCD")
    parser.add_argument("--out", help="write the table here as well")
    parser.add_argument("--title", default="")
    return parser.parse_args()


def sinks_behind(netlist, gate):
    """Follow a gated clock through tree buffers and inverters to its flops, SRAMs and gates."""
    flops, srams, gates = set(), set(), set()
    seen = {gate}
    stack = [gate]
    while stack:
        name = stack.pop()
        for pin, nets in netlist.outputs[name]:
            for net in nets:
                for load, load_pin in netlist.loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    master = netlist.master[load]
                    if FLOP.match(master) and load_pin == "CLK":
                        flops.add(load)
                    elif master.startswith("fakeram") and load_pin == "clk":
                        srams.add(load)
                    elif master.startswith("ICG") and load_pin == "CLK":
                        gates.add(load)
                        stack.append(load)
                    elif TREE_CELL.match(master):
                        stack.append(load)
    return flops, srams, gates


def vcd_path(scope, name):
    return scope + "." + name


def read_vcd(path, wanted):
    """Return the id code of every wanted path, where a path is scope and name joined by dots."""
    codes = {}
    scope = []
    with open(path, errors="replace") as vcd:
        for line in vcd:
            line = line.strip()
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                code, name = fields[3], fields[4]
                full = ".".join(scope + [name])
                if full in wanted:
                    codes.setdefault(full, code)
            elif line.startswith("$enddefinitions"):
                break
    return codes


def main():
    sys.stdout.reconfigure(line_buffering=True)
    args = arguments()
    for path in (args.netlist, args.vcd):
        if not os.path.isfile(path):
            fail("no file " + path)
    print("clock_gates: reading %s" % args.netlist)
    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        fail(str(error))
    gates = sorted(name for name, master in netlist.master.items() if master.startswith("ICG"))
    all_flops = {name for name, master in netlist.master.items() if FLOP.match(master)}
    if not gates or not all_flops:
        fail("no clock gate or no flop in the netlist")

    # Flops behind each gate
    behind = {}
    gated_flops, gated_srams = set(), set()
    for gate in gates:
        behind[gate] = sinks_behind(netlist, gate)
        gated_flops |= behind[gate][0]
        gated_srams |= behind[gate][1]
    print("clock_gates: %d gates, %d of %d flops and %d SRAMs behind a gate"
          % (len(gates), len(gated_flops), len(all_flops), len(gated_srams)))

    # Signals to follow: the clock, every gate's enables and the stream handshakes
    wanted = {vcd_path(args.scope, "core_clk"): ("clock", None)}
    for gate in gates:
        for pin in ("ENA", "SE"):
            wanted[vcd_path(args.scope + "." + gate, pin)] = (pin, gate)
    for port in ("s_axis_tvalid", "s_axis_tready", "m_axis_tvalid", "m_axis_tready"):
        wanted[vcd_path(args.scope, port)] = ("port", port)
    print("clock_gates: reading the VCD header of %s" % args.vcd)
    codes = read_vcd(args.vcd, wanted)
    missing = sorted(path for path in wanted if path not in codes)
    if missing:
        fail("%d signals not in the VCD, for example %s" % (len(missing), missing[0]))
    meaning = collections.defaultdict(list)
    for path, code in codes.items():
        meaning[code].append(wanted[path])

    # Scan the value changes, and sample every signal just before each rising clock edge
    value = {code: "0" for code in meaning}
    enabled = collections.Counter()
    cycles = 0
    beats_in = beats_out = 0
    busy_cycles = 0
    started = time.time()
    clock_code = codes[vcd_path(args.scope, "core_clk")]
    ports = {port: codes[vcd_path(args.scope, port)] for port in ("s_axis_tvalid", "s_axis_tready",
                                                                   "m_axis_tvalid", "m_axis_tready")}
    gate_codes = [(gate, codes[vcd_path(args.scope + "." + gate, "ENA")], codes[vcd_path(args.scope + "." + gate, "SE")])
                  for gate in gates]
    pending = {}
    first_ns = last_ns = None
    report_at = started + 30

    def close_step():
        nonlocal cycles, beats_in, beats_out, busy_cycles
        if clock_code in pending and pending[clock_code] == "1" and value[clock_code] == "0":
            cycles += 1
            for gate, ena, se in gate_codes:
                if value[ena] == "1" or value[se] == "1":
                    enabled[gate] += 1
            in_flight = -(-beats_in // IN_BEATS_PER_TONE) - beats_out // OUT_BEATS_PER_TONE
            if in_flight > 0:
                busy_cycles += 1
            if value[ports["s_axis_tvalid"]] == "1" and value[ports["s_axis_tready"]] == "1":
                beats_in += 1
            if value[ports["m_axis_tvalid"]] == "1" and value[ports["m_axis_tready"]] == "1":
                beats_out += 1
        value.update(pending)
        pending.clear()

    with open(args.vcd, errors="replace") as vcd:
        for line in vcd:
            if line.startswith("$enddefinitions"):
                break
        for line in vcd:
            head = line[0:1]
            if head == "#":
                close_step()
                now = int(line[1:])
                if first_ns is None:
                    first_ns = now / 1000.0
                last_ns = now / 1000.0
                if time.time() > report_at:
                    print("clock_gates: at %.0f ns, %d cycles" % (last_ns, cycles))
                    report_at = time.time() + 30
            elif head in "01xzXZ":
                code = line[1:].strip()
                if code in value:
                    pending[code] = "1" if head == "1" else "0"
            elif head in "bB":
                bits, code = line[1:].split()
                if code in value:
                    pending[code] = "1" if bits[-1:] == "1" else "0"
        close_step()
    if cycles == 0:
        fail("no core_clk cycle in the VCD")
    print("clock_gates: %d core_clk cycles from %.1f to %.1f ns, read in %.0f s"
          % (cycles, first_ns, last_ns, time.time() - started))

    # Table
    unit = assign_units(netlist)
    lines = ["%-56s %-14s %6s %5s %6s %8s" % ("gate", "unit", "flops", "SRAMs", "gates", "enabled")]
    for gate in sorted(gates, key=lambda name: (unit[name], -len(behind[name][0]), name)):
        flops, srams, nested = behind[gate]
        lines.append("%-56s %-14s %6d %5d %6d %7.1f%%" % (gate, unit[gate], len(flops), len(srams), len(nested),
                                                         100.0 * enabled[gate] / cycles))
    weighted = sum(len(behind[gate][0]) * enabled[gate] for gate in gates) / float(cycles)
    lines += ["",
              "gates %d, core_clk cycles %d" % (len(gates), cycles),
              "flops behind a gate %d of %d (%.1f%%), SRAMs behind a gate %d"
              % (len(gated_flops), len(all_flops), 100.0 * len(gated_flops) / len(all_flops), len(gated_srams)),
              "gated flops clocked in an average cycle %.0f (%.1f%% of the gated flops)"
              % (weighted, 100.0 * weighted / max(1, len(gated_flops))),
              "tone in flight (s_axis handshakes to m_axis handshakes, %d and %d beats a tone) in %.1f%% of the cycles"
              % (IN_BEATS_PER_TONE, OUT_BEATS_PER_TONE, 100.0 * busy_cycles / cycles),
              "input beats %d, output beats %d" % (beats_in, beats_out)]
    if first_ns > 0:
        lines.append("the dump starts at %.1f ns, so tones in flight then are not known and the share above is an upper bound"
                     % first_ns)

    # Flops behind a gate by unit
    lines += ["", "%-15s %6s %11s %7s %7s %8s" % ("unit", "gates", "gated flops", "flops", "share", "enabled")]
    for label in sorted({unit[gate] for gate in gates} | {unit[flop] for flop in all_flops}):
        unit_gates = [gate for gate in gates if unit[gate] == label]
        flops = sum(len(behind[gate][0]) for gate in unit_gates)
        every = sum(1 for flop in all_flops if unit[flop] == label)
        clocked = sum(len(behind[gate][0]) * enabled[gate] for gate in unit_gates) / float(cycles)
        lines.append("%-15s %6d %11d %7d %6.1f%% %7.1f%%" % (label, len(unit_gates), flops, every,
                                                           100.0 * flops / max(1, every), 100.0 * clocked / max(1, flops)))
    lines.append("(enabled: the share of the unit's gated flops that its gates clock in an average cycle)")
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as out:
            if args.title:
                out.write(args.title + "\n\n")
            out.write("\n".join(lines) + "\n")
        print("clock_gates: table in %s" % args.out)
    print("CLOCK GATES DONE")


if __name__ == "__main__":
    main()
