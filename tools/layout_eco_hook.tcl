# Hook of the routed timing ECO (flow/eco.tcl sources the file that LAYOUT_ECO_HOOK names).
# The repair prices cell area against slack; at its default it took back every move on the top's
# last paths at -0.06 ns with 22% of the rows free, and its own message names 10 to 30.
set_opt_config -area_per_period 30
