# REVISION B
# The ECO repairs revision A's flow constraints, scan enable free, with the
# automotive grade's hold uncertainty and transition limit.
source constraints/flow.sdc
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
