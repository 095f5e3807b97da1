# Port budgets for the repair on routed wires, hook after detailed routing
#
# As on the global routes (port_budgets.tcl), the constraints are read again once the wires
# are extracted, so that the port budgets count from the routed tree's mean arrival. The
# routed repair follows.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set budgets_spef $::env(RESULTS_DIR)/5_2_route_budgets.spef
write_spef $budgets_spef
read_spef $budgets_spef

set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
puts "routed_port_budgets: constraints read again on the routed wires"

source $::env(ROUTED_REPAIR_TCL)
