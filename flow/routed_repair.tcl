# Timing and limits repair on extracted wires, behind the detailed route
# The sign-off reads the slow corner at 1.12 times the extracted capacitance
# and the fast one at 0.88, which this extraction does not, so the repair
# aims past zero on both sides.
set rules [file join $::env(PLATFORM_DIR) IHP_rcx_patterns.rules]
repair_routed_timing -setup_margin 0.15 -hold_margin 0.05 \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt]]
