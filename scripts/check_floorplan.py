#!/usr/bin/env python3
import glob
import math
import os
import re
import subprocess
import sys

# Plain Python hands the database over to OpenROAD's own interpreter.
try:
    import odb
except ImportError:
    script = os.path.abspath(__file__)
    result = subprocess.run(["openroad", "-no_init", "-exit", "-python", script] + sys.argv[1:])
    sys.exit(result.returncode if result.returncode else 0)

# TARGETS
UTILIZATION_TARGET = 52.0
UTILIZATION_BAND = 6.0
MACRO_SPACING = 30.0
PIN_KEEPOUT = 40.0
SIDE_KEEPOUT = 10.0
DIE = [(0, 0), (2460, 0), (2460, 1476), (3690, 1476), (3690, 2460), (0, 2460)]
NOTCH = (2460, 0, 3690, 1476)
MACROS = [
    ("*ring0*", "RM_IHPSG13_1P_2048x64_c2_bm_bist", 30, 1803, "R0"),
    ("*ring1*", "RM_IHPSG13_1P_2048x64_c2_bm_bist", 845, 1803, "R0"),
    ("*estimate*", "RM_IHPSG13_1P_2048x64_c2_bm_bist", 1660, 1803, "R0"),
    ("*ring2*", "RM_IHPSG13_1P_2048x64_c2_bm_bist", 30, 30, "MX"),
    ("*threshold*", "RM_IHPSG13_1P_64x64_c2_bm_bist", 1046, 30, "MX"),
    ("*mask*", "RM_IHPSG13_1P_512x32_c2_bm_bist", 1930, 30, "MX"),
    ("*bank0*", "RM_IHPSG13_2P_256x32_c2_bm_bist", 2967, 1506, "MX"),
    ("*bank1*", "RM_IHPSG13_2P_256x32_c2_bm_bist", 2967, 2293, "R0"),
    ("*spectrum*", "RM_IHPSG13_1P_256x32_c2_bm_bist", 1700, 1410, "R0"),
]
# Port name patterns and the edge each must sit on: x or y, the edge's
# coordinate, and the span along it.
SIDES = [
    ("smp_*", "x", 2460, (0, 1476)),
    ("clk", "x", 2460, (0, 1476)),
    ("rst_n", "x", 2460, (0, 1476)),
    ("llr_*", "y", 2460, (0, 3690)),
    ("apb_*", "x", 0, (0, 2460)),
    ("scan_*", "x", 0, (0, 2460)),
    ("test_mode", "x", 0, (0, 2460)),
    ("pclk", "x", 0, (0, 2460)),
    ("presetn", "x", 0, (0, 2460)),
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SPARE_MIX = {
    "inv_2": 2, "nand2_2": 2, "nor2_2": 2, "a21oi_1": 1, "o21ai_1": 1, "a21o_2": 1,
    "mux2_2": 1, "xor2_1": 1, "buf_4": 1, "sdfrbp_1": 1, "tiehi": 1, "tielo": 1,
}
SPARE_ORIGIN = (60, 61)                             # lattice origin of the spare clusters
SPARE_PITCH = 200.0                                 # over the standard-cell rows
SPARE_ROW_SHARE = 0.5                               # of a tile, for the tile to need a cluster
CONTROL_REACH = 100.0                               # from a control-unit cell to a cluster centre
CONTROL_UNITS = ["u_regfile.", "u_apb_slave.", "u_scheduler.", "u_ingest.", "u_engine.u_pass.u_llr_out."]

failures = {}


def fail(message, kind=None):
    # Only the first ten of a kind are printed, then their count.
    kind = kind or message
    failures.setdefault(kind, []).append(message)
    if len(failures[kind]) <= 10:
        print("FAIL " + message)


def glob_match(pattern, name):
    return re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), name) is not None


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


if len(sys.argv) < 2:
    sys.exit("usage: check_floorplan.py DATABASE.odb")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


def box_um(box):
    return (box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron)


# OUTLINE
die_points = [(p.getX() / micron, p.getY() / micron) for p in block.getDieAreaPolygon().getPoints()]
if set(die_points) != set(DIE):
    fail("die outline %s, planned %s" % (die_points, DIE))
