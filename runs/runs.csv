run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
001-tile-synth,slow_tile,synthesis estimate,12,,,,,2110.6,uncommitted
002-top-synth,akita_iq,synthesis estimate,-163,,,,,5204.4,uncommitted
003-tile-place,slow_tile,placement func without port buffers,68.8,0.0,-12.7,,,2481,uncommitted
003-tile-place,slow_tile,placement func with port buffers,77.3,0.0,12.0,,,2523,uncommitted
003-tile-place,slow_tile,placement shift with port buffers,5333.4,0.0,12.0,,,2523,uncommitted
004-tile-entries-20,slow_tile,placement func at ENTRIES 20,62.6,0.0,,,,2060,uncommitted
004-tile-entries-28,slow_tile,placement func at ENTRIES 28,67.5,0.0,,,,3036,uncommitted
