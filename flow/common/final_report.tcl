# Timing of the final level on extracted wires, one corner a session as sign-off times it
# (setup at the slow corner, hold at the fast one), with the port paths by group
#
# One session for both corners chooses one reference register for the port budgets of both,
# which on the grade's tile lay 2.1 ps from the slow corner's mean arrival.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source [file join [file dirname [info script]] wire_rc.tcl]

# Extraction as the routed report takes it (routed_report.tcl)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $::env(REPORT).spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set file [open $::env(REPORT) w]
if {$::env(SIDE) eq "max"} {
  puts $file "setup_wns [format %.1f [sta::worst_slack -max]]"
  puts $file "setup_tns [format %.1f [sta::total_negative_slack -max]]"
  puts $file "setup_violations [sta::endpoint_violation_count max]"
  puts $file "slew_violations [sta::max_slew_violation_count]"
  puts $file "capacitance_violations [sta::max_capacitance_violation_count]"
} else {
  puts $file "hold_wns [format %.1f [sta::worst_slack -min]]"
  puts $file "hold_tns [format %.1f [sta::total_negative_slack -min]]"
  puts $file "hold_violations [sta::endpoint_violation_count min]"
}
close $file

source [file join [file dirname [info script]] port_paths.tcl]
