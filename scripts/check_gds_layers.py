#!/usr/bin/env python3
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("FAIL no klayout module in %s" % sys.executable)
    print("check_gds_layers: cannot run")
    sys.exit(2)

# TARGETS
CHIP_LAYER = "TopMetal2"
LAYER_MAP = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"


def stop(message):
    print("FAIL " + message)
    print("check_gds_layers: cannot run")
    sys.exit(2)


if len(sys.argv) != 2:
    stop("usage: check_gds_layers.py LAYOUT.gds")
gds_path = sys.argv[1]

# LAYER NUMBER
# The map lines read: name, purposes, GDS layer, GDS datatype.
map_path = os.path.join(os.environ.get("PDK_ROOT", ""), LAYER_MAP)
if not os.path.isfile(map_path):
    stop("layer map %s not found (PDK_ROOT is %r)" % (map_path, os.environ.get("PDK_ROOT")))
numbers = set()
for line in open(map_path):
    fields = line.split()
    if len(fields) >= 4 and fields[0] == CHIP_LAYER and fields[-2].isdigit():
        numbers.add(int(fields[-2]))
if len(numbers) != 1:
    stop("layer map %s gives %s the GDS layers %s" % (map_path, CHIP_LAYER, sorted(numbers)))
chip_layer = numbers.pop()

# LAYOUT
if not os.path.isfile(gds_path) or not os.access(gds_path, os.R_OK):
    stop("layout %s not found or not readable" % gds_path)
layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    stop("cannot read %s: %s" % (gds_path, str(error).splitlines()[0]))
if layout.cells() == 0:
    stop("%s holds no cells" % gds_path)
tops = [cell.name for cell in layout.top_cells()]

# SHAPES PER CELL
# Every datatype counts, labels and pins included.
indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == chip_layer]
datatypes = sorted(layout.get_info(index).datatype for index in indexes)
counts = {}
for cell in layout.each_cell():
    count = sum(cell.shapes(index).size() for index in indexes)
    if count:
        counts[cell.name] = count
ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())

# REPORT
if len(tops) > 3:
    tops = tops[:3] + ["and %d more" % (len(tops) - 3)]
print("%s: %d cells, top %s, %s on GDS layer %d" % (gds_path, layout.cells(), ", ".join(tops), CHIP_LAYER, chip_layer))
if ghosts:
    print("cells referenced without layout, not checked: %s" % ", ".join(ghosts))
for name in sorted(counts, key=lambda name: (-counts[name], name)):
    print("FAIL cell %s, %s shapes: %d" % (name, CHIP_LAYER, counts[name]))
if counts:
    flat = 0
    for top in layout.top_cells():
        for index in indexes:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                flat += 1
                iterator.next()
    print("%s shapes: %d in %d cells, %d flat, datatypes %s" % (CHIP_LAYER, sum(counts.values()), len(counts), flat, datatypes))
    print("check_gds_layers: %s shapes in %d cells" % (CHIP_LAYER, len(counts)))
    sys.exit(1)
print("%s shapes: 0" % CHIP_LAYER)
print("check_gds_layers: pass")
