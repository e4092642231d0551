# Runs in the flow's environment (make ... run RUN_SCRIPT=floorplan.py) and
# writes WORK_HOME/floorplan.mk, with its derivation beside it in floorplan.txt.

import math
import os
import re

import odb

ROW_HEIGHT = 0.27
X_GRID = 0.432
Y_GRID = 2.16
CORE_MARGIN = 1.08
TOP_MARGIN = 2.16
TAP_DISTANCE = 25.0
BANK = "iotlb_bank"
TRACKER = "prefetch_tracker"
TOP = "caladesi_iopt"

SCAN_TWIN = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}


def setting(name):
    return float(os.environ[name])


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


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


def macro_size(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()), microns(block, master.getHeight())


class Partition:
    def __init__(self, level, synth_odb, target):
        self.level = level
        self.target = target
        self.halo = setting("MACRO_ROWS_HALO_X")
        if not os.path.exists(synth_odb):
            raise SystemExit(f"floorplan: no synthesis of {level} at {synth_odb}")
        db = odb.dbDatabase.create()
        odb.read_db(db, synth_odb)
        block = db.getChip().getBlock()
        tap = find_master(db, os.environ["TAP_CELL_NAME"])
        self.tap_area = master_area(block, tap)

        self.area = 0.0
        self.count = 0
        self.flops = 0
        self.scan_delta = 0.0
        self.macros = []
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                width, height = macro_size(block, inst)
                self.macros.append((inst.getName(), master.getName(), width, height))
                continue
            area = master_area(block, master)
            self.area += area
            self.count += 1
            twin = scan_twin(db, master.getName())
            if twin:
                self.flops += 1
                self.scan_delta += master_area(block, twin) - area
        self.macros.sort()
        self.scanned = self.area + self.scan_delta

    def taps(self, core_width, core_height):
        rows = math.floor(core_height / ROW_HEIGHT)
        per_row = 2 + math.floor(core_width / TAP_DISTANCE)
        return rows * per_row * self.tap_area

    def blocked(self, core_height):
        width, height = self.macros[0][2], self.macros[0][3]
        if self.level == BANK:
            # data0 flush with the west edge, data1 and the tag array back to back
            tall = min(height + 2 * self.halo, core_height)
            return (width + self.halo) * tall + (2 * width + 2 * self.halo) * tall
        # both register files back to back, flush with the south edge
        return (2 * width + 2 * self.halo) * (height + self.halo)

    # the narrowest die that holds the cells at the target for a die height
    def width_for(self, die_height):
        core_height = die_height - 2 * CORE_MARGIN
        blocked = self.blocked(core_height)
        core_width = (self.scanned / self.target + blocked) / core_height
        for _ in range(6):
            taps = self.taps(core_width, core_height)
            core_width = ((self.scanned + taps) / self.target + blocked) / core_height
        return snap_up(core_width + 2 * CORE_MARGIN, X_GRID)

    def describe(self, die_width, die_height, lines):
        core_width = die_width - 2 * CORE_MARGIN
        core_height = die_height - 2 * CORE_MARGIN
        taps = self.taps(core_width, core_height)
        blocked = self.blocked(core_height)
        free = core_width * core_height - blocked
        lines.append(f"{self.level}: {self.count} cells, {self.area:.1f} um2 as synthesized")
        lines.append(f"  {self.flops} flops to scan: +{self.scan_delta:.1f} um2, {self.scanned:.1f} um2")
        for name, master, width, height in self.macros:
            lines.append(f"  macro {name} {master} {width:.2f} x {height:.2f}")
        lines.append(f"  taps about {taps:.1f} um2; macros and {self.halo} um halos block {blocked:.1f} um2")
        lines.append(f"  core needed at {self.target:.0%}: ({self.scanned:.1f} + {taps:.1f}) / {self.target}"
                     f" + {blocked:.1f} = {(self.scanned + taps) / self.target + blocked:.1f} um2")
        lines.append(f"  die {die_width:.3f} x {die_height:.3f}, core {core_width:.3f} x {core_height:.3f}")
        lines.append(f"  utilization {(self.scanned + taps) / free:.1%} of {free:.1f} um2 free")


def sensor_size():
    text = open(os.environ["SENSOR_LEF"]).read()
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    return float(found.group(1)), float(found.group(2))


