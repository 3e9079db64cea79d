#!/usr/bin/env python3
# Power by unit from a per-instance table

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_graph import Netlist, NetlistError  # noqa: E402

# Units by instance name prefix, the longest first
PREFIXES = [
    ("u_factor.u_ctx_rf.", "register file"),
    ("u_factor.", "factorization"),
    ("u_stream_in.", "channel input"),
    ("u_gram_array.", "Gram array"),
    ("u_gram_buf.", "Gram buffer"),
    ("u_r_buf.", "R buffer"),
    ("u_stream_out.", "R output"),
    ("u_ring_node.", "register ring"),
    ("u_core_reset.", "register ring"),
    ("u_ring_reset.", "register ring"),
]
UNITS = ["channel input", "Gram array", "Gram buffer", "register file", "factorization", "R buffer",
         "R output", "register ring", "clock tree", "hold buffers", "SRAM macros", "taps and fill", "unconnected"]
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload\d|clock_delay_|core_clk_|ring_clk_|delaybuf_)")
HOLD = re.compile(r"^hold\d+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
COLUMN_NAMES = {
    "instance": ("instance", "inst", "name", "instance_name", "cell_name"),
    "internal": ("internal", "internal_power"),
    "switching": ("switching", "switching_power"),
    "leakage": ("leakage", "leakage_power"),
    "total": ("total", "total_power", "power"),
}
SCALES = {"w": 1.0, "mw": 1e-3, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12}


def fail(text):
    print("power_units: " + text)
    print("POWER UNITS FAIL")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description="Sum a per-instance power table by unit of orinoco_qrd.")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same database (write_verilog)")
    parser.add_argument("--table", required=True, help="per-instance table whose header names the columns")
    parser.add_argument("--out", help="write the unit table here as well")
    parser.add_argument("--title", default="", help="first line of the written table")
    return parser.parse_args()


def read_table(path):
    """Read a table of one instance a line, laid out by its header (tabs, or else blanks)."""
    rows = {}
    cells = {}
    columns = None
    cell_column = None
    scales = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = text.split("\t") if "\t" in text else text.split()
            if columns is None:
                columns = {}
                for index, field in enumerate(fields):
                    if field.strip().lower() in ("cell", "master", "ref_name"):
                        cell_column = index
                    match = re.match(r"^\s*([A-Za-z_ ]+?)\s*(?:[(\[_ ]\s*(W|mW|uW|nW|pW)\s*[)\]]?)?\s*$", field, re.I)
                    if not match:
                        continue
                    key = match.group(1).strip().lower().replace(" ", "_")
                    for column, names in COLUMN_NAMES.items():
                        if key in names and column not in columns:
                            columns[column] = index
                            scales[column] = SCALES[(match.group(2) or "W").lower()]
                if "instance" not in columns or "total" not in columns:
                    fail("%s line %d: a header with an instance and a total column is needed, found %s"
                         % (path, number, text.strip()))
                width = len(fields)
                continue
            if len(fields) != width:
                fail("%s line %d: %d fields, the header has %d" % (path, number, len(fields), width))
            name = fields[columns["instance"]].strip().lstrip("\\").replace("\\", "")
            values = {}
            for column, index in columns.items():
                if column == "instance":
                    continue
                try:
                    values[column] = float(fields[index]) * scales[column]
                except ValueError:
                    fail("%s line %d: %s is not a number: %s" % (path, number, column, fields[index]))
            if name in rows:
                fail("%s line %d: instance %s listed twice" % (path, number, name))
            rows[name] = values
            if cell_column is not None:
                cells[name] = fields[cell_column].strip()
    if columns is None or not rows:
        fail("no instance in " + path)
    return rows, cells, [column for column in ("internal", "switching", "leakage", "total") if column in columns]


