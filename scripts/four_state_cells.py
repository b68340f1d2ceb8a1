#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", re.M)
MODULE = re.compile(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule\n", re.M | re.S)
PRIMITIVE = re.compile(r"^`ifdef (_udp_def_\w+_)\n.*?^`endif\n", re.M | re.S)
FLOP_OUTPUT = re.compile(r"^(\s*buf) (\((?:Q|QN),)", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("kit", type=pathlib.Path, help="the kit's verilog/stdcell folder")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--flop-delay", default="0.01", help="ns, in the kit's 1ns/10ps timescale")
    args = parser.parse_args()

    used = sorted(set(CELL.findall(args.netlist.read_text())))
    if not used:
        sys.exit(f"no ASAP7 cell in {args.netlist}")

    # KIT MODELS
    models = {}
    primitives = {}
    for path in sorted(args.kit.glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in MODULE.finditer(text):
            models.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    if not models or "_udp_def_altos_dff_" not in primitives:
        sys.exit(f"no cell models or no flop primitive in {args.kit}")

    # ONE MODULE PER CELL AND THRESHOLD
    # The kit ships RVT models only, and the LVT and SLVT cells have the same function, so each is the
    # RVT model under its own name.
    # Flop and latch outputs get a small delay. The netlist's clock tree has no delay, so its leaves see
    # an edge in different delta cycles, and a flop with a zero-delay output could race its neighbours.
    # Physical-only cells (taps, fill, decaps) get empty modules, since the kit has no model for them.
    out = ["`timescale 1ns/10ps\n"]
    out += primitives.values()
    missing = []
    flops = 0
    for base, threshold in used:
        name = f"{base}_ASAP7_75t_{threshold}"
        if PHYSICAL.match(base):
            out.append(f"module {name};\nendmodule\n")
            continue
        if base not in models:
            missing.append(name)
            continue
        model = models[base].replace(f"{base}_ASAP7_75t_R", name, 1)
        model, count = FLOP_OUTPUT.subn(rf"\1 #{args.flop_delay} \2", model)
        flops += count
        out.append(f"`celldefine\n{model}`endcelldefine\n")
    if missing:
        sys.exit(f"no kit model for {' '.join(missing)}")
    if flops == 0:
        sys.exit(f"no flop among the cells of {args.netlist}")

    args.out.write_text("\n".join(out))
    print(f"models of {len(used)} cell types in {args.out}, {flops} of them with a flop output delay of {args.flop_delay} ns")


if __name__ == "__main__":
    main()
