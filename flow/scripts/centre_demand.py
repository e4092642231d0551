import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

import odb

sys.setrecursionlimit(100000)

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("report")
parser.add_argument("--guides")
parser.add_argument("--congestion")
parser.add_argument("--picture")
options = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])
odb_path, report_path = options.odb, options.report
guide_path = options.guides
picture_path = options.picture

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
if block is None:
    sys.exit(f"no block in {odb_path}")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / dbu
height = die.yMax() / dbu

# centre column
centre = width / 2
half_column = 15.0
column_low = centre - half_column
column_high = centre + half_column

out = open(report_path, "w")


def line(text=""):
    print(text)
    out.write(text + "\n")


def clean(name):
    return name.replace("\\", "")


def module_of(inst_name):
    parts = clean(inst_name).split("/")
    if len(parts) == 1:
        return "top"
    if len(parts) > 2 and parts[1].startswith("u_"):
        return parts[0] + "/" + parts[1]
    return parts[0]


def pattern(name):
    name = re.sub(r"\$.*$", "", clean(name))
    return re.sub(r"\[\d+\]", "[*]", name)


def is_buffer(master):
    return re.match(r"^(BUF|HB|INV)", master.getName()) is not None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


# source of a net, found through the buffer tree back to its first logic driver
root_cache = {}


def source_of(net):
    key = net.getName()
    if key in root_cache:
        return root_cache[key]
    current = net
    for _ in range(40):
        driver = driver_of(current)
        if driver is None:
            source = ("port " + pattern(current.getName()), clean(current.getName()))
            break
        inst = driver.getInst()
        if is_buffer(inst.getMaster()):
            upstream = input_net(inst)
            if upstream is None:
                source = ("unresolved", key)
                break
            current = upstream
            continue
        inst_name = clean(inst.getName())
        if re.search(r"/_\d+_$", inst_name):
            cone = sorted(cone_of(current) - {"clk", "reset", "scan_enable"})
            label = "+".join(cone) if len(cone) <= 4 else "+".join(cone[:4]) + "+.."
            source = (module_of(inst_name) + " logic <- " + label, inst_name)
        else:
            source = (pattern(inst_name), inst_name)
        break
    else:
        source = ("unresolved", key)
    root_cache[key] = source
    return source


# registers and ports in the fan-in cone of a logic net, by short name
cone_cache = {}


def short(name):
    name = pattern(name).split("/")[-1]
    return re.sub(r"^g_\w+\[\*\]\.", "", re.sub(r"^g_row.*g_bit\.", "", name))


def cone_of(net):
    key = net.getName()
    if key in cone_cache:
        return cone_cache[key]
    cone_cache[key] = frozenset()
    driver = driver_of(net)
    if driver is None:
        found = frozenset([short(net.getName())])
    elif driver.getInst().getMaster().isSequential() or driver.getInst().getMaster().isBlock():
        found = frozenset([short(driver.getInst().getName())])
    else:
        found = frozenset()
        for iterm in driver.getInst().getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                found = found | cone_of(iterm.getNet())
    cone_cache[key] = found
    return found


# placed pins of every signal net
nets = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    xs = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.isPlaced():
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2 / dbu)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2 / dbu)
    if len(xs) < 2:
        continue
    nets[net.getName()] = (net, min(xs), max(xs))

# crossings and bounding-box demand by source
crossing_nets = defaultdict(int)
crossing_bits = defaultdict(set)
box_demand = defaultdict(float)
total_crossing = 0
total_box = 0.0
for name, (net, low, high) in nets.items():
    group, root = source_of(net)
    if net.getSigType() == "CLOCK" or group.startswith("port clk"):
        group = "clock"
    overlap = max(0.0, min(high, column_high) - max(low, column_low))
    if low < centre < high:
        crossing_nets[group] += 1
        crossing_bits[group].add(root)
        total_crossing += 1
    if overlap > 0:
        demand = overlap / (column_high - column_low)
        box_demand[group] += demand
        total_box += demand

