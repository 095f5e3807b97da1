# rir_top functional mode
set sdc_mode func
source [file join [file dirname [info script]] rir_top.sdc]
