# Bad case of make check-clock-slew-case: a clock transition limit of 0.1 ns,
# which the routed block's clock nets exceed, so the check must report a miss
set_max_transition 0.6 [current_design]
set_max_transition -clock_path 0.1 [all_clocks]
