include = [
  "signoff/drayton_amdem.limits.toml",
  "signoff/drayton_amdem.power.toml",
  "signoff/drayton_amdem.common.toml",
]
# The patched copy of the RTL, bench and model, made by make counter-fix-src.
design = "build/counter_fix/src/design.json"
# The flat block has about 70,000 cells on 7.3 mm2 of die, so every tool
# gets four times its usual time.
patience = 4

# The counter fix is a metal-only change of revision B's signed-off layout.
# files.synth is the patched RTL synthesized again.
[files]
synth = "build/counter_fix/synth/drayton_amdem.v"
odb = "build/revb_counter_fix/final.odb"
gds = "build/revb_counter_fix/final.gds"

# DECKS
# Over 10,000 cells a release run leaves out the kit's extra rules, and so
# does this run. They run on the same layout in a run of their own.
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
# A reconnected spare changes only metal and no kept item reports it, so
# the table lists no exception.
[frozen]
start = "build/revb/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "the counter fix reconnects spare cells and the revision field's tie cells in metal only, on revision B's base layers"

# No cell added, removed, moved or resized.
[[goal]]
figure = "changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
