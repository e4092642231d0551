# openroad -python -exit south_pins.py DATABASE OUTPUT
# DATABASE is an .odb, or a .def read over the platform's technology LEF

import os
import sys

import odb

LINKS = ["request", "commit", "fabric", "snoop", "snoop_response", "grant", "walk", "fill"]
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/asap7/lef/asap7_tech_1x_201209.lef")

database, output = sys.argv[1:3]

if not os.path.isfile(database):
    sys.exit(f"FAIL south pins: {database} missing")

db = odb.dbDatabase.create()
if database.endswith(".def"):
    odb.read_lef(db, TECH_LEF)
    odb.read_def(db.getTech(), database)
else:
    odb.read_db(db, database)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"FAIL south pins: no design in {database}")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def link_of(name):
    found = [link for link in LINKS if name.startswith(link + "_")]
    return max(found, key=len) if found else None


def edge_of(box):
    distance = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distance, key=distance.get)


# signal pins by their placed shapes
pins = []
failures = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
    if not shapes:
        failures.append(f"pin {bterm.getName()} has no shape")
        continue
    box = bterm.getBBox()
    layers = "/".join(sorted({shape.getTechLayer().getName() for shape in shapes}))
    x = (box.xMin() + box.xMax()) / 2 / dbu
    pins.append((bterm.getName(), link_of(bterm.getName()), edge_of(box), x, layers))

south = sorted((pin for pin in pins if pin[2] == "south"), key=lambda pin: (pin[3], pin[0]))
for name, link, edge, x, layers in pins:
    if link and edge != "south":
        failures.append(f"{name} of the {link} link is on the {edge} edge")
for name, link, edge, x, layers in south:
    if link is None:
        failures.append(f"{name} at x {x:.3f} belongs to no link")
present = {pin[1] for pin in south}
for link in LINKS:
    if link not in present:
        failures.append(f"no pin of the {link} link on the south edge")

# every link's pins in one run, the runs in the mesh stop's order
known = [pin for pin in south if pin[1]]
for west, east in zip(known, known[1:]):
    if LINKS.index(east[1]) < LINKS.index(west[1]):
        failures.append(f"{east[1]} pin {east[0]} at x {east[3]:.3f} lies east of "
                        f"{west[1]} pin {west[0]} at x {west[3]:.3f}, out of the link order")

for failure in failures:
    print(f"FAIL south pins: {failure}")
if failures:
    print(f"FAIL south pins: {len(failures)} {'problem' if len(failures) == 1 else 'problems'} in {database}, "
          "links must run west to east " + ", ".join(LINKS))
    sys.exit(1)

for link in LINKS:
    xs = [pin[3] for pin in south if pin[1] == link]
    print(f"south pins {link}: {len(xs)} pins, x {min(xs):.3f} to {max(xs):.3f}")

with open(output, "w") as out:
    out.write(f"# south edge pins of {block.getName()} west to east, written by flow/scripts/south_pins.py\n")
    out.write(f"# from {os.path.abspath(database)}\n")
    out.write(f"# die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, x is the pin centre in um from the die's "
              "west edge\n")
    out.write(f"{'link':<16s} {'pin':<28s} {'x':>9s}  layer\n")
    for name, link, edge, x, layers in south:
        out.write(f"{link:<16s} {name:<28s} {x:9.3f}  {layers}\n")
print(f"PASS south pins: {len(south)} pins in the order {' '.join(LINKS)}, written to {output}")
