# Port paths of a level by group of ports: buffers in front of each input's first gate and
# the worst slack of the session's side (SIDE max or min, ps)

proc port_group {name} {
  regsub {\[.*$} $name {} group
  return $group
}

proc is_buffer {master} {
  regexp {^(BUF|HB)} $master
}

# Buffers from an input port to its first load that is not a buffer, along single loads
proc input_buffers {bterm} {
  set net [$bterm getNet]
  set count 0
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
    if {![is_buffer [[$inst getMaster] getName]]} {
      break
    }
    incr count
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $count
}

# The least slack over the path groups (the scan inputs start in two clocks)
proc worst {side ports direction} {
  set through [expr {$direction eq "INPUT" ? "-from" : "-to"}]
  set least ""
  foreach path [find_timing_paths -path_delay $side $through $ports -group_path_count 1] {
    set slack [get_property $path slack]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  if {$least eq ""} {
    return "none"
  }
  return [format %.2f $least]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set groups [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set direction [$bterm getIoType]
  if {$direction ni {INPUT OUTPUT} || [$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  set key [list [port_group [$bterm getName]] $direction]
  dict lappend groups $key $bterm
}

set file [open $::env(PORT_REPORT) w]
puts $file "# group direction ports buffers_total buffers_max slack_$::env(SIDE)"
foreach key [lsort [dict keys $groups]] {
  lassign $key group direction
  set bterms [dict get $groups $key]
  set ports [get_ports [lmap bterm $bterms {$bterm getName}]]
  set total 0
  set most 0
  if {$direction eq "INPUT"} {
    foreach bterm $bterms {
      set count [input_buffers $bterm]
      incr total $count
      set most [expr {max($most, $count)}]
    }
  }
  puts $file [format "%s %s %d %d %d %s" $group [string tolower $direction] [llength $bterms] $total $most \
    [worst $::env(SIDE) $ports $direction]]
}
close $file