def assign_units(netlist):
    """Give every instance a unit, by its name or else by the cells it drives or is driven by."""
    unit = {}
    for name, master in netlist.master.items():
        if master.startswith("fakeram"):
            unit[name] = "SRAM macros"
        elif PHYSICAL.match(master):
            unit[name] = "taps and fill"
        elif CLOCK_TREE.match(name):
            unit[name] = "clock tree"
        elif HOLD.match(name):
            unit[name] = "hold buffers"
        else:
            for prefix, label in PREFIXES:
                if name.startswith(prefix):
                    unit[name] = label
                    break
    named = len(unit)

    # Synthesis names nets after the RTL, so an output net may still tell the unit
    by_net = 0
    for name in netlist.master:
        if name in unit:
            continue
        for pin, nets in netlist.outputs[name]:
            for net in nets:
                for prefix, label in PREFIXES:
                    if net.startswith(prefix):
                        unit[name] = label
                        break
                if name in unit:
                    break
            if name in unit:
                break
        if name in unit:
            by_net += 1

    # Logic belongs to the unit it feeds, else to the unit that feeds it. Hold and clock tree
    # buffers pass the search on without lending their own class.
    passing = {"clock tree", "hold buffers", "taps and fill"}

    # An SRAM lends the unit that holds it to the logic around it
    home = {}
    for name, label in unit.items():
        if label == "SRAM macros":
            for prefix, owner in PREFIXES:
                if name.startswith(prefix):
                    home[name] = owner
                    break

    def neighbours(name, direction):
        step = netlist.fanout if direction == "load" else netlist.fanin
        found, seen, stack = [], {name}, step(name)
        while stack:
            other = stack.pop()
            if other in seen:
                continue
            seen.add(other)
            if unit.get(other) in passing:
                stack += step(other)
            else:
                found.append(other)
        return found

    by_load = by_driver = 0
    open_names = [name for name in netlist.master if name not in unit]
    changed = True
    while changed and open_names:
        changed = False
        for direction in ("load", "driver"):
            progress = True
            while progress:
                progress = False
                still = []
                for name in open_names:
                    votes = collections.Counter(home.get(other, unit.get(other)) for other in neighbours(name, direction)
                                                if other in unit)
                    if votes:
                        unit[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                        if direction == "load":
                            by_load += 1
                        else:
                            by_driver += 1
                        progress = changed = True
                    else:
                        still.append(name)
                open_names = still
            if direction == "load" and changed:
                break

    # Cells left without any load or driver, such as a tie cell whose clock gate was removed
    dangling = 0
    for name in open_names:
        if not netlist.fanout(name) and not netlist.fanin(name):
            unit[name] = "unconnected"
            dangling += 1
    print("power_units: %d instances by name, %d by output net, %d by the cells they drive, %d by their drivers, "
          "%d unconnected" % (named, by_net, by_load, by_driver, dangling))
    return unit


def main():
    sys.stdout.reconfigure(line_buffering=True)
    args = arguments()
    for path in (args.netlist, args.table):
        if not os.path.isfile(path):
            fail("no file " + path)
    print("power_units: reading %s" % args.netlist)
    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        fail(str(error))
    print("power_units: %d instances in %s" % (len(netlist.master), netlist.top))
    print("power_units: reading %s" % args.table)
    rows, cells, columns = read_table(args.table)
    print("power_units: %d instances with %s" % (len(rows), ", ".join(columns)))

    unit = assign_units(netlist)
    unmapped = sorted(name for name in netlist.master if name not in unit)

    # Physical cells that a netlist leaves out, named by their cell in the table
    physical = 0
    for name, cell in cells.items():
        if name not in netlist.master and PHYSICAL.match(cell):
            unit[name] = "taps and fill"
            physical += 1
    if physical:
        print("power_units: %d taps, fill and decap cells from the table alone" % physical)
    unknown = sorted(name for name in rows if name not in unit)
    missing = sorted(name for name in netlist.master if name not in rows and unit.get(name) != "taps and fill")
    print("power_units: %d instances unmapped" % len(unmapped))
    for name in unmapped[:10]:
        print("  unmapped %s (%s)" % (name, netlist.master[name]))
    if unknown:
        print("power_units: %d table instances not in the netlist, for example %s" % (len(unknown), unknown[0]))
    if missing:
        print("power_units: %d netlist instances not in the table, for example %s" % (len(missing), missing[0]))
    if unmapped or unknown:
        fail("every instance of the table must map to a unit")

    # Sum by unit
    sums = {label: collections.Counter() for label in UNITS}
    counts = collections.Counter()
    for name, values in rows.items():
        label = unit[name]
        counts[label] += 1
        sums[label].update(values)
    total = sum(sums[label]["total"] for label in UNITS)
    header = "%-15s %9s" % ("unit", "instances") + "".join(" %10s" % (column + " mW") for column in columns) + " %7s" % "share"
    lines = [header]
    for label in UNITS:
        if not counts[label]:
            continue
        lines.append("%-15s %9d" % (label, counts[label])
                     + "".join(" %10.3f" % (sums[label][column] * 1e3) for column in columns)
                     + " %6.1f%%" % (100.0 * sums[label]["total"] / total if total else 0.0))
    lines.append("%-15s %9d" % ("total", sum(counts.values()))
                 + "".join(" %10.3f" % (sum(sums[label][column] for label in UNITS) * 1e3) for column in columns)
                 + " %6.1f%%" % 100.0)
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as out:
            if args.title:
                out.write(args.title + "\n\n")
            out.write("\n".join(lines) + "\n")
        print("power_units: table in %s" % args.out)
    print("POWER UNITS DONE (0 unmapped)")


if __name__ == "__main__":
    main()
