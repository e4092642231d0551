"""Apply the ECO's threshold voltage swaps of clock buffers to its database.

eco_flavors.py DATABASE SWAPS

The ECO chooses the levels' clock buffer flavors again after its extraction
(clock_levels.tcl, fine_clock_levels) and lists them as "instance master"
lines, since the database was written before extraction. A swap keeps the
cell's footprint and pins, so the routed wires and the extracted parasitics
stay valid; a master of another size is refused.
"""

import sys

import odb


def box(mterm):
    rect = mterm.getBBox()
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


def main(database, swaps):
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None:
        sys.exit(f"eco_flavors: cannot read {database}")
    block = db.getChip().getBlock()
    count = 0
    with open(swaps) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"eco_flavors: {swaps}:{number}: not 'instance master': {line.rstrip()}")
            inst = block.findInst(fields[0])
            master = db.findMaster(fields[1])
            if inst is None or master is None:
                sys.exit(f"eco_flavors: {swaps}:{number}: no instance or master {line.rstrip()}")
            old = inst.getMaster()
            if (old.getWidth(), old.getHeight()) != (master.getWidth(), master.getHeight()):
                sys.exit(f"eco_flavors: {fields[0]}: {master.getName()} has another footprint than {old.getName()}")
            for mterm in old.getMTerms():
                other = master.findMTerm(mterm.getName())
                if other is None or box(other) != box(mterm):
                    sys.exit(f"eco_flavors: {fields[0]}: pin {mterm.getName()} differs in {master.getName()}")
            inst.swapMaster(master)
            count += 1
    odb.write_db(db, database)
    print(f"eco_flavors: {count} clock buffers swapped in {database}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
