# REVISION B
# Revision A's functional constraints with the automotive grade's hold
# uncertainty and transition limit.
source constraints/func.sdc
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