class Outline:
    def __init__(self):
        self.channel = setting("CHANNEL_WIDTH")
        self.band = setting("SOUTH_BAND")
        self.keepout = setting("SENSOR_KEEPOUT")
        self.gap = setting("SENSOR_GAP")
        self.offset_limit = setting("SENSOR_OFFSET_LIMIT")
        self.aspect = setting("TOP_ASPECT_RATIO")
        self.sensor_width, self.sensor_height = sensor_size()

    def die(self, bank_width, bank_height, tracker_width):
        width = 2 * bank_width + tracker_width + 2 * self.channel + 2 * TOP_MARGIN
        height = self.band + 2 * bank_height + self.channel + 2 * TOP_MARGIN
        return width, height

    # the sensor sits on the tracker's north edge, so its centre rises with the tracker
    def sensor_centre_y(self, tracker_height):
        return TOP_MARGIN + self.band + tracker_height + self.gap + self.keepout + self.sensor_height / 2

    def tallest_tracker(self, bank_height):
        height = self.die(0.0, bank_height, 0.0)[1]
        highest = height / 2 + self.offset_limit - self.sensor_centre_y(0.0)
        # one row of slack, since the sensor's origin is snapped to the rows
        return snap_down(highest - ROW_HEIGHT, Y_GRID)

    def candidate(self, bank, tracker, bank_height):
        tracker_height = self.tallest_tracker(bank_height)
        bank_width = bank.width_for(bank_height)
        tracker_width = tracker.width_for(tracker_height)
        width, height = self.die(bank_width, bank_height, tracker_width)
        return {
            "bank": (bank_width, bank_height),
            "tracker": (tracker_width, tracker_height),
            "die": (width, height),
            "ratio": width / height,
            "offset": self.sensor_centre_y(tracker_height) - height / 2,
        }

    # bank heights on the placement grid, from the SRAM column upwards; the
    # die ratio falls as the banks grow taller, and the nearest to the target wins
    def solve(self, bank, tracker, lines):
        lowest = snap_up(bank.macros[0][3] + 2 * bank.halo + 2 * CORE_MARGIN, Y_GRID)
        candidates = [self.candidate(bank, tracker, lowest + step * Y_GRID) for step in range(120)]
        best = min(candidates, key=lambda c: abs(c["ratio"] - self.aspect))
        index = candidates.index(best)
        if index in (0, len(candidates) - 1):
            raise SystemExit(f"floorplan: no bank height gives {self.aspect}:1, nearest {best['ratio']:.3f}")

        lines.append(f"outline at {self.aspect}:1 from the banks at {bank.target:.0%} "
                     f"and the tracker at {tracker.target:.0%}")
        lines.append(f"  die width  2 Wb + Wt + 2 x {self.channel} + 2 x {TOP_MARGIN}")
        lines.append(f"  die height {self.band} + 2 Hb + {self.channel} + 2 x {TOP_MARGIN}")
        lines.append(f"  sensor centre {TOP_MARGIN} + {self.band} + Ht + {self.gap} + {self.keepout}"
                     f" + {self.sensor_height / 2} within {self.offset_limit} um of the die centre,"
                     f" so Ht is the grid step below Hb - "
                     f"{self.sensor_centre_y(0.0) - self.die(0, 0, 0)[1] / 2 - self.offset_limit:.2f} - {ROW_HEIGHT}")
        lines.append(f"  {'Hb':>8s} {'Wb':>8s} {'Ht':>8s} {'Wt':>8s} {'W':>8s} {'H':>8s} {'ratio':>6s}"
                     f" {'area':>8s} {'sensor':>7s}")
        for choice in candidates[max(0, index - 2):index + 3]:
            mark = "  <-" if choice is best else ""
            lines.append(f"  {choice['bank'][1]:8.3f} {choice['bank'][0]:8.3f} {choice['tracker'][1]:8.3f}"
                         f" {choice['tracker'][0]:8.3f} {choice['die'][0]:8.3f} {choice['die'][1]:8.3f}"
                         f" {choice['ratio']:6.3f} {choice['die'][0] * choice['die'][1]:8.0f}"
                         f" {choice['offset']:7.2f}{mark}")
        return best


def level_synthesis(level):
    return os.environ[f"SYNTH_ODB_{level.upper()}"]


def partitions():
    bank = Partition(BANK, level_synthesis(BANK), setting("BANK_UTILIZATION"))
    tracker = Partition(TRACKER, level_synthesis(TRACKER), setting("TRACKER_UTILIZATION"))
    return bank, tracker


def size_partition(level, lines):
    bank, tracker = partitions()
    outline = Outline()
    best = outline.solve(bank, tracker, lines)
    lines.append("")
    own = bank if level == BANK else tracker
    die_width, die_height = best["bank"] if level == BANK else best["tracker"]
    own.describe(die_width, die_height, lines)
    die = (0.0, 0.0, die_width, die_height)
    core = (CORE_MARGIN, CORE_MARGIN, die_width - CORE_MARGIN, die_height - CORE_MARGIN)
    return die, core


def size_top(block, lines):
    outline = Outline()
    bank_width, bank_height = macro_size(block, block.findInst("u_bank0"))
    tracker_width, tracker_height = macro_size(block, block.findInst("u_tracker"))

    # the outline the partitions were derived for, against the views they wrote
    bank, tracker = partitions()
    best = outline.solve(bank, tracker, lines)
    lines.append("")
    for name, view, derived in (("bank", (bank_width, bank_height), best["bank"]),
                                ("tracker", (tracker_width, tracker_height), best["tracker"])):
        agree = "as derived" if all(abs(a - b) < 1e-3 for a, b in zip(view, derived)) else \
            f"derived {derived[0]:.3f} x {derived[1]:.3f}"
        lines.append(f"caladesi_iopt: {name} view {view[0]:.3f} x {view[1]:.3f}, {agree}")

    width, height = outline.die(bank_width, bank_height, tracker_width)
    offset = outline.sensor_centre_y(tracker_height) - height / 2
    lines.append(f"  width 2 x {bank_width:.3f} + {tracker_width:.3f} + 2 x {outline.channel}"
                 f" + 2 x {TOP_MARGIN} = {width:.3f}")
    lines.append(f"  height {outline.band} + 2 x {bank_height:.3f} + {outline.channel}"
                 f" + 2 x {TOP_MARGIN} = {height:.3f}")
    lines.append(f"  ratio {width / height:.3f}, area {width * height:.0f} um2,"
                 f" sensor centre {offset:.2f} um from the die centre")
    die = (0.0, 0.0, width, height)
    core = (TOP_MARGIN, TOP_MARGIN, width - TOP_MARGIN, height - TOP_MARGIN)
    return die, core


def main():
    level = os.environ["DESIGN_NAME"]
    out_dir = os.environ["WORK_HOME"]
    lines = []
    if level == TOP:
        db = odb.dbDatabase.create()
        odb.read_db(db, os.path.join(os.environ["RESULTS_DIR"], "1_synth.odb"))
        die, core = size_top(db.getChip().getBlock(), lines)
    else:
        die, core = size_partition(level, lines)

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
