#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--clock", required=True)
parser.add_argument("--period-ns", required=True)
parser.add_argument("--sdc", required=True, nargs="+")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.base) as source:
    design = json.load(source)

# Clock of the grade
clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
if len(clocks) != 1:
    raise SystemExit(f"{args.base}: {len(clocks)} clocks on port {args.clock}")

# Sign-off runs every bench run at the first clock's period, so the workload's activity is the grade's own
period = float(args.period_ns)
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period

design["flow"]["sdc"] = args.sdc

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
