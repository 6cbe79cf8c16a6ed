run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,util_pct,cells,note
001-lanes4,2026-12-22,synth,,,,,,,34105,LANES=4 at 13216a3: 24423 logic cells without buffers and ties; 4064 flops; 105 clock gates
001-lanes3,2026-12-22,synth,,,,,,,33319,LANES=3 at 13216a3: 24055 logic cells without buffers and ties; 4066 flops; 106 clock gates
001-lanes2,2026-12-22,synth,,,,,,,33158,LANES=2 at 13216a3: 23908 logic cells without buffers and ties; 4060 flops; 106 clock gates
002,2026-12-22,cts,-0.379,-0.914,-3.825,,,,44938,func slow setup and shift slow hold after the tree; scan 8 chains of 507-508; 1603 hold buffers from mixed-corner repair
003-r001,2026-12-22,place,-5.33,-168.07,,,,51.99,40296,polygon L die through detailed placement; placer congestion estimate 39.55% of tiles; two macro gaps of 39.84 um
