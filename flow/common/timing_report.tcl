# Stage timing report: setup at the slow corner, hold at the fast one

proc write_timing_report {report} {
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set hold_wns [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]

  set file [open $report w]
  puts $file "setup_wns [format %.1f $setup_wns]"
  puts $file "setup_tns [format %.1f $setup_tns]"
  puts $file "hold_wns [format %.1f $hold_wns]"
  puts $file "hold_tns [format %.1f $hold_tns]"
  puts $file "setup_violations [sta::endpoint_violation_count max]"
  puts $file "hold_violations [sta::endpoint_violation_count min]"
  puts $file "slew_violations [sta::max_slew_violation_count]"
  puts $file "capacitance_violations [sta::max_capacitance_violation_count]"
  close $file

  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 20 -format end
    report_checks -path_delay min -group_path_count 20 -format end
    report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1
    report_clock_skew
    report_check_types -max_slew -max_capacitance -violators
  }
  set paths [open $report.paths w]
  puts $paths $text
  close $paths
}