# routed demand from the global route guides, counted at each gcell edge of the column
guide_demand = defaultdict(lambda: defaultdict(float))
edges = 0
if guide_path:
    horizontal = {"M2", "M4", "M6"}
    with open(guide_path) as guides:
        texts = [text.split() for text in guides]
    gcell = min(int(f[2]) - int(f[0]) for f in texts[:5000] if len(f) == 5 and int(f[2]) > int(f[0]))
    low_edge = -(-int(column_low * dbu) // gcell) * gcell
    high_edge = int(column_high * dbu)
    edges = len(range(low_edge, high_edge, gcell))
    name = None
    boundaries = defaultdict(set)
    for fields in texts:
        if len(fields) == 1 and fields[0] not in ("(", ")"):
            name = fields[0]
        elif fields == [")"]:
            if name in nets:
                net = nets[name][0]
                group = "clock" if net.getSigType() == "CLOCK" else source_of(net)[0]
                for layer, positions in boundaries.items():
                    guide_demand[group][layer] += len(positions)
            boundaries = defaultdict(set)
        elif len(fields) == 5 and fields[4] in horizontal:
            x1, y1, x2 = int(fields[0]), int(fields[1]), int(fields[2])
            first = max(low_edge, -(-(x1 + 1) // gcell) * gcell)
            for xb in range(first, min(x2, high_edge), gcell):
                boundaries[fields[4]].add((y1, xb))

# horizontal tracks over the height, before the router's derating
tracks = {}
for layer_name in ("M2", "M4", "M6"):
    pitch = db.getTech().findLayer(layer_name).getPitch() / dbu
    tracks[layer_name] = int(height / pitch)

line(f"design {block.getName()} from {odb_path}")
line(f"die {width:.1f} x {height:.1f} um, centre line x {centre:.1f} um, column {column_low:.1f} to {column_high:.1f} um")
line("horizontal tracks over the height: " + ", ".join(f"{k} {v}" for k, v in tracks.items())
     + f", total {sum(tracks.values())}")
line()
line(f"{'source':90s} {'crossing nets':>14s} {'bits':>6s} {'box demand':>12s}")
for group in sorted(box_demand, key=lambda g: -box_demand[g]):
    if box_demand[group] < 5 and crossing_nets[group] < 5:
        continue
    line(f"{group[:90]:90s} {crossing_nets[group]:14d} {len(crossing_bits[group]):6d} {box_demand[group]:12.0f}")
line(f"{'total':90s} {total_crossing:14d} {sum(len(b) for b in crossing_bits.values()):6d} {total_box:12.0f}")

if guide_path:
    line()
    line(f"routed demand, mean tracks across the column's {edges} gcell edges")
    line(f"{'source':90s} {'M2':>7s} {'M4':>7s} {'M6':>7s} {'total':>7s}")
    totals = defaultdict(float)
    ranked = sorted(guide_demand, key=lambda g: -sum(guide_demand[g].values()))
    for group in ranked:
        values = [guide_demand[group][layer] / edges for layer in ("M2", "M4", "M6")]
        for layer, value in zip(("M2", "M4", "M6"), values):
            totals[layer] += value
        if sum(values) < 5:
            continue
        line(f"{group[:90]:90s} {values[0]:7.0f} {values[1]:7.0f} {values[2]:7.0f} {sum(values):7.0f}")
    line(f"{'total':90s} {totals['M2']:7.0f} {totals['M4']:7.0f} {totals['M6']:7.0f} {sum(totals.values()):7.0f}")

# overflow of the congestion report by 15 um square
if options.congestion:
    squares = defaultdict(int)
    with open(options.congestion) as report:
        overflow = 0
        for text in report:
            found = re.search(r"overflow:(\d+)", text)
            if found:
                overflow = int(found.group(1))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\)", text)
            if found:
                squares[(int(float(found.group(1)) // 15), int(float(found.group(2)) // 15))] += overflow
    line()
    line(f"overflow by 15 um square, total {sum(squares.values())}")
    line("   y  x:" + "".join(f"{int(k * 15):>6d}" for k in range(int(width // 15) + 1)))
    for y in reversed(range(int(height // 15) + 1)):
        line(f"{int(y * 15):4d}    " + "".join(f"{squares[(x, y)]:6d}" for x in range(int(width // 15) + 1)))

# cell area of each module by 15 um column
band = 15.0
bands = int(width // band) + 1
area = defaultdict(lambda: [0.0] * bands)
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith("TAPCELL") or not inst.isPlaced():
        continue
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2 / dbu
    module = "macro" if master.isBlock() else module_of(inst.getName())
    if module.startswith("u_commit/") or module.startswith("u_prefetch/"):
        module = module.split("/")[0]
    area[module][int(x // band)] += master.getWidth() * master.getHeight() / dbu / dbu
    cells.append((module, box))
line()
line("cell area (um2) by module and 15 um column, x from " + " ".join(f"{int(k * band):>6d}" for k in range(bands)))
for module in sorted(area, key=lambda m: -sum(area[m])):
    line(f"{module:24s}" + "".join(f"{value:7.0f}" for value in area[module]))
out.close()

# picture of each module's cells
if picture_path:
    colours = {
        "u_entry_table": (31, 119, 180), "u_allocation": (214, 39, 40), "u_commit": (44, 160, 44),
        "u_snoop": (255, 127, 14), "u_prefetch": (148, 103, 189), "macro": (90, 90, 90),
    }
    scale = 6
    columns, rows = int(width * scale) + 1, int(height * scale) + 1
    pixels = [[(255, 255, 255)] * columns for _ in range(rows)]
    for module, box in cells:
        colour = colours.get(re.split(r"[/.]", module)[0], (200, 200, 200))
        x0, x1 = int(box.xMin() / dbu * scale), int(box.xMax() / dbu * scale)
        y0, y1 = int(box.yMin() / dbu * scale), int(box.yMax() / dbu * scale)
        for y in range(max(0, y0), min(rows, y1 + 1)):
            row = pixels[rows - 1 - y]
            for x in range(max(0, x0), min(columns, x1 + 1)):
                row[x] = colour
    for y in range(rows):
        for x in (int(column_low * scale), int(column_high * scale)):
            pixels[y][x] = (0, 0, 0)
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(picture_path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))
