# Timing and limits repair on extracted wires, behind the detailed route
# The sign-off reads the slow corner at 1.12 times the extracted capacitance
# and the fast one at 0.88, which this extraction does not, so the repair
# aims past zero on both sides.
set setup_margin 0.15
set hold_margin 0.05
source $::env(ROUTED_REPAIR_TCL)
