# Spliced ECO layout into the database of the final stage

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]

# Open nets after routing
set rerouted {}
set file [open $::env(ECO_DIR)/layout.txt]
foreach line [split [read $file] "\n"] {
  if {[string match "rerouted *" $line]} {
    lappend rerouted [string range $line 9 end]
  }
}
close $file

set open_nets {}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: net $name is missing from the spliced layout"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets $name
  }
}

set file [open $::env(ECO_DIR)/layout.txt a]
puts $file "open_nets [llength $open_nets]"
close $file

if {[llength $open_nets] > 0} {
  error "ECO: [llength $open_nets] rerouted nets have no wire: [lrange $open_nets 0 9]"
}
write_db $::env(OUT_ODB)
