run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
2026-12-20-band-place,smw_band,place,0.007,0.000,-0.006,,,3009.0,16105,d3b6911
