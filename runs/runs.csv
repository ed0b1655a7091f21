run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
2026-12-20-band-place,smw_band,place,0.007,0.000,-0.006,,,3009.0,16105,d3b6911
2026-12-20-band-place-2,smw_band,place,0.050,0.000,-0.007,,,3036.3,16101,94b04ce
2026-12-20-band-place-2,smw_band,place,0.071,0.000,-0.008,,,3055.4,16558,3b4be5e
2026-12-20-band-place-3,smw_band,place,0.056,0.000,-0.006,,,3169.2,17448,4a7b7ca
