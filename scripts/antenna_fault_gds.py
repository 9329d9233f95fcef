"""Two small layouts for the fault runs of the strict antenna check.

Each holds one sg13g2_inv_1 whose input pin carries a Metal1 strip of
200 um x 0.33 um (66 um2 over a gate area of 0.2418 um2, a ratio near 273
against the limit of 200). In 'bare' nothing else joins the strip, so the
check must fail on it; in 'guarded' an sg13g2_antennanp sits under the
strip's far end, joined on Metal1, so the check must pass. The cells are
placed from the kit's own layout, read where it lies; nothing of it is
copied into the project.

Usage: antenna_fault_gds.py bare|guarded OUT.gds
"""
import os
import sys

import klayout.db as db

STRIP_UM = (-200.0, 1.52, 0.625, 1.85)   # ends on the inverter's pin A
DIODE_AT_UM = (-200.5, 0.0)              # its Metal1 overlaps the strip's far end


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("bare", "guarded"):
        sys.exit(__doc__)
    kind, out = sys.argv[1], sys.argv[2]
    cells = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(cells)
    top = layout.create_cell("drayton_amdem")
    dbu = layout.dbu
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inverter is None or diode is None:
        sys.exit("antenna_fault_gds: the kit's cell layout lacks sg13g2_inv_1 or sg13g2_antennanp")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    metal1 = layout.layer(8, 0)
    top.shapes(metal1).insert(db.DBox(*STRIP_UM))
    if kind == "guarded":
        x, y = DIODE_AT_UM
        top.insert(db.CellInstArray(diode.cell_index(), db.Trans(int(round(x / dbu)), int(round(y / dbu)))))
    # Only the new top and what it uses are written.
    options = db.SaveLayoutOptions()
    options.clear_cells()
    options.add_cell(top.cell_index())
    layout.write(out, options)
    print(f"antenna_fault_gds: {kind} layout written to {out}")


if __name__ == "__main__":
    main()
