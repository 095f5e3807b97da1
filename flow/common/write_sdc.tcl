# Mode constraints of a final level, written back with the port budgets resolved

# A corner's constraints are resolved from the final DEF, the rest from the final database.
# The budgets' procedures leave macros out of the mean arrival only where the database
# knows them as blocks.
if {[info exists ::env(DEF)]} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  read_db $::env(ODB)
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}
read_spef $::env(SPEF)

# The constraints measure the clock arrival that the port budgets count from only
# when told that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$::env(RESOLVED) ne ""} {
  write_sdc -no_timestamp $::env(RESOLVED)
}

# Worst slack, overall and at the ports, to compare the two files
set slack [open $::env(SLACK) w]
foreach {check side} {setup max hold min} {
  puts $slack "$check all [format %.3f [worst_slack -$side]]"
  foreach {ports through} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
    set end [lindex [find_timing_paths -path_delay $side {*}$through -group_path_count 1] 0]
    if {$end eq ""} {
      puts $slack "$check $ports none"
    } else {
      puts $slack "$check $ports [format %.3f [get_property $end slack]]"
    }
  }
}
puts $slack end
close $slack
