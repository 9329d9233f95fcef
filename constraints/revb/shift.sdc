# REVISION B
# Revision A's shift constraints with the automotive grade's hold uncertainty
# and transition limit.
source constraints/shift.sdc
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
