#!/usr/bin/env python3
# Toggle rates by unit from a VCD

import argparse
import collections
import multiprocessing
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_graph import Netlist, NetlistError  # noqa: E402
from power_units import UNITS, assign_units  # noqa: E402
from clock_gates import FLOP, TREE_CELL  # noqa: E402

CLOCK_PORTS = ("core_clk", "ring_clk")
MIN_FOUND = 0.95
PERIOD_TOLERANCE = 0.01
BLOCK_BYTES = 32 << 20
TIME_UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
VAR = re.compile(r"^\$var\s+\w+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
GROUP_SUFFIX = re.compile(r"(\$_\w+_)?$")
GROUP_INDEX = re.compile(r"(\[\d+\])+$")


def fail(text):
    print("toggle_rates: " + text)
    print("TOGGLE RATES FAIL")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description="Toggle rates of the flops and cell outputs of every unit of orinoco_qrd.")
    parser.add_argument("--netlist", required=True, help="flat netlist written by write_verilog, the one simulated")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", default="power_bench.dut", help="scope of the netlist in the VCD (dots or slashes)")
    parser.add_argument("--clock", default="core_clk", help="clock port whose rising edges count the cycles")
    parser.add_argument("--period-ns", type=float, required=True, help="period that the clock must show in the VCD")
    parser.add_argument("--jobs", type=int, default=3, help="processes reading the VCD, this one included")
    parser.add_argument("--out", help="write the table here as well")
    parser.add_argument("--title", default="")
    return parser.parse_args()


def read_header(path, scope):
    """Return the variables of the scope, the pins of the cell scopes below it, the time unit in ps
    and the byte offset of the first value change."""
    variables = {}
    pins = collections.defaultdict(dict)
    scopes = set()
    unit_ps = None
    stack = []
    with open(path, "rb") as vcd:
        for number, raw in enumerate(vcd, 1):
            line = raw.decode(errors="replace").strip()
            if not line:
                continue
            if line.startswith("$scope"):
                fields = line.split()
                if len(fields) < 3:
                    fail("%s line %d: unparsed scope: %s" % (path, number, line))
                stack.append(fields[2])
                scopes.add(".".join(stack))
            elif line.startswith("$upscope"):
                if not stack:
                    fail("%s line %d: $upscope outside any scope" % (path, number))
                stack.pop()
            elif line.startswith("$var"):
                match = VAR.match(line)
                if not match:
                    fail("%s line %d: unparsed variable: %s" % (path, number, line))
                width, code, name, high, low = match.groups()
                high = int(high) if high is not None else None
                low = int(low) if low is not None else high
                where = ".".join(stack)
                if where == scope:
                    variables.setdefault(name, (code, int(width), high, low))
                elif where.startswith(scope + ".") and len(stack) == scope.count(".") + 2 and int(width) == 1:
                    pins[stack[-1]].setdefault(name, code)
            elif line.startswith("$timescale"):
                match = re.match(r"^\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end$", line)
                if not match:
                    fail("%s line %d: unparsed time scale: %s" % (path, number, line))
                unit_ps = int(match.group(1)) * TIME_UNITS[match.group(2)]
            elif line.startswith("$enddefinitions"):
                return variables, pins, scopes, unit_ps, vcd.tell()
            elif line.startswith(("$version", "$date", "$comment")) and line.endswith("$end"):
                continue
            else:
                fail("%s line %d: unparsed header line: %s" % (path, number, line[:80]))
    fail("no $enddefinitions in " + path)


def find_code(net, driver, pin, variables, pins):
    """Return the id code and bit of a net, and how it was found."""
    if net in variables:
        code, width, high, low = variables[net]
        if width == 1:
            return code, None, "name"
    match = BIT.match(net)
    if match and match.group(1) in variables:
        code, width, high, low = variables[match.group(1)]
        bit = int(match.group(2))
        if high is not None and min(high, low) <= bit <= max(high, low):
            # Bit 0 of the value string is the most significant one
            return code, (high - bit if high >= low else bit - high, width), "bus bit"
    if driver in pins and pin in pins[driver]:
        return pins[driver][pin], None, "driver pin"
    return None, None, None


