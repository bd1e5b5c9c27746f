# Bad case of make check-clock-slew-case: a grade that sets no clock
# transition limit, so the check has no limit to judge by and must give no figure
set_max_transition 0.6 [current_design]
