#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path, help="the flop list that scan_chains.py wrote for this netlist")
    parser.add_argument("output", type=Path)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--fault", choices=["cut", "scan-enable-low", "swap"], required=True)
    args = parser.parse_args()

    chains = {}
    for line in args.chains.read_text().splitlines():
        if not line.startswith("chain "):
            index, flop = line.split(" ", 1)
            chains.setdefault(int(index), []).append(flop)
    if args.chain not in chains or args.chain + 1 not in chains:
        sys.exit(f"break_netlist: chains {args.chain} and {args.chain + 1} are not both in {args.chains}")
    text = args.netlist.read_text()

    # the middle flop of the chain, and for a swap a flop a quarter along the next one
    flops = chains[args.chain]
    module, name = flops[len(flops) // 2].split(":", 1)
    first = find_flop(text, name, args.netlist)
    if args.fault == "swap":
        other = chains[args.chain + 1]
        _, other_name = other[len(other) // 4].split(":", 1)
        second = find_flop(text, other_name, args.netlist)
        first_si, second_si = pin_net(first, "SI", name), pin_net(second, "SI", other_name)
        edits = [(first, "SI", second_si), (second, "SI", first_si)]
    elif args.fault == "cut":
        edits = [(first, "SI", "scan_cut")]
    else:
        edits = [(first, "SE", "1'b0")]

    # edit from the end of the file, so that earlier positions stay valid
    for instance, pin, value in sorted(edits, key=lambda edit: edit[0].start(1), reverse=True):
        body = re.sub(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({value})", instance.group(1))
        text = text[:instance.start(1)] + body + text[instance.end(1):]
    if args.fault == "cut":
        text = re.sub(r"^(\s*wire\b)", r" wire scan_cut;\n\1", text, count=1, flags=re.MULTILINE)
    args.output.write_text(text)
    print(f"break_netlist: {args.fault} at {name}, flop {len(flops) // 2} of {len(flops)} on chain {args.chain} of {module}")


def find_flop(text, name, path):
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w$]", name) else re.escape(name) + r"\b"
    instance = re.search(r"\bSDF\w+\s+" + escaped + r"\s*\((.*?)\);", text, re.DOTALL)
    if not instance:
        sys.exit(f"break_netlist: no scan flop {name} in {path}")
    return instance


def pin_net(instance, pin, name):
    found = re.findall(r"\." + pin + r"\(([^()]*)\)", instance.group(1))
    if len(found) != 1:
        sys.exit(f"break_netlist: {name} has {len(found)} {pin} pins")
    return found[0]


if __name__ == "__main__":
    main()
