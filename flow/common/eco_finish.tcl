# Hold of the patched paths on the routed ECO database, and dont_touch again on the unused spares

read_db $::env(ODB)
set block [ord::get_db_block]

define_corners fast
foreach lib $::env(LIBS) {
  read_liberty -corner fast $lib
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Hold at the fast corner, one register pin of the patch at a time
set file [open $::env(PINS)]
set pins {}
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend pins $line
}
close $file

set report [open $::env(REPORT) w]
set misses 0
set worst ""
foreach item $pins {
  lassign $item inst_name pin_name
  set pattern [string map {[ \\[ ] \\]} "$inst_name/$pin_name"]
  set pin [get_pins -quiet $pattern]
  if {[llength $pin] != 1} {
    close $report
    error "ECO: no pin $inst_name/$pin_name in the routed database"
  }
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $report "hold_pin $inst_name/$pin_name untimed"
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  puts $report [format "hold_pin %s/%s %.2f" $inst_name $pin_name $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    incr misses
  }
}
puts $report "hold_patched_worst [expr {$worst eq "" ? "none" : [format %.2f $worst]}]"
puts $report "hold_patched_misses $misses"

# Spares that the patch left alone lost dont_touch when the database came back from DEF.
set spares_held 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] && ![string match spare_g*_lo [$net getName]]} {
      set unused 0
    } elseif {[$iterm isInputSignal] && ![string match spare_g*_lo [$net getName]]} {
      set unused 0
    }
  }
  if {$unused} {
    $inst setDoNotTouch 1
    incr spares_held
  }
}
foreach net [$block getNets] {
  if {[string match spare_g*_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts $report "spares_dont_touch $spares_held"
close $report
write_db $::env(ODB)

# A metal-only patch has no hold repair of its own, so a miss stops the flow here.
if {$misses > 0} {
  error "ECO: $misses patched paths miss hold at the fast corner (hold.txt); they need a repair round with spare buffers"
}
puts "ECO: hold of the patched paths at the fast corner: worst $worst ps, no path needs repair"
