"""List the clock trunk's buffers of a routed level in another flavor.

clock_trunk.py DATABASE FLAVOR SWAPS

The trunk runs from the clk port to the root buffer of each tree that the
tree builder made (clkbuf_0_*), and every register of the level waits on it
alike. Its buffers are written to SWAPS as "instance master" lines in
FLAVOR (SL, L or R) for eco_flavors.py, which keeps footprint and pins.
"""

import re
import sys

import odb

FLAVOR = re.compile(r"^(.*_ASAP7_75t_)(SL|L|R)$")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def trunk(net, found, roots, depth=0):
    if depth > 20:
        sys.exit("clock_trunk: no tree root within 20 buffers of the clk port")
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if not inst.getMaster().getName().startswith("BUF"):
            continue
        found.append(inst)
        if inst.getName().startswith("clkbuf_0_"):
            roots.append(inst)
            continue
        below = output_net(inst)
        if below is not None:
            trunk(below, found, roots, depth + 1)


def main(database, flavor, swaps):
    if flavor not in ("SL", "L", "R"):
        sys.exit(f"clock_trunk: flavor {flavor} is not SL, L or R")
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None:
        sys.exit(f"clock_trunk: cannot read {database}")
    block = db.getChip().getBlock()
    port = block.findBTerm("clk")
    if port is None or port.getNet() is None:
        sys.exit("clock_trunk: no clk port")

    found = []
    roots = []
    trunk(port.getNet(), found, roots)
    if not roots:
        sys.exit("clock_trunk: no tree root (clkbuf_0_*) below the clk port")

    lines = []
    for inst in found:
        name = inst.getMaster().getName()
        match = FLAVOR.match(name)
        if match is None:
            sys.exit(f"clock_trunk: {inst.getName()}: {name} has no flavor")
        if match.group(2) == flavor:
            continue
        master = db.findMaster(match.group(1) + flavor)
        if master is None:
            sys.exit(f"clock_trunk: no master {match.group(1) + flavor}")
        lines.append(f"{inst.getName()} {master.getName()}\n")
    with open(swaps, "w") as stream:
        stream.writelines(lines)
    print(f"clock_trunk: {len(found)} trunk buffers to {len(roots)} tree roots "
          f"({', '.join(root.getName() for root in roots)}), {len(lines)} to swap")
    for line in lines:
        print("  " + line.rstrip())


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
