# Abstract views of a level for the level above, one corner a session
#
# With several corners loaded the fast view would take the slow clock-to-output and
# hide hold at the top, so each Liberty view is written in a session of its own.

read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)

# Parasitics
# A routed level reads its extracted SPEF, a placed one estimates its wires.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

set suffix [dict get {slow ss typical tt fast ff} $::env(CORNER)]
set name $::env(DESIGN)_$suffix
write_timing_model -library_name $name $::env(VIEWS)/$name.lib

if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN).lef
}
