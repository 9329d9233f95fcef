"""Revision B against revision A: changed cells, macros and grid.

    openroad -python -exit scripts/revb_compare.py A.odb B.odb OUT.rst [--counts-only]

Counts the standard cells that revision B added, resized, moved or removed,
against revision A's standard cells without fill, taps, antenna diodes and
spares, and holds every macro's master, place and orientation, every spare's
master, place, orientation and connections, and every shape of the supply
grid (wires and vias of VDD and VSS) equal to revision A's. Exit 1 on a
macro, spare or grid difference or more than 4% of cells changed, exit 2 if
a database can't be read.
"""
import os
import sys

import odb

LEFT_OUT = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp", "sg13g2_tap")
SPARE_PREFIX = "spare_"
SHARE = 0.04


def load(path):
    if not os.path.isfile(path):
        print(f"revb_compare: cannot read {path}")
        sys.exit(2)
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        print(f"revb_compare: cannot read {path}")
        sys.exit(2)
    return db.getChip().getBlock()


def cells(block):
    found, macros, spares = {}, {}, {}
    for inst in block.getInsts():
        master = inst.getMaster()
        place = (*inst.getLocation(), inst.getOrient())
        if master.isBlock():
            macros[inst.getName()] = (master.getName(), *place)
        elif inst.getName().startswith(SPARE_PREFIX):
            pins = tuple(sorted((iterm.getMTerm().getName(), iterm.getNet().getName() if iterm.getNet() else "")
                                for iterm in inst.getITerms()))
            spares[inst.getName()] = (master.getName(), *place, pins)
        elif not master.getName().startswith(LEFT_OUT):
            found[inst.getName()] = (master.getName(), *place)
    return found, macros, spares


def grid(block):
    shapes = set()
    for net in block.getNets():
        if not net.isSpecial() or net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    shapes.add((net.getName(), "via", via.getName() if via else "?", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                else:
                    shapes.add((net.getName(), box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    block_a, block_b = load(argv[1]), load(argv[2])
    cells_a, macros_a, spares_a = cells(block_a)
    cells_b, macros_b, spares_b = cells(block_b)
    added = sorted(set(cells_b) - set(cells_a))
    removed = sorted(set(cells_a) - set(cells_b))
    common = set(cells_a) & set(cells_b)
    resized = sorted(name for name in common if cells_a[name][0] != cells_b[name][0])
    moved = sorted(name for name in common if cells_a[name][0] == cells_b[name][0] and cells_a[name][1:] != cells_b[name][1:])
    changed = len(added) + len(resized) + len(moved)
    share = changed / len(cells_a)

    macro_faults = []
    for name in sorted(set(macros_a) | set(macros_b)):
        if macros_a.get(name) != macros_b.get(name):
            macro_faults.append(f"{name}: {macros_a.get(name)} -> {macros_b.get(name)}")
    spare_faults = []
    for name in sorted(set(spares_a) | set(spares_b)):
        if spares_a.get(name) != spares_b.get(name):
            spare_faults.append(f"spare {name}: {spares_a.get(name)} -> {spares_b.get(name)}")
    grid_a, grid_b = grid(block_a), grid(block_b)
    grid_faults = [f"only in A: {shape}" for shape in sorted(grid_a - grid_b)[:20]] + \
                  [f"only in B: {shape}" for shape in sorted(grid_b - grid_a)[:20]]

    added_masters = {}
    for name in added:
        added_masters[cells_b[name][0]] = added_masters.get(cells_b[name][0], 0) + 1
    lines = [
        ".. list-table:: Cells changed against revision A",
        "   :header-rows: 1",
        "",
        "   * - count",
        "     - cells",
        f"   * - revision A's standard cells (fill, taps, antenna diodes, spares left out)\n     - {len(cells_a):,}",
        f"   * - added\n     - {len(added):,}",
        f"   * - resized\n     - {len(resized):,}",
        f"   * - moved (same cell, new place or orientation)\n     - {len(moved):,}",
        f"   * - removed\n     - {len(removed):,}",
        f"   * - (added + resized + moved) / revision A's\n     - {share:.2%} (limit {SHARE:.0%})",
        f"   * - spares in revision A, in revision B\n     - {len(spares_a):,}, {len(spares_b):,}",
        f"   * - spares changed (cell, place or connections)\n     - {len(spare_faults):,}",
        "",
        "Added cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(added_masters.items())) + ".",
        "",
        f"Macros compared: {len(macros_a)}, differing: {len(macro_faults)}. "
        f"Grid shapes compared: {len(grid_a):,} in A, {len(grid_b):,} in B, differing: {len(grid_a ^ grid_b):,}.",
        "",
    ]
    text = "\n".join(lines)
    print(text)
    for fault in macro_faults + spare_faults[:20] + grid_faults:
        print("revb_compare: " + fault)
    with open(argv[3], "w") as out:
        out.write(text)
    failed = bool(macro_faults or spare_faults or grid_faults or share > SHARE or not macros_a or not grid_a)
    print(f"revb_compare: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


sys.exit(main(sys.argv))
