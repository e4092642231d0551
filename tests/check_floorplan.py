#!/usr/bin/env python3
# check_floorplan.py LEVEL DATABASE
# check_floorplan.py --expect-fail CASE.json

import json
import os
import re
import sys
import tomllib

# the database is read through OpenROAD's own Python
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", *sys.argv])

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SOUTH_ORDER = ["request_", "commit_", "fabric_", "snoop_", "snoop_response_", "grant_", "walk_", "fill_"]
UTILIZATION_TOLERANCE = 0.02
CHANNEL_LIMIT = 12.0
SOUTH_BAND_LIMIT = 12.0
SENSOR_OFFSET_LIMIT = 15.0
SENSOR_KEEPOUT = 5.0
# the specification asks for about 1.2:1; the floorplan script lands within
# 0.02 of it, and the band lets a partition view a few grid steps off the
# derivation pass while the first pass's shapes (1.57 and 1.72) fail
ASPECT_RATIO = (1.1, 1.3)

PIN_SIDES = {
    "iotlb_bank": [("*", "east")],
    "prefetch_tracker": [
        ("commit_* fabric_* snoop_* grant_*", "south"),
        ("alloc_* replay_hold result0_* clk rst_n scan_*", "west"),
        ("result1_*", "east"),
        ("result2_* result3_* done_* prefetch_stop", "north"),
    ],
    "caladesi_iopt": [
        ("clk rst_n sensor_clk sensor_rst_n scan_*", "west"),
        ("*", "south"),
    ],
}

ORIENTATIONS = {
    "iotlb_bank": [("*data0_ram*", "MY"), ("*data1_ram*", "R0"), ("*tag_ram*", "MY")],
    "caladesi_iopt": [("u_bank0", "R0"), ("u_bank1", "MY"), ("u_bank2", "MX"),
                      ("u_bank3", "R180"), ("u_tracker", "R0"), ("u_sensor", "R0")],
}


def settings(level):
    values = {}
    for path in ("flow/common.mk", f"flow/{level}/config.mk"):
        for line in open(os.path.join(ROOT, path)):
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), m.group(0)),
                                                match.group(2))
    return values


def die_area_goal():
    with open(os.path.join(ROOT, "signoff/caladesi_iopt.limits.toml"), "rb") as limits:
        goals = tomllib.load(limits).get("goal", [])
    return next(goal["max"] for goal in goals if goal["figure"] == "die_area_um2")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return (um(block, rect.xMin()), um(block, rect.yMin()), um(block, rect.xMax()), um(block, rect.yMax()))