def value_ranges(path, start, jobs):
    """Split the value changes into byte ranges that begin on a line."""
    size = os.path.getsize(path)
    cuts = [start]
    with open(path, "rb") as vcd:
        for index in range(1, jobs):
            vcd.seek(max(cuts[-1], start + (size - start) * index // jobs))
            vcd.readline()
            if vcd.tell() < size:
                cuts.append(vcd.tell())
    cuts.append(size)
    return [(cuts[index], cuts[index + 1]) for index in range(len(cuts) - 1)]


def scan(job):
    """Count the lines of every value in a byte range, and keep the clock's changes and the wanted
    buses' values in order with their times."""
    path, begin, end, clock_code, bus_codes = job
    lines = collections.Counter()
    ordered = re.compile(rb"^(?:#(\d+)|([01])" + re.escape(clock_code)
                         + (rb"|b(\S+) (" + b"|".join(re.escape(code) for code in bus_codes) + rb")" if bus_codes else b"")
                         + rb")$", re.M)
    clock = []
    buses = []
    first_time = last_time = None
    now = None
    with open(path, "rb") as vcd:
        vcd.seek(begin)
        position = begin
        while position < end:
            block = vcd.read(min(BLOCK_BYTES, end - position))
            if not block:
                break
            position += len(block)
            if position < end and not block.endswith(b"\n"):
                tail = vcd.readline()
                block += tail
                position += len(tail)
            for match in ordered.finditer(block):
                stamp, level, bits, code = match.groups()
                if stamp is not None:
                    now = int(stamp)
                    if first_time is None:
                        first_time = now
                    last_time = now
                elif level is not None:
                    clock.append((now, level.decode()))
                else:
                    buses.append((code, bits))
            lines.update(block.split(b"\n"))
    return lines, clock, buses, first_time, last_time


def unfold(bits, width):
    """Extend a bus value to its width as the VCD format does."""
    if len(bits) >= width:
        return bits[-width:]
    pad = bits[0] if bits[0] in "xzXZ" else "0"
    return pad * (width - len(bits)) + bits


def clock_classes(netlist):
    """Label every net of the clock trees by its port and by whether a clock gate is on its path."""
    label = {}
    for port in CLOCK_PORTS:
        stack = [(port, False)]
        while stack:
            net, gated = stack.pop()
            for load, pin in netlist.loads.get(net, []):
                master = netlist.master[load]
                if master.startswith("ICG") and pin == "CLK":
                    behind = True
                elif TREE_CELL.match(master):
                    behind = gated
                else:
                    continue
                for out_pin, nets in netlist.outputs[load]:
                    for out in nets:
                        if out not in label:
                            label[out] = "%s, %s" % (port, "gated" if behind else "free")
                            stack.append((out, behind))
    return label


def main():
    sys.stdout.reconfigure(line_buffering=True)
    args = arguments()
    for path in (args.netlist, args.vcd):
        if not os.path.isfile(path):
            fail("no file " + path)
    if args.jobs < 1 or args.period_ns <= 0:
        fail("--jobs and --period-ns must be positive")
    scope = args.scope.replace("/", ".")
    started = time.time()

    # Netlist, units and the nets driven by cells
    print("toggle_rates: reading %s" % args.netlist)
    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        fail(str(error))
    print("toggle_rates: %d instances in %s" % (len(netlist.master), netlist.top))
    unit = assign_units(netlist)
    unmapped = sorted(name for name in netlist.master if name not in unit)
    if unmapped:
        fail("%d instances without a unit, for example %s" % (len(unmapped), unmapped[0]))
    driven = {}
    for name in netlist.master:
        for pin, nets in netlist.outputs[name]:
            for net in nets:
                driven[net] = (name, pin)
    flops = sorted(name for name, master in netlist.master.items() if FLOP.match(master))
    flop_net = {}
    for name in flops:
        outputs = [nets[0] for pin, nets in netlist.outputs[name] if pin in ("Q", "QN") and len(nets) == 1]
        if not outputs:
            fail("flop %s drives no Q or QN net" % name)
        flop_net[name] = outputs[0]

    # Clock nets: the tree's buffers, the clock gates' outputs and whatever the ports reach through them
    traced = clock_classes(netlist)
    clock_nets = {net: traced.get(net, "other") for net, (name, pin) in driven.items()
                  if unit[name] == "clock tree" or netlist.master[name].startswith("ICG") or net in traced}
    print("toggle_rates: %d cell output nets, %d of them clock nets, %d flops" % (len(driven), len(clock_nets), len(flops)))

    # Codes of the nets in the VCD
    print("toggle_rates: reading the VCD header of %s" % args.vcd)
    variables, pins, scopes, unit_ps, values_at = read_header(args.vcd, scope)
    if scope not in scopes:
        tops = sorted(name for name in scopes if name.count(".") <= 1)
        fail("no scope %s in the VCD (scopes at the top: %s)" % (scope, ", ".join(tops[:6]) or "none"))
    if unit_ps is None:
        fail("no $timescale in the VCD")
    if args.clock not in variables or variables[args.clock][1] != 1:
        fail("no one-bit clock %s in scope %s of the VCD" % (args.clock, scope))
    clock_code = variables[args.clock][0]
    where = {}
    ways = collections.Counter()
    for net, (name, pin) in driven.items():
        code, bit, way = find_code(net, name, pin, variables, pins)
        if code is not None:
            where[net] = (code, bit)
            ways[way] += 1
    missing = sorted(net for net in driven if net not in where)
    found_share = len(where) / float(len(driven))
    print("toggle_rates: %d of %d output nets in the VCD (%.2f%%): %s"
          % (len(where), len(driven), 100.0 * found_share,
             ", ".join("%d by %s" % (ways[way], way) for way in ("name", "bus bit", "driver pin"))))
    if found_share < MIN_FOUND:
        fail("only %.2f%% of the output nets are in scope %s of the VCD, %.0f%% are needed (missing %d, for example %s)"
             % (100.0 * found_share, scope, 100.0 * MIN_FOUND, len(missing), missing[0]))

    # Count the value changes, each range of the file in its own process
    bus_codes = sorted({code for code, bit in where.values() if bit is not None})
    ranges = value_ranges(args.vcd, values_at, args.jobs)
    jobs = [(args.vcd, begin, end, clock_code.encode(), [code.encode() for code in bus_codes]) for begin, end in ranges]
    print("toggle_rates: counting %.0f MB of value changes in %d processes"
          % ((os.path.getsize(args.vcd) - values_at) / 1e6, len(jobs)))
    scan_started = time.time()
    if len(jobs) > 1:
        with multiprocessing.get_context("fork").Pool(len(jobs) - 1) as pool:
            others = pool.map_async(scan, jobs[1:])
            results = [scan(jobs[0])]
            print("toggle_rates: first range counted in %.0f s" % (time.time() - scan_started))
            results += others.get()
    else:
        results = [scan(jobs[0])]
    print("toggle_rates: value changes counted in %.0f s" % (time.time() - scan_started))

    # Lines by code. Verilator writes a value only when it changes, so every line of a code after
    # its first is a transition. A code whose 0 and 1 lines differ by more than one breaks that
    # rule and fails the count.
    levels = collections.defaultdict(lambda: [0, 0])
    odd = collections.Counter()
    for result in results:
        for line, count in result[0].items():
            head = line[:1]
            if head in (b"0", b"1"):
                levels[line[1:].decode()][head == b"1"] += count
            elif head in (b"#", b"b", b"B", b"") or line in (b"$dumpvars", b"$end"):
                continue
            else:
                odd[line[:60].decode(errors="replace")] += count
    if odd:
        sample, count = odd.most_common(1)[0]
        fail("%d value lines that are neither 0, 1, a bus nor $dumpvars, for example '%s'" % (sum(odd.values()), sample))
    unbalanced = [code for code, (zeros, ones) in levels.items() if abs(zeros - ones) > 1]
    if unbalanced:
        fail("%d codes repeat a value, for example %s, so lines are not transitions" % (len(unbalanced), unbalanced[0]))

    # Cycles from the clock's rising edges, and its period against the one given
    # A range can begin between a time stamp and its changes, which then take the time before.
    changes = []
    now = None
    for result in results:
        changes += [(stamp if stamp is not None else now, level) for stamp, level in result[1]]
        now = result[4] if result[4] is not None else now
    edges = [stamp for stamp, level in changes if level == "1"]
    if changes and changes[0][1] == "1":
        edges = edges[1:]
    if len(edges) < 2:
        fail("clock %s has %d rising edges in the VCD" % (args.clock, len(edges)))
    cycles = len(edges)
    period_ns = (edges[-1] - edges[0]) * unit_ps / 1000.0 / (cycles - 1)
    if abs(period_ns - args.period_ns) > PERIOD_TOLERANCE * args.period_ns:
        fail("clock %s has a mean period of %.4f ns in the VCD, not %.4f ns" % (args.clock, period_ns, args.period_ns))
    first_ns = min(result[3] for result in results if result[3] is not None) * unit_ps / 1000.0
    last_ns = max(result[4] for result in results if result[4] is not None) * unit_ps / 1000.0
    print("toggle_rates: %d %s cycles of %.4f ns from %.1f to %.1f ns" % (cycles, args.clock, period_ns, first_ns, last_ns))

    # Transitions of every bus bit, from its values in order
    bus_width = {code: bit[1] for code, bit in where.values() if bit is not None}
    bus_toggles = {code: [0] * width for code, width in bus_width.items()}
    bus_value = {}
    for result in results:
        for code, bits in result[2]:
            code = code.decode()
            bits = unfold(bits.decode(), bus_width[code])
            if code in bus_value:
                counts = bus_toggles[code]
                for index, (old, new) in enumerate(zip(bus_value[code], bits)):
                    if old != new and old in "01" and new in "01":
                        counts[index] += 1
            bus_value[code] = bits

    def transitions(net):
        code, bit = where[net]
        if bit is not None:
            return bus_toggles[code][bit[0]]
        zeros, ones = levels.get(code, (0, 0))
        return max(0, zeros + ones - 1)

    toggles = {net: transitions(net) for net in where}

    # Table by unit, with the clock nets in the clock tree's row
    rows = collections.OrderedDict((label, {"flops": [], "nets": []}) for label in UNITS)
    for name in flops:
        if flop_net[name] in toggles:
            rows[unit[name]]["flops"].append(toggles[flop_net[name]])
    for net, (name, pin) in driven.items():
        if net in toggles:
            rows["clock tree" if net in clock_nets else unit[name]]["nets"].append(toggles[net])
    flop_count = collections.Counter(unit[name] for name in flops)
    net_count = collections.Counter("clock tree" if net in clock_nets else unit[name] for net, (name, pin) in driven.items())

    def rate(counts):
        return "%9.4f" % (sum(counts) / float(cycles) / len(counts)) if counts else "%9s" % "-"

    def quiet(counts):
        return "%6.1f%%" % (100.0 * sum(1 for count in counts if count == 0) / len(counts)) if counts else "%7s" % "-"

    def row(label, flop_count, flop_toggles, nets, net_toggles):
        return "%-18s %6d %s %7d %s %s" % (label, flop_count, rate(flop_toggles), nets, rate(net_toggles), quiet(net_toggles))

    lines = ["%-18s %6s %9s %7s %9s %7s" % ("unit", "flops", "flop rate", "nets", "net rate", "quiet")]
    for label, entry in rows.items():
        if net_count[label] or flop_count[label]:
            lines.append(row(label, flop_count[label], entry["flops"], net_count[label], entry["nets"]))
    every_flop = [count for entry in rows.values() for count in entry["flops"]]
    every_net = [count for entry in rows.values() for count in entry["nets"]]
    lines.append(row("total", len(flops), every_flop, len(driven), every_net))

    # Clock nets by tree
    lines += ["", "%-18s %7s %9s %7s" % ("clock nets", "nets", "net rate", "quiet")]
    for label in sorted(set(clock_nets.values())):
        counts = [toggles[net] for net, kind in clock_nets.items() if kind == label and net in toggles]
        total = sum(1 for kind in clock_nets.values() if kind == label)
        lines.append("%-18s %7d %s %s" % (label, total, rate(counts), quiet(counts)))

    # Busiest flop groups
    groups = collections.defaultdict(list)
    for name in flops:
        group = GROUP_INDEX.sub("", GROUP_SUFFIX.sub("", name, count=1))
        if flop_net[name] in toggles:
            groups[group].append(toggles[flop_net[name]])
    group_unit = {GROUP_INDEX.sub("", GROUP_SUFFIX.sub("", name, count=1)): unit[name] for name in flops}
    busiest = sorted(groups.items(), key=lambda item: (-sum(item[1]), item[0]))[:10]
    lines += ["", "%-52s %-15s %5s %11s %9s" % ("flop group", "unit", "width", "transitions", "mean rate")]
    for group, counts in busiest:
        lines.append("%-52s %-15s %5d %11d %9.4f" % (group, group_unit[group], len(counts), sum(counts),
                                                     sum(counts) / float(cycles) / len(counts)))

    # Notes
    lines += ["",
              "%s cycles %d of %.4f ns, dump from %.1f to %.1f ns" % (args.clock, cycles, period_ns, first_ns, last_ns),
              "rates are transitions per %s cycle, quiet is the share of the nets that never toggle" % args.clock,
              "cell output nets %d, in the VCD %d (%.2f%%), flops %d in %d groups"
              % (len(driven), len(where), 100.0 * found_share, len(flops), len(groups))]
    if missing:
        lines.append("nets not in the VCD are left out of the rates, for example %s" % missing[0])
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as out:
            if args.title:
                out.write(args.title + "\n\n")
            out.write("\n".join(lines) + "\n")
        print("toggle_rates: table in %s" % args.out)
    print("TOGGLE RATES DONE in %.0f s" % (time.time() - started))


if __name__ == "__main__":
    main()