core_points = [(p.getX() / micron, p.getY() / micron) for p in block.getCoreAreaPolygon().getPoints()]
core_area = polygon_area(core_points)

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
found = {}
for pattern, master, x, y, orient in MACROS:
    matches = [inst for inst in macros if inst.getMaster().getName() == master and glob_match(pattern, inst.getName())]
    if len(matches) != 1:
        fail("macro %s of %s: %d instances match" % (pattern, master, len(matches)))
        continue
    inst = matches[0]
    found[inst.getName()] = inst
    box = box_um(inst.getBBox())
    if abs(box[0] - x) > 0.001 or abs(box[1] - y) > 0.001:
        fail("%s at (%.3f, %.3f), planned (%g, %g)" % (inst.getName(), box[0], box[1], x, y))
    if inst.getOrient() != orient:
        fail("%s orientation %s, planned %s" % (inst.getName(), inst.getOrient(), orient))
    if not inst.getPlacementStatus() in ("LOCKED", "FIRM"):
        fail("%s is %s, not fixed" % (inst.getName(), inst.getPlacementStatus()))
for inst in macros:
    if inst.getName() not in found:
        fail("macro %s is not in the plan" % inst.getName())
placed = list(found.values())
for i, first in enumerate(placed):
    a = box_um(first.getBBox())
    if overlap(a, NOTCH):
        fail("%s lies in the notch" % first.getName())
    for second in placed[i + 1:]:
        b = box_um(second.getBBox())
        gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
        if gap < MACRO_SPACING - 0.001:
            fail("%s and %s stand %.2f um apart" % (first.getName(), second.getName(), gap))

# KEEP-OUTS
# Pins are on the macro's bottom edge in R0, so on the top edge in MX.
keepouts = []
for inst in placed:
    x0, y0, x1, y1 = box_um(inst.getBBox())
    bottom = PIN_KEEPOUT if inst.getOrient() == "R0" else SIDE_KEEPOUT
    top = PIN_KEEPOUT if inst.getOrient() == "MX" else SIDE_KEEPOUT
    keepouts.append((inst.getName(), (x0 - SIDE_KEEPOUT, y0 - bottom, x1 + SIDE_KEEPOUT, y1 + top)))
for inst in cells:
    if not inst.isPlaced():
        fail("cell %s is not placed" % inst.getName(), "unplaced")
        continue
    box = box_um(inst.getBBox())
    if overlap(box, NOTCH):
        fail("cell %s lies in the notch" % inst.getName(), "notch")
    for name, keepout in keepouts:
        if overlap(box, keepout):
            fail("cell %s inside the keep-out of %s" % (inst.getName(), name), "keep-out")

# UTILIZATION
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / micron ** 2
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / micron ** 2
utilization = 100 * (cell_area + macro_area) / core_area
print("core %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%% (target %.0f%%)"
      % (core_area, cell_area, macro_area, utilization, UTILIZATION_TARGET))
if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_BAND:
    fail("utilization %.1f%% is more than %.0f points from %.0f%%" % (utilization, UTILIZATION_BAND, UTILIZATION_TARGET))

# PIN SIDES AND LAYERS
for bterm in block.getBTerms():
    name = bterm.getName()
    pins = list(bterm.getBPins())
    if not pins:
        fail("port %s has no pin" % name)
        continue
    if bterm.getSigType() in ("POWER", "GROUND"):
        for pin in pins:
            for box in pin.getBoxes():
                if box.getTechLayer().getName() != SUPPLY_PIN_LAYER:
                    fail("supply pin %s on %s" % (name, box.getTechLayer().getName()))
        continue
    base = name.split("[")[0]
    rules = [rule for rule in SIDES if glob_match(rule[0], base)]
    if not rules:
        fail("port %s has no planned side" % name)
        continue
    _, axis, edge, span = rules[0]
    for pin in pins:
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            if layer not in SIGNAL_LAYERS:
                fail("port %s on %s" % (name, layer))
            x0, y0, x1, y1 = box_um(box)
            along = (y0, y1) if axis == "x" else (x0, x1)
            on_edge = (x0 <= edge <= x1) if axis == "x" else (y0 <= edge <= y1)
            if not on_edge or along[0] < span[0] or along[1] > span[1]:
                fail("port %s at (%.2f, %.2f) is off its edge %s = %g" % (name, x0, y0, axis, edge))

