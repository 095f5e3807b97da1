# Repair on extracted wires after detailed routing, hook of the detailed-route step
#
# Each round repairs setup and hold on extracted parasitics, routes the changed nets
# again and keeps the round only if it gained. Estimates for the rounds use the flow's
# own wire values.
source $::env(REPAIR_SETTINGS_TCL)
source $::env(LAYER_PARASITICS_FILE)

# Margins (ps) come from the level's settings, 2 and 4 where it gives none
set setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 2}]
set hold_margin [expr {[info exists ::env(ROUTED_HOLD_MARGIN)] ? $::env(ROUTED_HOLD_MARGIN) : 4}]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
