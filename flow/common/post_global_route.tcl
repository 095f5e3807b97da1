# Timing on global-route wires, before detailed routing
source [file join [file dirname [info script]] timing_report.tcl]
write_timing_report $::env(REPORTS_DIR)/grt_timing.rpt