# ROUTING LAYERS
for net in block.getNets():
    special = net.getSigType() in ("POWER", "GROUND")
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None and layer.getName() == CHIP_LAYER:
                fail("supply net %s has a wire on %s" % (net.getName(), CHIP_LAYER))
                break
    wire = net.getWire()
    if wire is not None and not special:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > 0 and layer.getName() not in SIGNAL_LAYERS:
                fail("signal net %s routed on %s" % (net.getName(), layer.getName()))
                break

# Every routing setting of the flow must keep signals at or below Metal5.
flow_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts")
settings = []
for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
    for line in open(path):
        match = re.search(r"set_routing_layers.*-signal\s+(\S+)-(\S+)", line)
        if match:
            settings.append((os.path.basename(path), match.group(2)))
if not settings:
    fail("no set_routing_layers -signal in the flow scripts")
for path, top in settings:
    if top not in SIGNAL_LAYERS:
        fail("%s routes signals up to %s" % (path, top))

# SPARES
# Clusters by name (spare_NNN_<kind>_<k>), each with its two tie nets.
spare_name = re.compile(r"spare_(\d+)_(\w+)_(\d+)")
clusters = {}
for inst in cells:
    if not inst.getName().startswith("spare_"):
        continue
    match = spare_name.fullmatch(inst.getName())
    if not match or match.group(2) not in SPARE_MIX or inst.getMaster().getName() != "sg13g2_" + match.group(2):
        fail("spare %s of %s is not in the cluster mix" % (inst.getName(), inst.getMaster().getName()), "spare mix")
        continue
    clusters.setdefault("spare_" + match.group(1), []).append((match.group(2), inst))
spare_count = sum(len(members) for members in clusters.values())
spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for members in clusters.values() for _, inst in members) / micron ** 2
print("spares %d clusters, %d cells, %.0f um2 (%.1f%% of the cell area)"
      % (len(clusters), spare_count, spare_area, 100 * spare_area / cell_area if cell_area else 0))
if not clusters:
    fail("no spare clusters")

