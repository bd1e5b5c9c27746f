# Timing and limits repair on extracted wires, behind the detailed route
# The sign-off reads the slow corner at 1.12 times the extracted capacitance
# and the fast one at 0.88, which this extraction does not, so the repair
# aims past zero on both sides. The trunk ECO and repair behind it move
# clock wires and so skew, which the hold margin must cover too: at 0.05 and
# 0.10 the block with the lane's boundary registers missed hold at the fast
# corner by 43 and 28 ps in sign-off.
# The derivative's levels set ROUTED_HOLD_MARGIN from their own measured
# loss between this repair and the sign-off.
set setup_margin 0.15
set hold_margin 0.15
if { [info exists ::env(ROUTED_HOLD_MARGIN)] } {
  set hold_margin $::env(ROUTED_HOLD_MARGIN)
}
source $::env(ROUTED_REPAIR_TCL)
