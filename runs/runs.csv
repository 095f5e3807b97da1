run,level,commit,stage reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
tile-001,rir_tile,b732642,placement,-22.7,-174.2,,,,3169,"first full-size placement: 16,513 cells synthesized, core 66.9 x 67.0 um at 68%, ideal clocks"
top-001,rir_top,b732642,placement,32.0,0.0,19.8,,,51345,"first full-size placement with the placed tile's views: 15,958 cells synthesized, outline 374.8 x 187.4 um, ideal clocks"
