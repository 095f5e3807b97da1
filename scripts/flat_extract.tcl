# Parasitics of one routed level for flat timing

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Via resistance
# The technology LEF has none, so each cut layer takes the kit's value per cut from
# the platform's RC script (kilo-ohms there, ohms in the database).
set rc [open $::env(RC_SCRIPT)]
foreach {line layer kilo_ohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $rc]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilo_ohms * 1000.0}]
  puts "cut layer $layer: [expr {$kilo_ohms * 1000.0}] ohm"
}
close $rc

extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
