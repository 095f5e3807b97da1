# rir_top power grid: M1/M2 rails, M5/M6 straps in the top's own area, M7 straps over
# the whole outline, supply pins on M7

source $::env(FLOORPLAN_TCL)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 and M6 straps repeat every 5.4 um like the tile's, so current into the spine
# and the strips spreads as it does inside a tile.
set strap_period 5.4

# Top grid
# Each net's M7 straps cross every tile over one of its M5 straps, at the places that
# the floorplan wrote down, and stay clear of the reserved bands.
lassign $m7_straps m7_pitch m7_width
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_period -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_period -offset 0.513
foreach net {VDD VSS} {
  add_pdn_stripe -grid top -layer M7 -nets $net -width $m7_width -pitch $m7_pitch \
    -offset [dict get [lrange $m7_straps 2 end] $net]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The stock via arrays between M6 and M7 stand closer than the V6 spacing rule allows.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# Tiles
# The top's M7 straps land on the tile's M6 supply pins.
define_pdn_grid -macro -cells rir_tile -name tiles -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMs
# Their supply pins run on M4 across the macro, so M5 straps are drawn over each one
# and joined to the M6 straps of the top grid.
define_pdn_grid -macro -cells fakeram_256x64 -name srams -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_period -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
