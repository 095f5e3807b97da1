# Threshold stage on the routed database (specification, The 1.6 GHz grade)
#
# Paths under the margin first take cells one step towards SLVT, under the level's SLVT cap
# (below). Then every LVT and SLVT cell outside the clock network is taken, most slack first, one step
# towards RVT (SLVT to LVT, LVT to RVT), and the step is kept only while the worst setup
# slack through the cell at SS stays at or above the margin. Rounds repeat until a round
# keeps nothing. Cells of the three flavours share footprint and pins, so no wire moves;
# only the implant layers of the GDS change. Hold only gains from a slower data cell, and
# a second session at FF checks it (MODE=hold).
#
# Environment: ODB (routed database in), OUT_ODB (database out, MODE=swap), LIBS (one
# corner), SDC, SPEF, MODE (swap or hold), MARGIN (ps, setup), SLVT_CAP (percent of
# cells), REPORT (text report), ENDPOINTS (setup slack of each endpoint after the stage).

read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] wire_rc.tcl]

# The routed report's parasitics, extracted as sign-off extracts them. The router's own
# extraction read the top's worst endpoints up to 8 ps above sign-off and others up to
# 21 ps below it (run top1600-005), while the timer here with sign-off's parasitics stayed
# within 0.3 ps on the top's worst ends. A Vt swap keeps every wire, so the file holds.
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set margin $::env(MARGIN)
set block [ord::get_db_block]

# Flavour of a master by its name's suffix; cells without one (macros, fill) are skipped
proc flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    return [dict get {SL SLVT L LVT R RVT} $tag]
  }
  return ""
}

proc counts {block} {
  set result [dict create RVT 0 LVT 0 SLVT 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      continue
    }
    set vt [flavour $master]
    if {$vt ne ""} {
      dict incr result $vt
    }
  }
  return $result
}

proc counts_text {counts} {
  set total [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
  set text ""
  foreach vt {RVT LVT SLVT} {
    append text [format "%s %d (%.1f%%) " $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
  }
  return [string trim $text]
}

# The worst slack through an instance: the least over its output pins
proc inst_slack {inst kind} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc clock_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set report [open $::env(REPORT) w]
set before [counts $block]
puts $report "before [counts_text $before]"
puts $report [format "before setup_wns %.2f hold_wns %.2f" [sta::worst_slack -max] [sta::worst_slack -min]]

if {$::env(MODE) eq "hold"} {
  # Hold at FF, on the database before or after the swap-back; the stage compares the two
  close $report
  exit 0
}

# Paths under the margin first
# On each worst path under the margin the cell with the longest stage delay takes one step
# towards SLVT, while the level's SLVT share stays under the cap, until the path meets the
# margin or has no cell left to swap.
set cap $::env(SLVT_CAP)
set step_down [dict create RVT L LVT SL]
set sped 0
set stuck {}
while {[sta::worst_slack -max] < $margin && $sped < 2000} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  set best ""
  set best_delay -1
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_ports -quiet [get_full_name $pin]] eq "" && $previous ne ""
        && [get_property $pin direction] eq "output"} {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set delay [expr {$arrival - $previous}]
      if {$inst ne "NULL" && ![$inst isDoNotTouch] && ![clock_inst $inst] && $inst ni $stuck
          && [flavour [[$inst getMaster] getName]] in {RVT LVT} && $delay > $best_delay} {
        set best $inst
        set best_delay $delay
      }
    }
    set previous $arrival
  }
  set counts_now [counts $block]
  set total [expr {[dict get $counts_now RVT] + [dict get $counts_now LVT] + [dict get $counts_now SLVT]}]
  if {$best eq "" || 100.0 * ([dict get $counts_now SLVT] + 1) / $total > $cap} {
    puts $report [format "speed-up stops at %s (%.2f ps): %s" [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] [expr {$best eq "" ? "no cell left to swap" : "SLVT cap"}]]
    break
  }
  set master [[$best getMaster] getName]
  set faster [regsub {_ASAP7_75t_(R|L)$} $master "_ASAP7_75t_[dict get $step_down [flavour $master]]"]
  set lib_cell [get_lib_cells -quiet */$faster]
  if {[llength $lib_cell] == 0} {
    lappend stuck $best
    continue
  }
  replace_cell [get_cells [string map {[ \\[ ] \\]} [$best getName]]] [lindex $lib_cell 0]
  incr sped
}
puts $report [format "speed-up: %d steps towards SLVT on paths under the margin, setup_wns %.2f" \
  $sped [sta::worst_slack -max]]

# Where the level still sits under the margin, the swap-back may not lose more.
set floor [expr {min($margin, [sta::worst_slack -max])}]

set step_up [dict create SLVT L LVT R]
set kept 0
set tried 0
for {set round 1} {$round <= 4} {incr round} {
  # Candidates of this round, most slack first
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set vt [flavour $master]
    if {$vt eq "" || $vt eq "RVT" || [$inst isDoNotTouch] || [clock_inst $inst]} {
      continue
    }
    set slack [inst_slack $inst max]
    if {$slack < $margin} {
      continue
    }
    lappend candidates [list $slack $inst $master $vt]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  set round_kept 0
  foreach candidate $candidates {
    lassign $candidate slack inst master vt
    set target [regsub {_ASAP7_75t_(SL|L)$} $master "_ASAP7_75t_[dict get $step_up $vt]"]
    set lib_cell [get_lib_cells -quiet */$target]
    if {[llength $lib_cell] == 0} {
      continue
    }
    incr tried
    set name [$inst getName]
    replace_cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]] [lindex $lib_cell 0]
    if {[inst_slack $inst max] < $margin} {
      replace_cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]] [lindex [get_lib_cells */$master] 0]
    } else {
      incr round_kept
    }
  }
  incr kept $round_kept
  puts $report [format "round %d: %d candidates, %d kept, setup_wns %.2f" $round [llength $candidates] \
    $round_kept [sta::worst_slack -max]]
  if {$round_kept == 0} {
    break
  }
}

# A swap also changes the load that its driver sees; should that leave the worst path
# under the margin, the cells on it go back one at a time, fastest step first.
set restored 0
while {[sta::worst_slack -max] < $floor} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  set undone 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
      continue
    }
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    set vt [flavour $master]
    if {$vt eq "RVT" || $vt eq "LVT"} {
      set faster [regsub {_ASAP7_75t_(R|L)$} $master [dict get {RVT _ASAP7_75t_L LVT _ASAP7_75t_SL} $vt]]
      if {[llength [get_lib_cells -quiet */$faster]] && ![clock_inst $inst]} {
        replace_cell [get_cells [string map {[ \\[ ] \\]} $inst_name]] [lindex [get_lib_cells */$faster] 0]
        incr restored
        set undone 1
        break
      }
    }
  }
  if {!$undone} {
    break
  }
}

set after [counts $block]
puts $report "after [counts_text $after]"
puts $report [format "after setup_wns %.2f, %d steps tried, %d kept, %d given back" \
  [sta::worst_slack -max] $tried $kept $restored]
close $report

# Endpoints within 40 ps of the margin, for the comparison with sign-off
set endpoints [open $::env(ENDPOINTS) w]
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max [expr {$margin + 40}]] {
  puts $endpoints [format "%.3f\t%s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $endpoints
if {[sta::worst_slack -max] < $floor} {
  error "vt_swap_back: setup at SS is [sta::worst_slack -max] ps, under [format %.2f $floor] ps"
}
write_db $::env(OUT_ODB)
