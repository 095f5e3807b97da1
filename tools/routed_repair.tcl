# Repair on extracted wires after detailed routing, hook of the detailed-route step
#
# Each round repairs setup and hold on extracted parasitics, routes the changed nets
# again and keeps the round only if it gained. Estimates for the rounds use the flow's
# own wire values.
source $::env(REPAIR_SETTINGS_TCL)
source $::env(LAYER_PARASITICS_FILE)

repair_routed_timing -setup_margin 2 -hold_margin 4 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
