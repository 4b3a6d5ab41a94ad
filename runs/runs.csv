run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,cells,note
p01,2026-12-23,079b387,place,-0.67,-2.97,-0.58,,,1067637,,first full placement: halt into the CB address mux and the quantizer's readiness cone
p02,2026-12-23,cb52c32,place,-0.09,-0.44,-0.52,,,,40595,RTL fixes of p01; BIST compare reduction registered
layout-2,2026-12-23,final,-0.41,-2.76,-1.76,1913,3890,3441183,tree skew bound 0.15 ns and macros a level early; sign-off slack and electrical run; hold miss is shift mode across clocks; clock report fails (insertion 3.44 ns from congested leaves)
layout-3,2026-12-23,final,-0.43,-6.10,-0.13,2039,4131,3435714,tree skew bound 0.2 ns with two root buffers; ring and TAP trees delayed to the core depth; shift hold from -1.76 to -0.13 ns; clock report fails (insertion 3.33 ns from congested leaves)
