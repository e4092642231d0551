# Runs in the flow's environment (make ... run RUN_SCRIPT=floorplan.py) and
# writes WORK_HOME/floorplan.mk, with its derivation beside it in floorplan.txt.

import math
import os

import odb

ROW_HEIGHT = 0.27
X_GRID = 0.432
Y_GRID = 2.16
CORE_MARGIN = 1.08
TAP_DISTANCE = 25.0
SRAM_BAND = 7.5
BANK_SRAM_HEIGHT = 84.0
TRACKER_ASPECT = 1.2

SCAN_TWIN = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def master_area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def find_master(db, name):
    for lib in db.getLibs():
        master = lib.findMaster(name)
        if master:
            return master
    return None


def scan_twin(db, name):
    for plain, scan in SCAN_TWIN.items():
        if name.startswith(plain):
            return find_master(db, name.replace(plain, scan, 1))
    return None


def count_cells(db, block):
    cells = {"area": 0.0, "count": 0, "flops": 0, "scan_delta": 0.0, "macros": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            cells["macros"].append(inst)
            continue
        area = master_area(block, master)
        cells["area"] += area
        cells["count"] += 1
        twin = scan_twin(db, master.getName())
        if twin:
            cells["flops"] += 1
            cells["scan_delta"] += master_area(block, twin) - area
    return cells


def tap_area(db, block, core_width, core_height):
    tap = find_master(db, os.environ["TAP_CELL_NAME"])
    rows = math.floor(core_height / ROW_HEIGHT)
    per_row = 2 + math.floor(core_width / TAP_DISTANCE)
    return rows * per_row * master_area(block, tap)


def macro_size(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()), microns(block, master.getHeight())


def bank_blocked(block, macros, halo, core_height):
    # data0 flush with the west edge, data1 and the tag array back to back
    width, height = macro_size(block, macros[0])
    tall = min(height + 2 * halo, core_height)
    return (width + halo) * tall + (2 * width + 2 * halo) * tall


def tracker_blocked(block, macros, halo):
    # both register files back to back, flush with the south edge
    width, height = macro_size(block, macros[0])
    return (2 * width + 2 * halo) * (height + halo)


def size_partition(db, block, level, lines):
    cells = count_cells(db, block)
    target = float(os.environ["TARGET_UTILIZATION"])
    halo = float(os.environ["MACRO_ROWS_HALO_X"])
    macros = sorted(cells["macros"], key=lambda inst: inst.getName())
    scanned = cells["area"] + cells["scan_delta"]

    lines.append(f"{level}: {cells['count']} cells, {cells['area']:.1f} um2 as synthesized")
    lines.append(f"  {cells['flops']} flops to scan: +{cells['scan_delta']:.1f} um2, {scanned:.1f} um2")
    for inst in macros:
        width, height = macro_size(block, inst)
        lines.append(f"  macro {inst.getName()} {inst.getMaster().getName()} {width:.2f} x {height:.2f}")

    if level == "iotlb_bank":
        macro_height = macro_size(block, macros[0])[1]
        die_height = snap_up(macro_height + 2 * SRAM_BAND + 2 * CORE_MARGIN, Y_GRID)
        core_height = die_height - 2 * CORE_MARGIN
        blocked = bank_blocked(block, macros, halo, core_height)
        core_width = (scanned / target + blocked) / core_height
        for _ in range(4):
            taps = tap_area(db, block, core_width, core_height)
            core_width = ((scanned + taps) / target + blocked) / core_height
        die_width = snap_up(core_width + 2 * CORE_MARGIN, X_GRID)
    else:
        # two grid steps lower than a bank, so that the sensor on top of it stays
        # within 15 um of the die centre
        bank_height = snap_up(BANK_SRAM_HEIGHT + 2 * SRAM_BAND + 2 * CORE_MARGIN, Y_GRID) - 2 * Y_GRID
        blocked = tracker_blocked(block, macros, halo)
        core_area = scanned / target + blocked
        for _ in range(4):
            core_height = min(math.sqrt(core_area * TRACKER_ASPECT), bank_height - 2 * CORE_MARGIN)
            core_width = core_area / core_height
            taps = tap_area(db, block, core_width, core_height)
            core_area = (scanned + taps) / target + blocked
        core_height = min(math.sqrt(core_area * TRACKER_ASPECT), bank_height - 2 * CORE_MARGIN)
        die_width = snap_up(core_area / core_height + 2 * CORE_MARGIN, X_GRID)
        die_height = min(snap_up(core_height + 2 * CORE_MARGIN, Y_GRID), bank_height)

    core_width = die_width - 2 * CORE_MARGIN
    core_height = die_height - 2 * CORE_MARGIN
    taps = tap_area(db, block, core_width, core_height)
    free = core_width * core_height - blocked
    lines.append(f"  taps about {taps:.1f} um2; macros and {halo} um halos block {blocked:.1f} um2")
    lines.append(f"  free area at {target:.0%}: ({scanned:.1f} + {taps:.1f}) / {target} + {blocked:.1f}")
    lines.append(f"  die {die_width:.3f} x {die_height:.3f}, core {core_width:.3f} x {core_height:.3f}")
    lines.append(f"  utilization {(scanned + taps) / free:.1%} of {free:.1f} um2 free")
    die = (0.0, 0.0, die_width, die_height)
    core = (CORE_MARGIN, CORE_MARGIN, die_width - CORE_MARGIN, die_height - CORE_MARGIN)
    return die, core


def size_top(block, lines):
    channel = float(os.environ["CHANNEL_WIDTH"])
    band = float(os.environ["SOUTH_BAND"])
    keepout = float(os.environ["SENSOR_KEEPOUT"])
    bank_width, bank_height = macro_size(block, block.findInst("u_bank0"))
    tracker_width, tracker_height = macro_size(block, block.findInst("u_tracker"))
    sensor_width, sensor_height = macro_size(block, block.findInst("u_sensor"))

    width = 2 * bank_width + tracker_width + 2 * channel
    height = band + 2 * bank_height + channel
    sensor_y = band + tracker_height + keepout + sensor_height / 2 + float(os.environ["SENSOR_GAP"])
    offset = abs(sensor_y - height / 2)

    lines.append(f"caladesi_iopt: bank {bank_width:.3f} x {bank_height:.3f}, "
                 f"tracker {tracker_width:.3f} x {tracker_height:.3f}, sensor {sensor_width} x {sensor_height}")
    lines.append(f"  width 2 x {bank_width:.3f} + {tracker_width:.3f} + 2 x {channel} = {width:.3f}")
    lines.append(f"  height {band} + 2 x {bank_height:.3f} + {channel} = {height:.3f}, ratio {width / height:.2f}")
    lines.append(f"  sensor centre {offset:.2f} um from the die centre")
    # a margin of one grid step all round keeps the outer rails and their vias inside the die
    margin = Y_GRID
    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)
    core = (margin, margin, width + margin, height + margin)
    lines.append(f"  die {die[2]:.3f} x {die[3]:.3f} with a {margin} um margin round the core")
    return die, core


def main():
    level = os.environ["DESIGN_NAME"]
    synth_odb = os.path.join(os.environ["RESULTS_DIR"], "1_synth.odb")
    out_dir = os.environ["WORK_HOME"]
    db = odb.dbDatabase.create()
    odb.read_db(db, synth_odb)
    block = db.getChip().getBlock()
    lines = []
    if level == "caladesi_iopt":
        die, core = size_top(block, lines)
    else:
        die, core = size_partition(db, block, level, lines)

    text = "".join([
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n",
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n",
    ])
    path = os.path.join(out_dir, "floorplan.mk")
    old = open(path).read() if os.path.exists(path) else ""
    if text != old:
        with open(path, "w") as out:
            out.write(text)
    with open(os.path.join(out_dir, "floorplan.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
