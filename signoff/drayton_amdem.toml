include = [
  "signoff/drayton_amdem.limits.toml",
  "signoff/drayton_amdem.power.toml",
  "signoff/drayton_amdem.common.toml",
]
design = "design.json"
# The flat block has about 70,000 cells on 7.3 mm2 of die, so every tool
# gets four times its usual time.
patience = 4

[files]
synth = "build/synth/drayton_amdem.v"
odb = "build/pnr/final.odb"
gds = "build/pnr/final.gds"

# DECKS
# Over 10,000 cells a release run leaves out the kit's extra rules, and so
# does this run. They run on the same layout in a run of their own
# ("make drc-extra-rules", about 2.4 hours).
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/scan_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
