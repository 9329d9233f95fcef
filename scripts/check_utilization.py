#!/usr/bin/env python3
import os
import subprocess
import sys

# Plain Python hands the database over to OpenROAD's own interpreter.
try:
    import odb
except ImportError:
    if len(sys.argv) != 2:
        print("usage: check_utilization.py DATABASE.odb")
        sys.exit(2)
    if not os.path.isfile(sys.argv[1]) or not os.access(sys.argv[1], os.R_OK):
        print("FAIL database %s not found or not readable" % sys.argv[1])
        print("check_utilization: cannot run")
        sys.exit(2)
    script = os.path.abspath(__file__)
    result = subprocess.run(["openroad", "-no_init", "-exit", "-python", script] + sys.argv[1:])
    if result.returncode not in (0, 1, 2):
        print("FAIL OpenROAD stopped (code %d) reading %s" % (result.returncode, sys.argv[1]))
        print("check_utilization: cannot run")
        sys.exit(2)
    sys.exit(result.returncode)

# TARGETS
UTILIZATION_TARGET = 52.0
# The floorplan check's band: a larger miss means the macro plan is redone with the outline.
UTILIZATION_BAND = 6.0
FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_filler")
FILL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
SPARE_PREFIX = "spare_"


def stop(message):
    print("FAIL " + message)
    print("check_utilization: cannot run")
    sys.exit(2)


def simplify(points):
    # Drop the repeated closing point and the collinear points that the
    # core polygon carries at every row.
    points = [point for index, point in enumerate(points) if index == 0 or point != points[index - 1]]
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    corners = []
    for index, point in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % len(points)]
        cross = (point[0] - before[0]) * (after[1] - point[1]) - (point[1] - before[1]) * (after[0] - point[0])
        if cross != 0:
            corners.append(point)
    return corners


def polygon_area(points):
    total = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def inside(point, polygon):
    # Points on an edge count as inside.
    x, y = point
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1):
            if (x1 - x0) * (y - y0) == (y1 - y0) * (x - x0):
                return True
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


# DATABASE
if len(sys.argv) != 2:
    stop("usage: check_utilization.py DATABASE.odb")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    stop("%s holds no block" % sys.argv[1])
block = chip.getBlock()
micron = block.getDbUnitsPerMicron()

# CORE
# The core polygon is taken from the database and held to its rows, which
# must span its bounding box and lie inside it.
die = simplify([(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()])
core = simplify([(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()])
# Row boxes come from the origin and sites, because the boxes that odb hands
# back are never freed and each one prints a warning at exit.
rows = []
for row in block.getRows():
    x, y = row.getOrigin()
    site = row.getSite()
    if row.getDirection() != "HORIZONTAL":
        stop("row %s is not horizontal" % row.getName())
    rows.append((x, y, x + (row.getSiteCount() - 1) * row.getSpacing() + site.getWidth(), y + site.getHeight()))
if len(die) < 4 or len(core) < 4:
    stop("no die or core polygon")
if not rows:
    stop("no rows")
row_extent = (min(box[0] for box in rows), min(box[1] for box in rows),
              max(box[2] for box in rows), max(box[3] for box in rows))
core_extent = (min(x for x, _ in core), min(y for _, y in core), max(x for x, _ in core), max(y for _, y in core))
if row_extent != core_extent:
    stop("rows span %s, core polygon %s" % (row_extent, core_extent))
for x0, y0, x1, y1 in rows:
    for corner in ((x0, y0), (x1, y1), (x0, y1), (x1, y0)):
        if not inside(corner, core):
            stop("a row at (%.2f, %.2f) lies outside the core" % (x0 / micron, y0 / micron))
for corner in core:
    if not inside(corner, die):
        stop("core corner (%.2f, %.2f) lies outside the die" % (corner[0] / micron, corner[1] / micron))
die_area = polygon_area(die) / micron ** 2
core_area = polygon_area(core) / micron ** 2

# CELLS AND MACROS
# Fill, decap and tap cells add no area to the design. Spares are counted
# apart from the standard cells, and their area is used.
cell_count = 0
cell_area = 0.0
spare_count = 0
spare_area = 0.0
macro_count = 0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / micron ** 2
    if master.isBlock():
        macro_count += 1
        macro_area += area
    elif inst.getName().startswith(SPARE_PREFIX):
        spare_count += 1
        spare_area += area
    elif not master.getName().startswith(FILL_PREFIXES) and master.getType() not in FILL_TYPES:
        cell_count += 1
        cell_area += area
if cell_count == 0:
    stop("%s holds no standard cells" % sys.argv[1])

# REPORT
utilization = 100 * (cell_area + spare_area + macro_area) / core_area
print("die %s um, %.0f um2" % ([(x / micron, y / micron) for x, y in die], die_area))
print("core %s um, %.0f um2 in %d rows" % ([(x / micron, y / micron) for x, y in core], core_area, len(rows)))
print("standard cells %d, %.0f um2, spares %d, %.0f um2, macros %d, %.0f um2"
      % (cell_count, cell_area, spare_count, spare_area, macro_count, macro_area))
print("utilization %.1f%% (target %.0f%%, band %.0f to %.0f%%)" % (
    utilization, UTILIZATION_TARGET, UTILIZATION_TARGET - UTILIZATION_BAND, UTILIZATION_TARGET + UTILIZATION_BAND))
if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_BAND:
    print("FAIL utilization %.1f%% is more than %.0f points from %.0f%%" % (utilization, UTILIZATION_BAND, UTILIZATION_TARGET))
    print("check_utilization: 1 violation")
    sys.exit(1)
print("check_utilization: pass")
