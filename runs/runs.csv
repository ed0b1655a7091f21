run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
2026-12-20-band-place,smw_band,place,0.007,0.000,-0.006,,,3009.0,16105,d3b6911
2026-12-20-band-place-2,smw_band,place,0.050,0.000,-0.007,,,3036.3,16101,94b04ce
2026-12-20-band-place-2,smw_band,place,0.071,0.000,-0.008,,,3055.4,16558,3b4be5e
2026-12-20-band-place-3,smw_band,place,0.056,0.000,-0.006,,,3169.2,17448,4a7b7ca
2026-12-20-band-route,smw_band,cts,-0.001,-0.001,0.005,,,3484.2,19718,cdd3b52
2026-12-20-band-route,smw_band,global_route,0.004,0.000,0.006,0,,3540.0,20288,cdd3b52
2026-12-20-band-route,smw_band,route,0.005,0.000,0.007,0,0,3540.0,20288,cdd3b52
2026-12-20-band-route,smw_band,signoff,0.008,0.000,0.011,0,0,3527.0,21105,cdd3b52
2026-12-20-top-place,smw_top,place,0.010,0.000,-0.002,,,12335.0,66286,4b9e210
2026-12-20-top-route,smw_top,cts,-0.065,-2.024,0.004,,,,79668,42d9f5c
2026-12-20-top-route,smw_top,global_route,-0.176,-28.158,-0.004,0,,,93015,42d9f5c
2026-12-20-top-route,smw_top,route,-0.203,-25.030,-0.005,0,142,,93015,42d9f5c
2026-12-20-top-route,smw_top,signoff,-0.195,-19.860,-0.018,,,,93015,42d9f5c
2026-12-21-band-signoff,smw_band,signoff,0.008,0.000,0.011,0,0,3527.0,21105,65b992b
2026-12-21-top-signoff,smw_top,final,0.002,0.000,0.009,,0,,85098,65b992b
2026-12-21-top-signoff,smw_top,signoff-slack,-0.006,-0.006,0.008,,,,85098,65b992b
2026-12-21-top-signoff,smw_top,cts,0.004,0.000,0.010,,,,,bddf69d
2026-12-21-top-signoff,smw_top,global_route,0.043,0.000,0.010,587,,,,bddf69d
2026-12-21-top-signoff,smw_top,route,0.020,0.000,0.000,,0,,,bddf69d
2026-12-21-top-signoff,smw_top,final,0.018,0.000,0.010,,0,,82786,bddf69d
2026-12-21-top-signoff,smw_top,cts,0.003,0.000,0.010,,,,,fa4b595
2026-12-21-top-signoff,smw_top,global_route,0.015,0.000,0.011,738,,,,fa4b595
2026-12-21-top-signoff,smw_top,route,-0.012,-0.096,0.002,,0,,,fa4b595
2026-12-21-top-signoff,smw_top,final,0.016,0.000,0.010,,0,,84516,fa4b595
2026-12-21-top-signoff,smw_top,signoff,0.027,0.000,0.008,,0,14422.2,84516,fa4b595
2026-12-21-band-signoff,smw_band,signoff,0.008,0.000,0.011,0,0,3527.0,21105,323a48b
2026-12-21-band-outline,smw_band,signoff,0.005,0.000,0.010,0,0,3495.5,22994,5ed346a
2026-12-21-top-closure,smw_top,global_route,0.016,0.000,0.011,143,,,,fc29642
2026-12-21-top-closure,smw_top,route,-0.008,-0.008,0.005,,0,,,fc29642
2026-12-21-top-closure,smw_top,final,0.016,0.000,0.016,,0,,76320,fc29642
2026-12-21-first-record,smw_top,signoff,0.030,0.000,0.015,143,0,13483.0,76320,fc29642
2026-12-21-first-record,smw_band,signoff,0.005,0.000,0.010,0,0,3495.5,22994,fc29642
2026-12-21-band-grid,smw_band,final,0.010,0.000,0.010,,0,,,4f10197
2026-12-21-band-grid,smw_top,final,0.016,0.000,0.012,,0,,,4f10197
2026-12-21-release,smw_band,signoff,0.007,0.000,0.010,0,0,3539.7,20992,4f10197
2026-12-21-release,smw_top,signoff,0.022,0.000,0.012,184,0,13932.1,79323,4f10197
2026-12-21-stream-hold,smw_top,place,0.042,0.000,0.038,,,,,9284f85
2026-12-21-stream-hold,smw_top,final,0.017,0.000,0.015,,0,,79394,9284f85
2026-12-21-stream-hold,smw_top,place,0.005,0.000,0.038,,,,,99f65b7
2026-12-21-stream-hold,smw_top,final,0.015,0.000,0.015,,0,,80077,3ec01f1
2026-12-21-release-1.1,smw_band,signoff,0.007,0.000,0.010,0,0,3539.7,20992,3ec01f1
2026-12-21-release-1.1,smw_top,signoff,0.037,0.000,0.015,292,0,14126.6,80077,3ec01f1
2026-12-22-release-1.2,smw_band,signoff,0.015,0.000,0.010,0,0,3494.1,20926,0abb005
2026-12-22-release-1.2,smw_top,signoff,0.025,0.000,0.012,126,0,14245.5,81415,0abb005
2026-12-22-eco-trial,smw_top_eco,eco,0.025,0.000,0.012,,,14245.5,81415,aa751d8
2026-12-22-release-1.3,smw_band,signoff,0.015,0.000,0.010,0,0,3494.1,20926,9b421a6
2026-12-22-release-1.3,smw_top,signoff stopped in drc,0.025,0.000,0.012,126,,14245.5,81415,9b421a6
2026-12-22-release-1.3,smw_top_eco,signoff stopped in drc,0.025,0.000,0.012,,,14245.5,81415,9b421a6
2026-12-23-release-1.4,smw_band,signoff,0.012,0.000,0.010,37,0,3562.0,21096,1b3c68f
2026-12-23-release-1.4,smw_top,signoff,0.018,0.000,0.011,100,0,14203.8,81635,1b3c68f
2026-12-23-release-1.4,smw_band,release signoff,0.012,0.000,0.010,,,3562.0,21096,4af7b38
2026-12-23-release-1.4,smw_top,release signoff,0.018,0.000,0.011,,,14203.8,81635,4af7b38
