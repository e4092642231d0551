#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "empty.v",
]
SUFFIXES = ["R", "L", "SL"]
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", type=Path, help="the kit's stdcell Verilog folder")
    parser.add_argument("output", type=Path)
    parser.add_argument("--clock-to-q", default="0.01", help="flop output delay in ns")
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for name in KIT_FILES:
        path = args.kit / name
        if not path.is_file():
            sys.exit(f"cell_models: {path} is missing")
        text = path.read_text()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.MULTILINE | re.DOTALL):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.MULTILINE | re.DOTALL):
            modules.setdefault(match.group(1), match.group(0))

    if "SDFHx1" not in modules or "altos_dff" not in primitives:
        sys.exit("cell_models: the kit files hold no SDFHx1 or no altos_dff")

    # Zero-delay flops race with clock edges that arrive a few events late through
    # clock gates and buffers, so every flop output is delayed by a fixed amount.
    delayed = 0
    for base, text in modules.items():
        if not SEQUENTIAL.match(base):
            continue
        text, count = OUTPUT_BUFFER.subn(rf"\1buf #({args.clock_to_q}) (\2, \3);", text)
        if count != 1:
            sys.exit(f"cell_models: {base} has {count} output buffers, expected exactly one")
        modules[base] = text
        delayed += 1

    lines = ["`timescale 1ns/10ps", ""]
    lines += [body + "\n" for body in primitives.values()]
    for suffix in SUFFIXES:
        for base, body in modules.items():
            renamed = body.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{suffix}", 1)
            lines += ["`celldefine", renamed, "`endcelldefine", ""]
    args.output.write_text("\n".join(lines))
    print(f"cell_models: {len(modules)} cells in {len(SUFFIXES)} flavours, {delayed} sequential, "
          f"{len(primitives)} primitives")


if __name__ == "__main__":
    main()
