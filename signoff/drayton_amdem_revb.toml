include = [
  "signoff/drayton_amdem.limits.toml",
  "signoff/drayton_amdem.power.toml",
  "signoff/drayton_amdem.common.toml",
]
design = "design.json"
# The flat block has about 70,000 cells on 7.3 mm2 of die, so every tool
# gets four times its usual time.
patience = 4

# Revision B is a timing ECO of revision A's final layout. The RTL, the
# synthesized netlist, macros, pins, grid and clock tree are revision A's.
[files]
synth = "build/synth/drayton_amdem.v"
odb = "build/revb/final.odb"
gds = "build/revb/final.gds"

# DECKS
# Over 10,000 cells a release run leaves out the kit's extra rules, and so
# does this run. They run on the same layout in a run of their own
# ("make drc-extra-rules", about 2.4 hours).
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/revb/func.sdc", "constraints/scan_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revb/shift.sdc"]

# ECO
[frozen]
start = "build/pnr/final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision B only resizes and buffers revision A's routed layout for the tighter hold uncertainty and transition limit"

# Added, resized and moved cells, at most 4% of revision A's 90,413
# standard cells without fill, taps, antenna diodes and spares
# (the cell filter of scripts/revb_compare.py on revision A's final
# database of release 1.10).
[[goal]]
figure = "changed_cells"
value = "cells_added + cells_resized + cells_moved"
max = 3616
