# rir_tile scan shift mode
set sdc_mode shift
source [file join [file dirname [info script]] rir_tile.sdc]
