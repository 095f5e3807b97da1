# The file settings of a sign-off power run, as the split reads them; the case's own
set ::so::libs [list "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz" "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz" "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib" "fakeram_256x64.lib"]
set ::so::odb "layout/final.odb"
set ::so::spef "parasitics/TT.spef"
set ::so::annotate "activity/activity.tcl"
source ports.sdc
