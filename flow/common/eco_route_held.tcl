# ECO routing of the touched nets alone, around the held wiring of every other net

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

# Nets to route, as the patch step listed them
set to_route [dict create]
set file [open $::env(ECO_DIR)/layout.txt]
foreach line [split [read $file] "\n"] {
  if {[string match "rerouted *" $line]} {
    dict set to_route [string range $line 9 end] 1
  }
}
close $file

# Held nets
# The router reroutes regular wires next to the ones it routes, even when they are
# FIXED or dont_touch. Every other net is therefore made special here and its wires
# become special wires of exactly the same shapes, which the router keeps as they are.
# That destroys their regular wires, so it is done only in this session, read from the
# patched DEF, and only the touched nets' wiring leaves it (def_splice.py).
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[dict exists $to_route [$net getName]] || [$net isSpecial]} {
    continue
  }
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "ECO: [dict size $to_route] nets to route, $held held"

# Routing of the touched nets
source $::env(FASTROUTE_TCL)
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1

# A call that ends with violations left is taken up by a second one, which starts from its
# wires and usually clears a last short or two between the patch's own nets.
if {[file size $::env(ECO_DIR)/route_drc.rpt] > 0} {
  puts "ECO: violations left after the first routing call, routing again"
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
}

write_def $::env(ROUTED_DEF)
