#!/usr/bin/env python3
"""Register file slack table."""

import argparse
import sys

PORTS = ["read 0", "read 1", "read 2", "read 3", "write 0", "write 1",
         "pivot-state read", "pivot-state write"]
COLUMNS = ["SS setup", "SS hold", "FF setup", "FF hold"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report written by scripts/check_rf_slack.tcl")
    parser.add_argument("table", help="table to write")
    parser.add_argument("--run", required=True, help="run that built the database")
    parser.add_argument("--command", required=True, help="command that wrote the report")
    args = parser.parse_args()

    # Read the report's header and slack rows
    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        sys.exit(f"rf_table: no report ({error}), so no table")
    header = {}
    rows = {}
    worst = []
    in_worst = False
    for line in lines:
        if line.startswith("Worst paths"):
            in_worst = True
            continue
        if in_worst:
            if line.strip():
                worst.append(line)
            continue
        for key in ("Database", "Parasitics", "Constraints"):
            if line.startswith(key + ": "):
                header[key] = line.split(": ", 1)[1]
        for port in PORTS:
            rest = line[len(port):].split() if line.startswith(port + " ") else None
            if rest is not None and len(rest) == len(COLUMNS):
                rows[port] = rest

    # Every port needs a figure at each corner
    missing = [port for port in PORTS if port not in rows or "-" in rows[port]]
    if missing:
        sys.exit("rf_table: no figure for " + ", ".join(missing))
    if "Parasitics" not in header or header["Parasitics"].startswith("estimated"):
        sys.exit("rf_table: the report is not from extracted parasitics")

    # Write the table
    with open(args.table, "w") as out:
        out.write("Register file u_factor.u_ctx_rf, worst slack of each port in ps\n\n")
        out.write(f"Run {args.run}, written by '{args.command}' (scripts/check_rf_slack.tcl)\n")
        out.write(f"Database {header.get('Database', '?').split('/')[-1]}, "
                  f"parasitics {header['Parasitics'].split('/')[-1]}, "
                  f"{header.get('Constraints', 'constraints/orinoco_qrd.sdc, mode func')}\n\n")
        out.write("%-18s %9s %9s %9s %9s\n" % ("port", *COLUMNS))
        for port in PORTS:
            out.write("%-18s %9s %9s %9s %9s\n" % (port, *rows[port]))
        for kind in ("setup", "hold"):
            least_path = min((line for line in worst if line.split()[-5] == kind),
                             key=lambda line: float(line.split()[-4]), default=None)
            if least_path:
                fields = least_path.split()
                out.write(f"\nLeast {kind}: {fields[-4]} ps at {fields[0]}, {' '.join(fields[1:-5])}\n"
                          f"  {fields[-3]}\n  -> {fields[-1]}\n")
        misses = ["%s (%s)" % (port, column) for port in PORTS
                  for column, value in zip(COLUMNS, rows[port]) if float(value) < 0]
        verdict = "missed at " + ", ".join(misses) if misses else "every port meets setup and hold at SS and FF"
        out.write(f"\nVerdict: {verdict}\n")
    print(f"rf_table: wrote {args.table} (run {args.run}, {verdict})")


if __name__ == "__main__":
    main()
