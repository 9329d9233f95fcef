#!/usr/bin/env python3
import os
import subprocess
import sys

# Plain Python hands the database over to OpenROAD's own interpreter.
try:
    import odb
except ImportError:
    if len(sys.argv) != 2:
        print("usage: check_hold_buffers.py DATABASE.odb")
        sys.exit(2)
    if not os.path.isfile(sys.argv[1]) or not os.access(sys.argv[1], os.R_OK):
        print("FAIL database %s not found or not readable" % sys.argv[1])
        print("check_hold_buffers: cannot run")
        sys.exit(2)
    script = os.path.abspath(__file__)
    result = subprocess.run(["openroad", "-no_init", "-exit", "-python", script] + sys.argv[1:])
    if result.returncode not in (0, 1, 2):
        print("FAIL OpenROAD stopped (code %d) reading %s" % (result.returncode, sys.argv[1]))
        print("check_hold_buffers: cannot run")
        sys.exit(2)
    sys.exit(result.returncode)

# TARGETS
HOLD_AREA_LIMIT = 8.0                               # percent of standard-cell area
HOLD_PREFIX = "hold"                                # repair_timing -hold names its buffers so
FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_filler")
FILL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
SPARE_PREFIX = "spare_"                             # spare cells, counted apart


def stop(message):
    print("FAIL " + message)
    print("check_hold_buffers: cannot run")
    sys.exit(2)


# DATABASE
if len(sys.argv) != 2:
    stop("usage: check_hold_buffers.py DATABASE.odb")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    stop("%s holds no block" % sys.argv[1])
block = chip.getBlock()
micron = block.getDbUnitsPerMicron()


def area_um2(master):
    return master.getWidth() * master.getHeight() / micron ** 2


# CELL AREA
# Fill, decap and tap cells carry no logic, and macros and spares are counted
# apart.
cell_count = 0
cell_area = 0.0
spare_count = 0
spare_area = 0.0
hold_count = 0
hold_area = 0.0
hold_masters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getName().startswith(FILL_PREFIXES) or master.getType() in FILL_TYPES:
        continue
    if inst.getName().startswith(SPARE_PREFIX):
        spare_count += 1
        spare_area += area_um2(master)
        continue
    cell_count += 1
    cell_area += area_um2(master)
    if inst.getName().startswith(HOLD_PREFIX):
        hold_count += 1
        hold_area += area_um2(master)
        hold_masters[master.getName()] = hold_masters.get(master.getName(), 0) + 1
if cell_count == 0 or cell_area <= 0:
    stop("%s holds no standard cells" % sys.argv[1])

# REPORT
share = 100 * hold_area / cell_area
for name in sorted(hold_masters):
    print("hold buffers of %s: %d" % (name, hold_masters[name]))
print("hold buffers %d, %.0f um2 of %.0f um2 in %d standard cells, %.2f%% (limit %.0f%%)"
      % (hold_count, hold_area, cell_area, cell_count, share, HOLD_AREA_LIMIT))
print("spares %d, %.0f um2, not counted" % (spare_count, spare_area))
if share >= HOLD_AREA_LIMIT:
    print("FAIL hold buffers take %.2f%% of the standard-cell area" % share)
    print("check_hold_buffers: 1 violation")
    sys.exit(1)
print("check_hold_buffers: pass")
