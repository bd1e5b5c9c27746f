# Repair on extracted wires by laypnr's repair_routed_timing, which extracts,
# repairs and routes again in rounds; reads setup_margin and hold_margin from
# the routed stage
set rules [file join $::env(PLATFORM_DIR) IHP_rcx_patterns.rules]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt]]
