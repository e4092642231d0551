# $PYTHON_EXE handoff_gds.py TOP.gds TOP.lef PARTITION.lef... SENSOR.lef

import re
import sys

import klayout.db as db

INSTANCES = {"iotlb_bank": 4, "prefetch_tracker": 1, "droop_sensor": 1}
# the sensor's layout belongs to its own team, and the block holds only its abstract
EMPTY_ALLOWED = {"droop_sensor"}

gds, *lefs = sys.argv[1:]
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL handoff gds: {text}")


def lef_size(path):
    text = open(path).read()
    found = re.search(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if found is None:
        raise SystemExit(f"FAIL handoff gds: no MACRO with a SIZE in {path}")
    return found.group(1), (float(found.group(2)), float(found.group(3)))


sizes = dict(lef_size(path) for path in lefs)
layout = db.Layout()
layout.read(gds)

tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    fail(f"{len(tops)} top cells ({' '.join(tops)}), expected one")
top = layout.top_cell()


def size_of(cell):
    box = cell.dbbox()
    return round(box.width(), 3), round(box.height(), 3)


# the top against its own view
if top.name not in sizes:
    fail(f"top cell {top.name} has no LEF among the views")
elif size_of(top) != sizes[top.name]:
    fail(f"{top.name} measures {size_of(top)[0]} x {size_of(top)[1]} um, its LEF {sizes[top.name][0]} x "
         f"{sizes[top.name][1]}")

# partitions and sensor placed in the top, each as large as its view
placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    placed[name] = placed.get(name, 0) + instance.size()
for name, count in INSTANCES.items():
    cell = layout.cell(name)
    if placed.get(name, 0) != count:
        fail(f"{placed.get(name, 0)} instances of {name} in {top.name}, expected {count}")
    if cell is None:
        continue
    if name not in sizes:
        fail(f"no LEF of {name} among the views")
    if cell.is_empty() or cell.bbox().empty():
        if name in EMPTY_ALLOWED:
            print(f"handoff gds: {name} is an empty cell, for its own team's layout")
        else:
            fail(f"{name} is empty, its GDS was not merged")
        continue
    if name in sizes and size_of(cell) != sizes[name]:
        fail(f"{name} measures {size_of(cell)[0]} x {size_of(cell)[1]} um, its LEF {sizes[name][0]} x "
             f"{sizes[name][1]}")

if failures:
    print(f"FAIL handoff gds: {len(failures)} {'problem' if len(failures) == 1 else 'problems'} in {gds}")
    sys.exit(1)
print(f"PASS handoff gds: {top.name} holds " + ", ".join(f"{count} {name}" for name, count in INSTANCES.items())
      + ", each partition as large as its LEF")
