# Timing of a saved stage at the slow corner, and its DEF

read_db $::env(RESULTS)/$::env(STAGE).odb
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(RESULTS)/$::env(STAGE).sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "wns [format %.1f [sta::worst_slack -max]]"
puts $report "tns [format %.1f [sta::total_negative_slack -max]]"
close $report

set paths "$::env(REPORT).paths"
report_checks -path_delay max -group_path_count 20 -format summary > $paths
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
report_design_area >> $::env(REPORT)
report_cell_usage >> $::env(REPORT)

write_def $::env(DEF)
