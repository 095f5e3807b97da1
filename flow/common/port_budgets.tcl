# Port budgets for the repair on global-route wires, hook before global routing
#
# The stage's constraints carry the reference register that the clock tree step chose for
# the port budgets, on placement estimates. On global-route wires the tree's arrivals move:
# at the top that register then lay 12 ps before the mean at SS and 5.6 ps at FF (run
# top1600-005), so the repair padded the inputs for hold and counted their setup short by
# as much. The repair reads the constraints again on the wires that it times, which
# chooses the register anew. ORFS calls repair_timing_helper right after its estimate on
# the global routes, and routes the changed nets again after it.
rename ::repair_timing_helper ::repair_timing_on_stage_constraints
proc ::repair_timing_helper {args} {
  set ::clock_tree_built 1
  source $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  puts "port_budgets: constraints read again on the global-route wires"
  ::repair_timing_on_stage_constraints {*}$args
  trim_input_hold_buffers $::env(HOLD_SLACK_MARGIN)
}

# Least early delay of a cell from pin A to pin Y over both edges, at one corner
proc early_delay {inst corner} {
  set times {}
  foreach pin {A Y} {
    with_output_to_variable text {
      report_arrival -scene $corner -digits 4 [get_pins [string map {[ \\[ ] \\]} $inst]/$pin]
    }
    if {![regexp {\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> rise fall]} {
      error "port_budgets: no arrival at $inst/$pin"
    }
    lappend times $rise $fall
  }
  lassign $times rise_a fall_a rise_y fall_y
  return [expr {min($rise_y - $rise_a, $fall_y - $fall_a)}]
}

# The tree step repairs hold on placement estimates, which read the top's polygon and scan
# inputs 20 ps or more short of the global routes (poly_data[25] at SS: -58.7 ps on the tree
# step's estimate, +77.8 ps here after its repair), so it pads them with a buffer or two
# more than they need. On each input whose buffers lead to its first gate, the hold buffer
# next to that gate is taken out where hold at every corner keeps the margin without it.
proc trim_input_hold_buffers {margin} {
  set block [ord::get_db_block]
  set corners [lmap scene [sta::scenes] {$scene name}]
  set chosen {}
  foreach port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set last ""
    while {$net ne "NULL"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        break
      }
      if {[string match hold* [$inst getName]]} {
        set last [$inst getName]
      }
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    if {$last eq ""} {
      continue
    }
    set keep 0
    foreach corner $corners {
      set path [lindex [find_timing_paths -path_delay min -corner $corner -from $port -group_path_count 1] 0]
      if {$path eq "" || [get_property $path slack] - [early_delay $last $corner] < $margin} {
        set keep 1
        break
      }
    }
    if {!$keep} {
      lappend chosen $last
    }
  }
  if {[llength $chosen]} {
    remove_buffers {*}$chosen
  }
  puts "port_budgets: [llength $chosen] hold buffers taken out of input ports"
}
