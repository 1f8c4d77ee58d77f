#!/usr/bin/env python3
"""Group the endpoint lines of flow/short_endpoints.tcl by unit and kind.

usage: short_endpoints.py LOG [--margin PS] [--check max|min]
       short_endpoints.py --signoff TSV [--margin PS] [--check max|min]

A line of the layout log is 'endpoint CHECK SLACK START END LEVELS START_CLOCK END_CLOCK'; with --signoff,
the slack lines of sign-off's timing table of one mode and corner are read instead (slack in ns, no levels). The unit is the first level of the
end point's instance name (the start point's for an output port); the kind is the pair of start and end
classes: in (input port), out (output port), reg (a register), macro (an SRAM or register file). Every
endpoint line must parse, and the log must hold the tool's count line for the check, or the script fails."""
import argparse
import collections
import re
import sys

MACRO = re.compile(r"/u_macro/")

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--signoff", action="store_true", help="LOG is sign-off's timing table of one mode and corner")
parser.add_argument("--margin", type=float, default=0.0, help="count endpoints under this slack, in ps")
parser.add_argument("--check", default="max", choices=["max", "min"])
args = parser.parse_args()


def classify(pin, is_start):
    if "/" not in pin:
        return ("in" if is_start else "out"), None
    instance = pin.rsplit("/", 1)[0]
    unit = instance.split("/", 1)[0] if "/" in instance else "top"
    return ("macro" if MACRO.search(pin + "/") or instance.endswith("/u_macro") else "reg"), unit


counted = None
rows = []
if args.signoff:
    checks = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}[args.check]
    for number, line in enumerate(open(args.log), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != args.check:
            continue
        if len(fields) != 7:
            sys.exit(f"short endpoints: line {number} does not parse: {line.strip()}")
        if fields[2] not in checks:
            continue
        try:
            slack = 1000.0 * float(fields[4])
        except ValueError:
            sys.exit(f"short endpoints: line {number} does not parse: {line.strip()}")
        rows.append((slack, fields[6], fields[5], -1, "-", "-"))
    if not rows:
        sys.exit(f"short endpoints: {args.log} has no {args.check} slack lines")
    counted = len(rows)
for number, line in enumerate([] if args.signoff else open(args.log), 1):
    if line.startswith(f"short {args.check} "):
        counted = int(line.split()[2])
    if not line.startswith("endpoint "):
        continue
    fields = line.split()
    if len(fields) != 8:
        sys.exit(f"short endpoints: line {number} does not parse: {line.strip()}")
    _, check, slack, start, end, levels, start_clock, end_clock = fields
    if check != args.check:
        continue
    try:
        slack = float(slack)
        levels = int(levels)
    except ValueError:
        sys.exit(f"short endpoints: line {number} does not parse: {line.strip()}")
    rows.append((slack, start, end, levels, start_clock, end_clock))

if counted is None:
    sys.exit(f"short endpoints: {args.log} has no 'short {args.check}' line")
if counted != len(rows):
    sys.exit(f"short endpoints: the log counts {counted} endpoints but lists {len(rows)}")

short = [row for row in rows if row[0] < args.margin]
groups = collections.defaultdict(list)
for row in short:
    slack, start, end, levels, *_ = row
    start_kind, start_unit = classify(start, True)
    end_kind, end_unit = classify(end, False)
    unit = end_unit or start_unit or "top"
    groups[(unit, f"{start_kind} to {end_kind}")].append(row)

print(f"{len(short)} endpoints under {args.margin:+.1f} ps ({args.check})")
print(f"{'unit':<14} {'kind':<16} {'count':>5} {'worst ps':>9} {'levels':>7}  worst endpoint")
for (unit, kind), members in sorted(groups.items(), key=lambda item: min(r[0] for r in item[1])):
    worst = min(members, key=lambda r: r[0])
    levels = "-" if worst[3] < 0 else worst[3]
    print(f"{unit:<14} {kind:<16} {len(members):>5} {worst[0]:>9.1f} {levels:>7}  {worst[2]} (from {worst[1]})")
