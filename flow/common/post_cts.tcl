# Timing repair behind the clock tree
#
# The port budgets count from the mean clock arrival at the registers, which exists
# only once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}

# Clock gates whose registers take their clock late on purpose: a buffer after the gate
foreach {gate master} [expr {[info exists ::env(CLOCK_GATE_DELAYS)] ? $::env(CLOCK_GATE_DELAYS) : ""}] {
  set inst [[ord::get_db_block] findInst $gate]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $gate]]
  }
  if {$inst eq "NULL"} {
    error "post_cts.tcl: no clock gate $gate"
  }
  set net_name [[[$inst findITerm GCLK] getNet] getName]
  insert_buffer -buffer_cell $master -net [get_nets [string map {[ \\[ ] \\]} $net_name]] \
    -buffer_name clock_delay_[regsub -all {[^A-Za-z0-9]+} $gate _]
  puts "post_cts: $master after $gate"
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] timing_report.tcl]
write_timing_report $::env(REPORTS_DIR)/cts_timing.rpt
