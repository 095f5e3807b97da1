# Router repair settings, sourced by the flow's hooks before timing repair

# The tile's area counts for less than its clock: the repair's default price of area
# stopped 31 ps short behind the clock tree, 20 closed it. Ends within reach are
# closed even while the worst one misses.
set_opt_config -area_per_period 20 -close_reachable 1
