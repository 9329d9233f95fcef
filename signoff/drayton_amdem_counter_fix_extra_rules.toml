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

[files]
synth = "build/counter_fix/synth/drayton_amdem.v"
odb = "build/counter_fix/final.odb"
gds = "build/counter_fix/final.gds"

# DECKS
# The kit's main and extra rules on revision A's counter fix layout. Only the DRC check
# is run from this file.
[decks]
extra_rules = true

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/scan_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
