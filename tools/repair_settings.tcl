# Router repair settings, sourced by the flow's hooks before timing repair

# The tile's area counts for less than its clock: the repair's default price of area
# stopped 31 ps short behind the clock tree, 20 closed it. Ends within reach are
# closed even while the worst one misses.
# A level may set its own price (REPAIR_AREA_PER_PERIOD): where power counts, a lower
# price has the repair buffer less and swap thresholds more.
set area_per_period [expr {[info exists ::env(REPAIR_AREA_PER_PERIOD)] ? $::env(REPAIR_AREA_PER_PERIOD) : 20}]
set_opt_config -area_per_period $area_per_period -close_reachable 1
