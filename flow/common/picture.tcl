# Layout picture of a DEF: cells and pins, with the rails hidden
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set options {}
foreach control {Layers/M1 Layers/M2 Layers/V1 Layers/V2 Layers/V4 Layers/V5} {
  lappend options -display_option [list $control false]
}
save_image -width 1200 {*}$options $::env(IMAGE)
