# Scan flops in place of plain flops
#
# Each DFFHQNx<n> becomes the SDFHx<n> of the same drive and keeps its name, its D,
# CLK and QN nets. SE joins the scan enable port, and SI is left open until the
# chains are stitched after a first global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
if {$enable_net eq "NULL"} {
  error "scan_insert.tcl: port $::env(SCAN_ENABLE) has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_insert.tcl: no scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$remaining} {
  error "scan_insert.tcl: $remaining flops or latches have no scan flop"
}
puts "scan_insert.tcl: $swapped flops swapped for scan flops"
