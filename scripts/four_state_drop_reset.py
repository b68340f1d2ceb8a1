#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def port(instance, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", instance)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with one flop's data input tied to its own output, so that the flop "
        "holds its start value through reset")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("flop", help="instance name without the escape, e.g. u_queue0.q_valid[0]_reg")
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    text = args.netlist.read_text()

    # FLOP AND ITS OUTPUT
    match = re.search(rf"\s\\{re.escape(args.flop)}\s+\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"no instance {args.flop} in {args.netlist}")
    instance = match.group(0)
    data = port(instance, "D")
    if data is None:
        sys.exit(f"{args.flop} has no D pin")
    held = port(instance, "Q")
    if held is None:
        # A QN flop needs the inverter that the netlist already hangs on its output
        inverted = port(instance, "QN")
        inverter = re.search(rf"\sINVx\w+ \S+ \(\s*\.A\({re.escape(inverted or '')}\),\s*\.Y\(([^()]*)\)", text)
        if inverted is None or inverter is None:
            sys.exit(f"{args.flop} has neither Q nor an inverter on its QN")
        held = inverter.group(1)

    # RECONNECTED COPY
    damaged = instance.replace(f".D({data})", f".D({held})", 1)
    args.out.write_text(text[:match.start()] + damaged + text[match.end():])
    print(f"{args.flop}: D moved from {data.strip()} to {held.strip()}, in {args.out}")


if __name__ == "__main__":
    main()
