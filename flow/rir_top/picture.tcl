# Small picture of the routed top for the run records: macros, cells and pins, with the
# supply and signal wiring hidden so that the floorplan reads
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}
save_image -width 900 {*}$options $::env(IMAGE)