def union_area(boxes):
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(b, limit):
    clipped = (max(b[0], limit[0]), max(b[1], limit[1]), min(b[2], limit[2]), min(b[3], limit[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def matches(name, patterns):
    return any(re.fullmatch(p.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), name)
               for p in patterns.split())


def pin_side(block, bterm):
    die = box(block, block.getDieArea())
    pin_box = box(block, bterm.getBBox())
    distance = {"west": pin_box[0] - die[0], "east": die[2] - pin_box[2],
                "south": pin_box[1] - die[1], "north": die[3] - pin_box[3]}
    return min(distance, key=distance.get)


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def check_utilization(block, config, report):
    target = float(config["TARGET_UTILIZATION"])
    halo_x = float(config["MACRO_ROWS_HALO_X"])
    halo_y = float(config["MACRO_ROWS_HALO_Y"])
    core = box(block, block.getCoreArea())
    cells = 0.0
    blocked = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            b = box(block, inst.getBBox())
            blocked.append(clip((b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y), core))
        elif not master.getName().startswith(("FILLER", "DECAP")):
            cells += um(block, master.getWidth()) * um(block, master.getHeight())
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            blocked.append(clip(box(block, blockage.getBBox()), core))
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area([b for b in blocked if b])
    utilization = cells / free
    report("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1%} of {free:.0f} um2 free, target {target:.0%}")


def check_layers(block, config, report):
    top = config["MAX_ROUTING_LAYER"]
    expected = "M7" if block.getName() == "caladesi_iopt" else "M6"
    report("routing_layers", top == expected, f"MAX_ROUTING_LAYER {top}, expected {expected}")
    high = [b.getName() for b in signal_bterms(block)
            for pin in b.getBPins() for shape in pin.getBoxes()
            if LAYERS.index(shape.getTechLayer().getName()) > LAYERS.index(top)]
    report("pin_layers", not high, f"{len(high)} pins above {top}" + (f", e.g. {high[0]}" if high else ""))


def check_pin_sides(block, level, report):
    wrong = []
    for bterm in signal_bterms(block):
        name = bterm.getName()
        side = next(side for patterns, side in PIN_SIDES[level] if matches(name, patterns))
        if pin_side(block, bterm) != side:
            wrong.append(f"{name} on {pin_side(block, bterm)}, not {side}")
    report("pin_sides", not wrong, f"{len(wrong)} pins on the wrong side" + (f", e.g. {wrong[0]}" if wrong else ""))


def check_south_order(block, level, report):
    order = SOUTH_ORDER if level == "caladesi_iopt" else SOUTH_ORDER[1:6]
    spans = []
    for prefix in order:
        xs = [box(block, b.getBBox())[0] for b in signal_bterms(block)
              if b.getName().startswith(prefix)
              and not (prefix == "snoop_" and b.getName().startswith("snoop_response_"))]
        spans.append((prefix, min(xs), max(xs)) if xs else (prefix, None, None))
    missing = [p for p, low, _ in spans if low is None]
    crossed = [f"{a[0]} and {b[0]}" for a, b in zip(spans, spans[1:])
               if a[1] is not None and b[1] is not None and a[2] >= b[1]]
    report("south_order", not missing and not crossed,
           "links west to east: " + " ".join(p.rstrip("_") for p in order)
           + (f"; missing {missing}" if missing else "") + (f"; out of order {crossed}" if crossed else ""))


def check_orientation(block, level, report):
    wrong = []
    for pattern, orientation in ORIENTATIONS.get(level, []):
        insts = [i for i in block.getInsts() if i.getMaster().isBlock() and matches(i.getName(), pattern)]
        if len(insts) != 1:
            wrong.append(f"{pattern}: {len(insts)} macros")
        elif insts[0].getOrient() != orientation:
            wrong.append(f"{insts[0].getName()} {insts[0].getOrient()}, not {orientation}")
    if level == "prefetch_tracker":
        orientations = sorted(i.getOrient() for i in block.getInsts() if i.getMaster().isBlock())
        if orientations != ["MY", "R0"]:
            wrong.append(f"register files {orientations}, not one R0 and one MY")
    report("macro_orientation", not wrong, "; ".join(wrong) or "as planned")


def check_aspect_ratio(block, report):
    die = box(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    report("aspect_ratio", ASPECT_RATIO[0] <= ratio <= ASPECT_RATIO[1],
           f"die {width:.3f} x {height:.3f} um, {ratio:.3f}:1 against {ASPECT_RATIO[0]} to {ASPECT_RATIO[1]}, "
           f"{width * height:,.0f} um2 against the die area goal of {die_area_goal():,.0f} um2")


def check_top_geometry(block, report):
    die = box(block, block.getDieArea())
    parts = {i.getName(): box(block, i.getBBox()) for i in block.getInsts()
             if i.getName() in ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_tracker")}
    gaps = {
        "u_bank0|u_tracker": parts["u_tracker"][0] - parts["u_bank0"][2],
        "u_tracker|u_bank1": parts["u_bank1"][0] - parts["u_tracker"][2],
        "u_bank0|u_bank2": parts["u_bank2"][1] - parts["u_bank0"][3],
        "u_bank1|u_bank3": parts["u_bank3"][1] - parts["u_bank1"][3],
        "west|u_bank0": parts["u_bank0"][0] - die[0],
        "u_bank1|east": die[2] - parts["u_bank1"][2],
        "u_bank2|north": die[3] - parts["u_bank2"][3],
    }
    wide = [f"{k} {v:.2f}" for k, v in gaps.items() if v > CHANNEL_LIMIT or v < 0]
    report("channels", not wide, f"widest {max(gaps.values()):.2f} um" + (f"; {wide}" if wide else ""))
    band = min(parts[n][1] for n in ("u_bank0", "u_bank1", "u_tracker")) - die[1]
    report("south_band", band <= SOUTH_BAND_LIMIT, f"{band:.2f} um")
    south = {"u_bank0": "SW", "u_bank1": "SE", "u_bank2": "NW", "u_bank3": "NE"}
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    misplaced = [n for n, corner in south.items()
                 if ((parts[n][0] + parts[n][2]) / 2 > centre[0]) != (corner[1] == "E")
                 or ((parts[n][1] + parts[n][3]) / 2 > centre[1]) != (corner[0] == "N")]
    report("partition_corners", not misplaced, f"misplaced {misplaced}" if misplaced else "SW SE NW NE")

    sensor = block.findInst("u_sensor")
    body = box(block, sensor.getBBox())
    offset = ((((body[0] + body[2]) / 2 - centre[0]) ** 2 + ((body[1] + body[3]) / 2 - centre[1]) ** 2) ** 0.5)
    report("sensor_centre", offset <= SENSOR_OFFSET_LIMIT, f"{offset:.2f} um from the die centre")
    keepout = (body[0] - SENSOR_KEEPOUT, body[1] - SENSOR_KEEPOUT, body[2] + SENSOR_KEEPOUT, body[3] + SENSOR_KEEPOUT)
    covers = lambda b: b[0] <= keepout[0] + 1e-3 and b[1] <= keepout[1] + 1e-3 \
        and b[2] >= keepout[2] - 1e-3 and b[3] >= keepout[3] - 1e-3
    hard = any(not k.isSoft() and covers(box(block, k.getBBox())) for k in block.getBlockages())
    layers = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
              if covers(box(block, o.getBBox()))}
    inside = [i.getName() for i in block.getInsts() if not i.getMaster().isBlock() and i.isPlaced()
              and clip(box(block, i.getBBox()), keepout)]
    missing = sorted(set(LAYERS[:5]) - layers)
    report("sensor_keepout", hard and not missing and not inside,
           f"placement blockage {'present' if hard else 'missing'}, routing blockages missing on {missing or 'none'}, "
           f"{len(inside)} cells inside")

    own = {i.getNet().getName() for i in sensor.getITerms() if i.getNet() is not None
           and (i.getNet().getSigType() not in ("POWER", "GROUND") or i.getNet().getName() == "VDD_SENSOR")}
    intruders = {}
    for net in block.getNets():
        if net.getName() in own:
            continue
        for layers_used, shape_box in net_shapes(block, net):
            if layers_used & set(LAYERS[:5]) and clip(shape_box, keepout):
                intruders[net.getName()] = intruders.get(net.getName(), 0) + 1
    report("sensor_keepout_wires", not intruders,
           f"{sum(intruders.values())} shapes of {len(intruders)} other nets on M1 to M5 within "
           f"{SENSOR_KEEPOUT:g} um of the sensor" + (f", e.g. {sorted(intruders)[:3]}" if intruders else ""))


def via_layers(via):
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


# routed and special wires of a net, each as its metal layers and its box
def net_shapes(block, net):
    wire = net.getWire()
    if wire is not None:
        paths, path, step = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    yield via_layers(via), box(block, shape)
                else:
                    yield {shape.getTechLayer().getName()}, box(block, shape)
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                yield via_layers(via), box(block, sbox)
            else:
                yield {sbox.getTechLayer().getName()}, box(block, sbox)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return net.getName()
        inst = source.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif name.startswith(("BUF", "INV")):
            net = inst.findITerm("A").getNet()
        else:
            return net.getName()
    return ""


def next_scan_input(net, depth=6):
    # repair may put buffers between a flop and the next scan input
    frontier = [net]
    for _ in range(depth):
        buffered = []
        for current in frontier:
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                master = iterm.getInst().getMaster().getName()
                if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
                    return iterm
                if master.startswith("BUF"):
                    output = iterm.getInst().findITerm("Y").getNet()
                    if output is not None:
                        buffered.append(output)
        frontier = buffered
    return None


def check_scan(block, config, report):
    limit = int(config["MAX_SCAN_CHAIN"])
    chains = []
    for bterm in block.getBTerms():
        if not re.fullmatch(r"scan_in\[\d+\]", bterm.getName()) or bterm.getNet() is None:
            continue
        flops, net, seen = [], bterm.getNet(), set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            following = next_scan_input(net)
            if following is None:
                break
            flops.append(following.getInst())
            net = following.getInst().findITerm("QN").getNet()
        if flops:
            chains.append((bterm.getName(), flops))
    scanned = {f.getName() for _, flops in chains for f in flops}
    loose = [i.getName() for i in block.getInsts()
             if i.getMaster().getName().startswith("SDF") and i.getName() not in scanned]
    long_chains = [f"{n} {len(f)}" for n, f in chains if len(f) > limit]
    mixed = [n for n, f in chains if len({clock_root(x.findITerm("CLK")) for x in f}) > 1]
    synchronizer_end = [n for n, f in chains if "first_stage" in f[-1].getName()]
    report("scan_chains", chains and not loose and not long_chains and not mixed and not synchronizer_end,
           f"{len(chains)} chains, longest {max((len(f) for _, f in chains), default=0)} flops, "
           f"{len(loose)} flops outside a chain, {len(mixed)} chains with two clocks, "
           f"{len(synchronizer_end)} ending on a synchronizer")


def run(level, database, change=None):
    config = settings(level)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    if change:
        apply_change(block, change)

    results = {}

    def report(name, passed, detail):
        results[name] = bool(passed)
        print(f"{'PASS' if passed else 'FAIL'} {level} {name}: {detail}")

    # utilization is taken after scan insertion and before timing repair, at global placement
    if level != "caladesi_iopt":
        early = os.path.join(os.path.dirname(database), "3_3_place_gp.odb")
        if os.path.exists(early) and os.path.basename(database) != "3_3_place_gp.odb":
            early_db = odb.dbDatabase.create()
            odb.read_db(early_db, early)
            early_block = early_db.getChip().getBlock()
            if change:
                apply_change(early_block, change)
            check_utilization(early_block, config, report)
        else:
            check_utilization(block, config, report)
    check_layers(block, config, report)
    check_pin_sides(block, level, report)
    if level != "iotlb_bank":
        check_south_order(block, level, report)
    check_orientation(block, level, report)
    if level == "caladesi_iopt":
        check_aspect_ratio(block, report)
        check_top_geometry(block, report)
    check_scan(block, config, report)
    return results


def apply_change(block, change):
    dbu = block.getDbUnitsPerMicron()
    if "die_area" in change:
        x0, y0, x1, y1 = (int(round(v * dbu)) for v in change["die_area"])
        block.setDieArea(odb.Rect(x0, y0, x1, y1))
    if "core_area" in change:
        x0, y0, x1, y1 = (int(round(v * dbu)) for v in change["core_area"])
        block.setCoreArea(odb.Rect(x0, y0, x1, y1))
    if "swap_pins" in change:
        first, second = (block.findBTerm(n) for n in change["swap_pins"])
        first.rename("swapped_pin")
        second.rename(change["swap_pins"][0])
        first.rename(change["swap_pins"][1])
    for name, orientation in change.get("orientation", {}).items():
        inst = block.findInst(name)
        inst.setPlacementStatus("PLACED")
        inst.setOrient(orientation)
    if "keepout_cell" in change or "keepout_wire" in change:
        body = block.findInst("u_sensor").getBBox()
        margin = int(round(SENSOR_KEEPOUT / 2 * dbu))
    if "keepout_cell" in change:
        inst = next(i for i in block.getInsts()
                    if not i.getMaster().isBlock() and matches(i.getName(), change["keepout_cell"]))
        inst.setLocation(body.xMin() - margin - inst.getMaster().getWidth(), body.yMin())
        inst.setPlacementStatus("PLACED")
    if "keepout_wire" in change:
        net = block.findNet(change["keepout_wire"]["net"])
        layer = block.getDataBase().getTech().findLayer(change["keepout_wire"]["layer"])
        wire = net.getWire()
        encoder = odb.dbWireEncoder()
        if wire is None:
            encoder.begin(odb.dbWire.create(net))
        else:
            encoder.append(wire)
        encoder.newPath(layer, "ROUTED")
        height = (body.yMin() + body.yMax()) // 2
        encoder.addPoint(body.xMin() - margin, height)
        encoder.addPoint(body.xMax() + margin, height)
        encoder.end()


def main():
    if sys.argv[1] == "--expect-fail":
        case = json.load(open(sys.argv[2]))
        results = run(case["level"], os.path.join(ROOT, case["database"]), case["change"])
        caught = results.get(case["fails"]) is False
        print(f"{'PASS' if caught else 'FAIL'} case {os.path.basename(sys.argv[2])}: "
              f"{case['fails']} {'failed as expected' if caught else 'did not fail'}")
        sys.exit(0 if caught else 1)
    results = run(sys.argv[1], sys.argv[2])
    sys.exit(0 if all(results.values()) else 1)


main()
