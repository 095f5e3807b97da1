# Timing of the routed level on extracted wires, setup at the slow corner and hold at the fast one
#
# This runs in OpenROAD on the routed DEF, with the extraction and timer that sign-off uses.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source [file join [file dirname [info script]] wire_rc.tcl]

# Cut resistances
# The technology LEF gives the vias none, and extraction reads them from the layers, so
# each cut gets the platform's value in ohms, as sign-off's extraction does.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The timer takes extracted parasitics only from a SPEF file.
set spef $::env(REPORT).spef
write_spef $spef
read_spef $spef

# The constraints are read as sign-off reads them, after the tree, so the port budgets
# count from the routed tree's mean arrival and not from the one that the tree step saw.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] timing_report.tcl]
write_timing_report $::env(REPORT)

# Nets that the router left open
set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
set file [open $::env(REPORT) a]
puts $file "unrouted_nets $open_nets"
close $file
