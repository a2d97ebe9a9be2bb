run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
001-tile-synth,slow_tile,synthesis estimate,12,,,,,2110.6,not recorded
002-top-synth,akita_iq,synthesis estimate,-163,,,,,5204.4,a435471
003-tile-place,slow_tile,placement func without port buffers,68.8,0.0,-12.7,,,2481,not recorded
003-tile-place,slow_tile,placement func with port buffers,77.3,0.0,12.0,,,2523,not recorded
003-tile-place,slow_tile,placement shift with port buffers,5333.4,0.0,12.0,,,2523,not recorded
004-tile-entries-20,slow_tile,placement func at ENTRIES 20,62.6,0.0,,,,2060,not recorded
004-tile-entries-28,slow_tile,placement func at ENTRIES 28,67.5,0.0,,,,3036,not recorded
005-top-place,akita_iq,placement func on the provisional 80 um tile,15.9,0.0,-10.9,,,7009,not recorded
005-top-place,akita_iq,placement func on views of the placed tile,31.9,0.0,-7.9,,,7037,d0d9fc7
005-top-place,akita_iq,placement shift on views of the placed tile,5350.0,0.0,-7.9,,,7037,d0d9fc7
006-entries-25,slow_tile,placement func at ENTRIES 25,68.7,0.0,,,,,a1fbc69
007-top-place,akita_iq,placement func after the decision restructure,77.7,0.0,-13.0,,,8035,dafc9cb
007-top-place,akita_iq,placement shift after the decision restructure,5382.9,0.0,-13.0,,,8035,dafc9cb
008-tile-cts-hold0,slow_tile,clock tree func both corners at a hold margin of 0 ps,42.2,0.0,0.4,,,2712.4,not recorded
008-tile-cts-hold10,slow_tile,clock tree func both corners at a hold margin of 10 ps,42.2,0.0,10.0,,,2848.2,not recorded
008-tile-cts,slow_tile,clock tree func SS,47.2,0.0,20.5,,,2834.2,96bd853
008-tile-cts,slow_tile,clock tree func FF,338.6,0.0,5.4,,,2834.2,96bd853
008-tile-cts,slow_tile,clock tree shift SS,5297.2,0.0,20.5,,,2834.2,96bd853
008-tile-cts,slow_tile,clock tree shift FF,5588.6,0.0,5.4,,,2834.2,96bd853
009-tile-route-first,slow_tile,routed func SS without a setup margin,26.0,0.0,23.3,0,0,2860.6,not recorded
009-tile-route-first,slow_tile,routed func FF without a setup margin,331.8,0.0,6.0,0,0,2860.6,not recorded
009-tile-route,slow_tile,global route func both corners,39.9,0.0,7.0,0,,2873.2,96bd853
009-tile-route,slow_tile,routed func SS,46.6,0.0,22.5,0,0,2873.2,96bd853
009-tile-route,slow_tile,routed func FF,335.3,0.0,6.3,0,0,2873.2,96bd853
009-tile-route,slow_tile,routed shift SS,5296.6,0.0,22.5,0,0,2873.2,96bd853
009-tile-route,slow_tile,routed shift FF,5588.8,0.0,6.3,0,0,2873.2,96bd853
009-tile-route,slow_tile,sign-off func SS,50.8,0.0,21.0,0,0,2873.2,96bd853
009-tile-route,slow_tile,sign-off func FF,340.7,0.0,6.1,0,0,2873.2,96bd853
010-top-clock-tree,akita_iq,clock tree func SS without a skew bound,11.5,0.0,15.2,,,8227.9,not recorded
010-top-clock-tree,akita_iq,clock tree func SS,37.4,0.0,18.5,,,8310.6,not recorded
010-top-clock-tree,akita_iq,clock tree func FF,264.1,0.0,7.0,,,8310.6,not recorded
010-top-clock-tree,akita_iq,clock tree shift SS,5287.4,0.0,18.5,,,8310.6,not recorded
010-top-clock-tree,akita_iq,clock tree shift FF,5514.1,0.0,7.0,,,8310.6,not recorded
011-top-global-route,akita_iq,global route func SS before repair,-347.0,-47354.6,,0,,8310.6,not recorded
011-top-global-route,akita_iq,global route func after repair at SS and FF,-319.7,-38252.3,-25.6,0,,8740.9,not recorded
007-top-place-routed-tile,akita_iq,placement func on the routed tile views,101.0,0.0,-4.5,,,,ad2840d
007-top-place-routed-tile,akita_iq,placement shift on the routed tile views,5379.8,0.0,-4.5,,,,ad2840d
014-top-route,akita_iq,global route func SS before repair with shared copies,-41.4,,,0,,,a2314fc
014-top-route,akita_iq,global route func SS with drivers fenced,-8.3,,,0,3380,,a2314fc
014-top-route,akita_iq,global route func SS with drivers and receivers fenced,-62.9,-650.1,8.2,0,974,,a2314fc
014-top-route,akita_iq,global route func SS with column 0 channel open,-98.7,-955.0,7.8,0,36,,a2314fc
015-tile-signoff,slow_tile,sign-off func SS,48.5,0.0,5.9,0,1,2843.7,a2314fc
016-top-grid-channels,akita_iq,global route func SS before repair with 8 um channels and the mesh,-101.0,-1231.0,8.0,0,331,,998118b
016-top-grid-channels,akita_iq,global route func SS before repair with 9.9 um channels,-37.0,,8.0,0,0,,4ae46bd
016-top-grid-channels,akita_iq,routed func SS after the repair on routed wires,-1.15,-1.15,7.1,0,0,,4ae46bd
016-top-grid-channels,akita_iq,final func SS extracted,-1.2,-1.2,25.4,0,1,8393.5,4ae46bd
016-top-grid-channels,akita_iq,final func FF extracted,242.8,0.0,7.1,0,1,8393.5,4ae46bd
016-top-grid-channels,akita_iq,final shift SS extracted,5306.5,0.0,25.4,0,1,8393.5,4ae46bd
016-top-grid-channels,akita_iq,final shift FF extracted,5492.8,0.0,7.4,0,1,8393.5,4ae46bd
016-top-quarter-slot-m6,akita_iq,routed func SS with M6 pairs at a quarter slot (trial),-19.5,-29.8,25.5,0,0,,uncommitted
017-top-signoff,akita_iq,sign-off on the routed top with 9.9 um channels,27.1,,4.4,0,0,8393.5,4ae46bd
018-tile-drc,slow_tile,sign-off func SS with the detailed route from M2,46.7,0.0,4.8,0,0,2843.7,b495f4e
020-timing-correlation,akita_iq,final func SS flow's timing on sign-off's SPEF,26.1,0.0,27.0,,,,013b629
020-timing-correlation,akita_iq,final func SS flow's timing on sign-off's SPEF with the flow's T2 and T3 clock wires,3.8,0.0,27.0,,,,013b629
020-timing-correlation,akita_iq,final func SS plain timer on the flow's SPEF,-1.2,-1.2,25.5,,,,44d4af2
020-timing-correlation,akita_iq,final func SS plain timer on sign-off's SPEF,27.1,0.0,27.1,,,,44d4af2
020-timing-correlation,akita_iq,flat func SS with port budgets from the top's own registers,-0.6,-0.6,20.1,,,,cb0227c
020-timing-correlation,akita_iq,flat func FF with port budgets from the top's own registers,237.8,0.0,6.4,,,,cb0227c
019-forwarded-tile-inputs,akita_iq,a: final func SS with forwarded tile inputs and far clocks at double width,54.5,0.0,8.0,0,0,,4ac3323
019-forwarded-tile-inputs,akita_iq,b: final func SS with M6 pairs four to a slot and long nets held to their span,12.6,0.0,8.9,0,0,,e41499e
019-forwarded-tile-inputs,akita_iq,c: detailed route with long nets held to M6 and M7,,,,0,49,,6f6b8ad
019-forwarded-tile-inputs,slow_tile,final func SS with copies from their input pins,3.4,0.0,2.3,0,0,,46c9e81
019-forwarded-tile-inputs,akita_iq,f: final func SS with column 0 held and the dispatch credit,9.0,0.0,8.5,0,0,,f983fdd
019-forwarded-tile-inputs,akita_iq,f: final func FF,260.5,0.0,8.5,0,0,,f983fdd
019-forwarded-tile-inputs,slow_tile,sign-off on the tile of run 019 (OPEN),32.4,,5.5,0,0,3006.8,62bb738
019-forwarded-tile-inputs,akita_iq,sign-off on the top of run 019 (OPEN),9.7,,8.2,0,0,8424.4,62bb738
022-grid-clock-outline,akita_iq,global route of run 019's clock tree with long nets held to 250 um or more (not taken),,,,0,,,93ecea9
022-grid-clock-outline,slow_tile,final func SS with the width from the area over the rows,4.2,0.0,2.7,0,0,2987.9,a08d73c
022-grid-clock-outline,akita_iq,final func SS with M6 pairs on the tiles' middle rows and tile clock delays,14.1,0.0,28.8,0,0,8481.6,a08d73c
022-grid-clock-outline,akita_iq,final func FF,260.1,0.0,8.0,0,0,8481.6,a08d73c
022-grid-clock-outline,slow_tile,sign-off on the tile of run 022 (PASS),22.8,,5.7,0,0,2987.9,a08d73c
022-grid-clock-outline,akita_iq,sign-off on the top of run 022 (OPEN),26.6,,7.6,0,0,8481.6,a08d73c
023-feedthroughs,akita_iq,a: global route with the idle feedthroughs tied low,,,,0,,,a505d5e
023-feedthroughs,akita_iq,b: final func SS with idle feedthroughs fed beside them,15.7,0.0,27.4,0,0,,0138506
023-feedthroughs,slow_tile,final func SS with LVT BUFx12f feedthroughs and BUFx4f copies,2.3,0.0,3.2,0,0,3058.9,051b122
023-feedthroughs,akita_iq,c: final func SS with a driver per short-arm tile,10.1,0.0,28.6,0,0,8319.0,f598328
023-feedthroughs,akita_iq,c: final func FF,263.8,0.0,8.6,0,0,8319.0,f598328
023-feedthroughs,slow_tile,sign-off on the tile of run 023 (OPEN on the outline goal),20.9,,6.5,0,0,3058.9,8b7b274
023-feedthroughs,akita_iq,sign-off on the top of run 023 (OPEN on the outline goal and levels),15.8,,8.5,0,0,8319.0,8b7b274
024-outline,slow_tile,final func SS with a BUFx12f feedthrough and a 0.432 um margin,1.0,0.0,1.3,0,0,,10bb193 with the settings of the row
024-outline,slow_tile,final func SS with a BUFx6f feedthrough at a 1.08 um margin,-7.1,-53.8,2.8,0,0,,10bb193 with the settings of the row
024-outline,slow_tile,final func SS with a BUFx4f feedthrough at a 0.54 um margin,-17.4,-3119.4,4.2,0,0,,10bb193 with the settings of the row
024-outline,slow_tile,final func SS with a BUFx8 feedthrough at a 0.54 um margin,-7.2,-558.9,1.1,0,0,,10bb193 with the settings of the row
024-outline,slow_tile,final func SS with a BUFx10 feedthrough at a 0.54 um margin,-4.4,-67.2,2.4,0,0,,10bb193 with the settings of the row
024-outline,slow_tile,final func SS with a BUFx6f feedthrough at a 0.54 um margin,-2.9,-24.6,2.1,0,0,3006.4,b949c5a
024-outline,akita_iq,final func SS on the tile of run 024,16.8,0.0,24.4,0,0,8469.7,3327143
024-outline,akita_iq,final func FF,267.7,0.0,6.9,0,0,8469.7,3327143
024-outline,akita_iq,sign-off on the top of commit 3327143 (FAIL: electrical),,,,0,0,8469.7,3327143
024-outline,akita_iq,final func SS with the scan outputs' port buffers and slew repair on global routes,17.4,0.0,20.3,0,0,8543.6,1bcde9c
024-outline,akita_iq,final func FF,269.5,0.0,7.2,0,0,8543.6,1bcde9c
024-outline,slow_tile,sign-off on the tile of run 024,22.3,,7.4,0,0,3006.4,b949c5a
025-clean-signoff,slow_tile,make signoff from a clean checkout: SIGNOFF PASS,22.3,,7.4,0,0,3006.4,1bcde9c
025-clean-signoff,akita_iq,make signoff from a clean checkout: SIGNOFF PASS,20.1,,7.7,0,0,8543.6,1bcde9c
026-release-at-900,slow_tile,final func SS of release 1.0 timed at 1.111 ns,-69.8,-1248.0,2.1,,,,e04df43
026-release-at-900,akita_iq,final func SS of release 1.0 timed at 1.111 ns,-121.6,-63837.0,7.2,,,,e04df43
027-synthesis-at-900,slow_tile,final func SS with synthesis at 1.111 ns,-4.4,-41.0,3.4,0,0,3001.1,e04df43
027-synthesis-at-900,akita_iq,final func SS with synthesis at 1.111 ns,-26.5,-471.1,7.2,0,0,8507.1,e04df43
029-attempts-900,akita_iq,attempt 2 final func SS on sign-off's extraction,-18.2,-59.1,7.8,0,0,,working copy of a4aaee2
029-attempts-900,akita_iq,attempt 3 final func SS on sign-off's extraction,6.1,0.0,7.7,0,0,,working copy of a4aaee2
029-attempts-900,akita_iq,attempt 4 final func SS (RTL change),16.7,0.0,8.1,0,0,8500.6,a0cb0fe
030-clean-signoff-grades,slow_tile,make signoff GRADE=800 from a clean checkout: SIGNOFF PASS,28.5,,7.7,0,0,3044.6,307daca
030-clean-signoff-grades,akita_iq,make signoff GRADE=800 from a clean checkout: SIGNOFF PASS,26.8,,7.4,0,0,8370.4,307daca
030-clean-signoff-grades,slow_tile,make signoff GRADE=900 from a clean checkout: SIGNOFF PASS,27.4,,6.7,0,0,3044.6,1acd950
030-clean-signoff-grades,akita_iq,make signoff GRADE=900 from a clean checkout: SIGNOFF PASS,10.9,,6.9,0,0,8461.1,1acd950
031-eco-tile-enables,akita_iq,ECO of release 1.1 at 800 MHz: final stage timing,22.5,0.0,7.0,0,0,8392.9,f3d82b2
031-eco-tile-enables,akita_iq,ECO of release 1.1 at 900 MHz: final stage timing,12.4,0.0,6.9,0,0,8487.7,f3d82b2
033-eco-held-routes,akita_iq,ECO with routes among held wires at 800 MHz: final stage timing,21.9,0.0,7.4,0,0,8396.8,c502abd
033-eco-held-routes,akita_iq,ECO with routes among held wires at 900 MHz: final stage timing,10.5,0.0,6.9,0,0,8487.9,c502abd
034-eco-clean-signoff,akita_iq_eco,make signoff GRADE=800 from a clean checkout: SIGNOFF PASS,24.8,,7.4,0,0,8396.8,c502abd
034-eco-clean-signoff,akita_iq_eco,make signoff GRADE=900 from a clean checkout (ECO part run again): SIGNOFF PASS,11.6,,6.9,0,0,8487.9,c502abd
035-release-13-new-run,slow_tile,make signoff GRADE=800 from a clean checkout: SIGNOFF PASS,28.5,,7.7,0,0,3044.6,9a9e5cd
035-release-13-new-run,akita_iq,make signoff GRADE=800 from a clean checkout: SIGNOFF PASS,19.7,,7.3,0,0,8309.7,9a9e5cd
035-release-13-new-run,slow_tile,make signoff GRADE=900 from a clean checkout: SIGNOFF PASS,27.4,,6.7,0,0,3044.6,9a9e5cd
035-release-13-new-run,akita_iq,make signoff GRADE=900 from a clean checkout: SIGNOFF PASS,10.0,,7.4,0,0,8554.7,9a9e5cd