centres = []
for cluster, members in sorted(clusters.items()):
    for kind, number in SPARE_MIX.items():
        found_kind = sum(1 for member, _ in members if member == kind)
        if found_kind != number:
            fail("cluster %s holds %d %s, planned %d" % (cluster, found_kind, kind, number), "spare mix")
    boxes = [box_um(inst.getBBox()) for _, inst in members]
    centres.append((cluster, (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                    (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))

    # Fixed and untouchable, inputs on the cluster's own tie nets, outputs open
    ties = {"high": block.findNet(cluster + "_high"), "low": block.findNet(cluster + "_low")}
    for side, net in ties.items():
        if net is None:
            fail("cluster %s has no tie net %s_%s" % (cluster, cluster, side), "spare ties")
        elif not net.isDoNotTouch():
            fail("tie net %s is not do-not-touch" % net.getName(), "spare ties")
    own_nets = {net.getName() for net in ties.values() if net is not None}
    own_insts = {inst.getName() for _, inst in members}
    for net in ties.values():
        if net is None:
            continue
        strangers = [iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
                     for iterm in net.getITerms() if iterm.getInst().getName() not in own_insts]
        if strangers or list(net.getBTerms()):
            fail("tie net %s reaches %s" % (net.getName(), ", ".join(strangers) or "a port"), "spare ties")
        if net.getSigType() == "CLOCK":
            fail("tie net %s is a clock net" % net.getName(), "spare ties")
    for kind, inst in members:
        if inst.getPlacementStatus() not in ("LOCKED", "FIRM"):
            fail("spare %s is %s, not fixed" % (inst.getName(), inst.getPlacementStatus()), "spare status")
        if not inst.isDoNotTouch():
            fail("spare %s is not do-not-touch" % inst.getName(), "spare status")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.getSigType() in ("POWER", "GROUND"):
                if net is None:
                    fail("spare supply pin %s/%s is open" % (inst.getName(), iterm.getMTerm().getName()), "spare supply")
                continue
            pin = inst.getName() + "/" + iterm.getMTerm().getName()
            if iterm.isInputSignal():
                if net is None or net.getName() not in own_nets:
                    fail("spare input %s on %s, not on its tie nets" % (pin, net.getName() if net else "nothing"), "spare pins")
            elif kind in ("tiehi", "tielo"):
                expected = cluster + ("_high" if kind == "tiehi" else "_low")
                if net is None or net.getName() != expected:
                    fail("tie %s drives %s, not %s" % (pin, net.getName() if net else "nothing", expected), "spare pins")
            elif net is not None and (len(list(net.getITerms())) > 1 or list(net.getBTerms())):
                fail("spare output %s drives net %s" % (pin, net.getName()), "spare pins")

# Pitch over the rows. Each tile is centred on a point of the lattice, and
# only rows outside macros and placement blockages count as its area.
rows = [box_um(row.getBBox()) for row in block.getRows()]
obstacles = [box_um(inst.getBBox()) for inst in macros] + [box_um(blockage.getBBox()) for blockage in block.getBlockages()]
core_box = box_um(block.getCoreArea())
half = SPARE_PITCH / 2
tiles = 0
empty_tiles = 0
y = SPARE_ORIGIN[1]
while y <= core_box[3]:
    x = SPARE_ORIGIN[0]
    while x <= core_box[2]:
        tile = (x - half, y - half, x + half, y + half)
        row_area = 0.0
        for row in rows:
            height = min(row[3], tile[3]) - max(row[1], tile[1])
            if height <= 0:
                continue
            pieces = [(max(row[0], tile[0]), min(row[2], tile[2]))]
            for box in obstacles:
                if box[1] < row[3] and box[3] > row[1]:
                    pieces = [piece for start, end in pieces
                              for piece in ((start, min(end, box[0])), (max(start, box[2]), end))]
            row_area += height * sum(end - start for start, end in pieces if end > start)
        if row_area >= SPARE_ROW_SHARE * SPARE_PITCH ** 2:
            tiles += 1
            if not any(tile[0] <= cx <= tile[2] and tile[1] <= cy <= tile[3] for _, cx, cy in centres):
                empty_tiles += 1
                fail("tile at (%g, %g), %.0f%% rows, holds no spare cluster" % (x, y, 100 * row_area / SPARE_PITCH ** 2), "spare pitch")
        x += SPARE_PITCH
    y += SPARE_PITCH
print("spare tiles of %g um at least %.0f%% rows: %d, without a cluster: %d"
      % (SPARE_PITCH, 100 * SPARE_ROW_SHARE, tiles, empty_tiles))

# Reach over the control units, from each cell's centre
for unit in CONTROL_UNITS:
    farthest = 0.0
    unit_cells = 0
    for inst in cells:
        if not inst.getName().startswith(unit):
            continue
        unit_cells += 1
        box = box_um(inst.getBBox())
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min((math.hypot(cx - sx, cy - sy) for _, sx, sy in centres), default=float("inf"))
        farthest = max(farthest, distance)
        if distance > CONTROL_REACH:
            fail("control cell %s is %.0f um from the nearest spare cluster" % (inst.getName(), distance), "reach of " + unit[:-1])
    print("spares near %s: %d cells, farthest %.0f um from a cluster centre (limit %g um)"
          % (unit[:-1], unit_cells, farthest, CONTROL_REACH))
    if unit_cells == 0:
        fail("control unit %s has no cells" % unit[:-1])

if failures:
    for kind, messages in failures.items():
        if len(messages) > 10:
            print("FAIL %d in all of: %s" % (len(messages), kind))
    print("check_floorplan: %d violations" % sum(len(messages) for messages in failures.values()))
    sys.exit(1)
print("check_floorplan: pass")
