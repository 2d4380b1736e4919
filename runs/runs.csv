run,stage,rtl,synth_cells,placed_cells,utilization_pct,func_wns_ps,func_tns_ps,hold_wns_ps,congestion,drc,std_area_um2,record
place_1,detail_place,first full top,59925,66391,51.4,-371.6,-382585.3,0.0,0.99,,,place.rst
place_2,detail_place,after 529d4e8 with edits in progress,71985,81468,56.2,-349.4,-15082.2,0.0,0.99,,12330,place.rst
place_3,detail_place,decode split in two banks (before c17ffc0),73457,77748,48.8,-102.4,-2486.3,0.0,,,12083,place.rst
place_4,detail_place,c17ffc0,74527,79970,48.9,-18.6,-84.1,0.0,1.11,,12149,place.rst
place_5,detail_place,427619d (c17ffc0 with the walk snapshot fix),75056,,48.9,-48.9,-292.0,0.0,,,,place.rst
place_6,detail_place,687c59c,74015,82956,48.6,0.0,0.0,0.0,,,,place.rst
cts_1,cts,18:47 placement,,102047,56.0,-126.4,-14100.0,5.7,,,,cts.rst
route_1,global_route,18:47 placement after cts_1,,,,,,,not converged after 25 extra iterations,,,route.rst
place_7,detail_place,b564f96 (RTL of 687c59c on the frozen outline),74015,83439,45.7,-0.0,-0.0,0.0,,,,place.rst
cts_2,cts,687c59c placement (place_6),,,55.0,-113.8,-8497.9,-1.4,,,20240,cts.rst
cts_3,cts,687c59c placement with chains ending west,,,55.0,-111.9,-2168.7,0.1,,,20201,cts.rst
route_2,global_route,cts_2,,,,-191.9,-23984.2,-22.8,none before repair; stopped in the incremental reroute after 35 minutes,,,route.rst
route_3,global_route,cts_3,,,,-193.2,-12879.2,-32.2,none before repair; second route stopped at extra iteration 26,,,route.rst
cts_4,cts,place_7 (frozen outline),,,51.0,-120.0,-4140.8,2.1,,,20042,cts.rst
route_4,global_route,cts_4 (frozen outline),,,51.0,-181.5,-12897.7,-81.0,none after 9 extra iterations,,20042,route.rst
route_4_detail,detail_route,route_4,,,51.0,,,,none (global),115 markers in pass 15 and still running,20042,route.rst
route_5,detail_route,route_4 (frozen outline),,,51.0,-220.7,-17480.0,-90.6,none (global),57 markers after 20 passes on the trunk's double-width nets,20042,route.rst
signoff_1,signoff,route_5 filled without ECO,74003,,51.0,-240.9,,-90.6,,4 deck rules (M4.W.3 M4.AUX.3 M5.W.3 M5.AUX.3) and 57 router markers,20042,signoff.rst
eco_1,eco,route_5,,,,-154.9,,-14.1,,stopped by DRT-1231 in the third attempt (64381 markers at 60% of the first pass),,route.rst
place_8,detail_place,61c758f on the frozen outline,68807,77058,44.5,0.0,0.0,0.0,,,,place.rst
cts_5,cts,place_8,,,50.0,-46.5,-2592.9,5.6,,,19647,cts.rst
route_6,global_route,cts_5,,,50.0,-308.6,-91838.0,-52.3,none after 11 extra iterations; one gcell over after the port moves (balancing taken out),,19647,route.rst
route_7,detail_route,route_6,,,50.0,-380.3,-153931.9,-51.2,none (global),0 markers after 9 passes,19647,route.rst
signoff_2,signoff,route_7 filled without ECO,68795,86765,50.2,-380.3,-149300.0,-69.2,,0 deck markers beyond the stock rules and 0 router markers,19647,signoff.rst
route_8,global_route,61c758f with read-pointer copies (experiment not in the repository),69275,,,-436.3,-123103.8,-41.6,none,,,route.rst
eco_3,eco,route_7 with a full reroute,,,,-429.1,-186485.0,-26.1,none after 12 extra iterations,0 markers after 9 passes,,route.rst
signoff_3,signoff,eco_3 filled,68795,88925,50.6,-429.1,-173500.0,-70.4,,0 deck markers beyond the stock rules and 0 router markers,,signoff.rst
cts_6,cts,place_8 stitched again with the flow of 3264db7,,,50.0,0.4,0.0,4.5,,,19532,cts.rst
eco_4,eco,route_7 repairs only with a slew margin (no reroute),,,,-217.9,,-6.0,,,,route.rst
route_11,global_route,61c758f with read-pointer copies and a scan_en tree (experiment not in the repository),69275,,50.0,-154.2,-11589.3,-43.9,none,,19542,route.rst
place_9,detail_place,f222a5d (make signoff from a clean checkout),68807,,,11.2,0.0,,,,,route.rst
cts_7,cts,place_9,,,50.0,0.4,0.0,4.5,,,19532,route.rst
route_9,global_route,cts_7,,,50.0,-221.7,-22284.5,-38.9,none after 11 extra iterations,,19532,route.rst
route_10,detail_route,route_9,,,,-329.0,,-35.2,none (global),0 markers after 8 passes,,route.rst
eco_5,eco,route_10 with a full reroute (clock nets too),,,,-411.3,-72663.6,-73.3,none after 11 extra iterations,0 markers after 8 passes,19737,route.rst
signoff_4,signoff,eco_5 filled (make signoff from a clean checkout of f222a5d),68795,,50.4,-411.3,-71460.0,-53.4,,0 deck markers beyond the stock rules and 0 router markers,,signoff.rst
eco_6,eco,route_10 with the clock nets' wires kept (888f067),,,,-462.4,-96908.4,-20.4,none after 12 extra iterations,0 markers after 9 passes,,route.rst
signoff_5,signoff,eco_6 filled (make signoff of 888f067 from the clean run's route),68795,,50.4,-462.4,-98940.0,-11.1,,0 deck markers beyond the stock rules and 0 router markers,,signoff.rst
place_10,detail_place,61c758f with gate copies and a scan_en tree,68807,,,11.2,0.0,,,,,cts.rst
cts_8,cts,place_10 with one tree for gates and registers,,,50.0,-0.6,-0.6,5.5,,,19471,cts.rst
route_12,global_route,cts_8,,,50.0,-134.1,-9366.6,-22.5,none after 11 extra iterations,,19471,route.rst
place_11,detail_place,61c758f with the wire estimates of estimate.rst,68807,,,0.2,0.0,,,,,estimate.rst
cts_9,cts,place_11,,,50.0,-87.0,-1357.6,-70.5,,,19697,cts.rst
route_13,global_route,cts_9 with setup and hold repair and an incremental reroute,,,51.0,-256.3,-6383.7,3.0,none after 12 extra iterations,,19770,route.rst
place_12,detail_place,response stage (afcf42d) on the flow of cts_9 with TAP balancing,70402,,,0.4,0.0,,,,,cts.rst
cts_10,cts,place_12,,,51.0,-38.7,-893.6,5.7,,,19993,cts.rst
route_14,global_route,cts_10 (stopped),,,51.0,,,,not converged after 40 extra iterations,,19993,route.rst
place_13,detail_place,as place_12 with the platform's wire estimates through placement,70402,,,12.9,0.0,,,,,cts.rst
cts_11,cts,place_13,,,51.0,-67.1,-7428.5,4.7,,,20020,cts.rst
route_15,global_route,cts_11 (stopped),,,51.0,,,,not converged after 42 extra iterations,,20020,route.rst
place_14,detail_place,as place_12 with each gate copy named by its gate in the chains,70402,,,0.4,0.0,,,,,cts.rst
cts_12,cts,place_14,,,49.0,-62.5,-2590.5,4.4,,,19288,cts.rst
route_16,global_route,cts_12 (stopped in its hold repair),,,49.0,-112.1,-11771.8,-94.4,none after 11 extra iterations,,19288,route.rst
place_15,detail_place,as place_14 with a placement density of 0.55,70402,,,0.0,0.0,,,,,cts.rst
cts_13,cts,place_15,,,50.0,-26.0,-751.2,6.0,,,19400,cts.rst
route_17,global_route,cts_13 with setup and hold repair and an incremental reroute,,,50.0,-9.1,-9.1,4.5,none after 14 extra iterations,,19543,route.rst
eco_7,eco,route_10 with setup repair and only the changed nets rerouted (stopped in detailed route),,,,-28.8,-28.8,6.0,none (6222 nets),17749 markers after 2 passes then DRT-1231 restarts; timing before reroute,,route.rst
route_18,detail_route,route_17,,,,-45.4,-59.2,-2.7,none (global),0 markers after 8 passes,,route.rst
eco_8,eco,route_18 repairs only (stopped before the reroute),,,,-19.8,-19.8,6.0,,,,route.rst
place_16,detail_place,f1565f0 (make signoff from a clean checkout),70402,,,0.0,0.0,,,,,signoff.rst
cts_14,cts,place_16,,,50.0,-26.0,-751.2,6.0,,,19400,signoff.rst
route_19,global_route,cts_14,,,50.0,-9.1,-9.1,4.5,none after 14 extra iterations,,19543,signoff.rst
route_20,detail_route,route_19,,,,-45.4,-59.2,-2.7,none (global),0 markers after 8 passes,,signoff.rst
eco_9,eco,route_20 with setup repair and a full reroute of the signal nets,,,,-49.6,-178.5,-11.1,none,0 markers after 8 passes,,signoff.rst
signoff_6,signoff,eco_9 filled (make signoff from a clean checkout of f1565f0),70390,89971,50.0,-49.6,-186.6,0.4,,0 deck markers beyond the stock rules and 0 router markers,13584,signoff.rst
place_17,detail_place,82e58dc (ownership owner judged in each row),71321,,,,,,,,,cts.rst
cts_15,cts,place_17 with the flow of signoff_6,,,,-69.3,-5662.7,5.6,,,,cts.rst
cts_16,cts,place_17 with every gate an ICGx5 and its cluster split by estimated clock slew,,,,-56.0,-817.9,5.8,,,,cts.rst
cts_17,cts,place_17 with ICGx5 only where the cluster is over budget (stopped before repair),,,,,,,,,,cts.rst
cts_18,cts,cts_16's flow with the write-back term after the OR of the rows (dropped),,,,-145.5,-2073.4,5.8,,,,cts.rst
route_21,global_route,cts_15,,,,-37.3,-51.7,4.4,none,,,cts.rst
route_22,global_route,cts_16,,,,17.3,0.0,4.3,none,,,cts.rst
place_18,detail_place,668af34 (host and write-back term registered in C1) in make signoff of 824fc8b,71171,,,,,,,,,cts.rst
cts_19,cts,place_18,,,,-36.6,-439.8,5.9,,,19487,cts.rst
route_23,global_route,cts_19,,,,16.4,0.0,5.5,none,,19547,cts.rst
route_24,detail_route,route_23,,,,4.1,0.0,-13.5,none (global),0 markers after 8 passes,,route.rst
route_25,detail_route,route_22 repeated on c47fea5,,,,-3.3,-8.5,-3.5,none (global),0 markers after 8 passes,,route.rst
eco_10,eco,route_24 with a full reroute,,,,7.3,0.0,-3.1,none,0 markers after 7 passes,,route.rst
eco_11,eco,route_24 with new guides for the changed nets only (by hand),,,,20.8,0.0,4.6,none,0 markers after 7 passes,,route.rst
signoff_7,signoff,eco_10 filled (make signoff from a clean checkout of 824fc8b),71159,88150,50.0,7.3,0.0,-8.7,,0 deck markers beyond the stock rules and 0 router markers,13577,signoff.rst
eco_12,eco,route_24 repeated with new guides for the changed nets only (make signoff of 2f3b034),,,,20.8,0.0,4.6,none,0 markers after 7 passes,,route.rst
signoff_8,signoff,eco_12 filled (make signoff from a clean checkout of 2f3b034),71159,88150,50.0,26.8,0.0,-3.5,,0 deck markers beyond the stock rules and 0 router markers,13577,signoff.rst
eco_13,eco,route_24 repeated with the constraints read after the extraction (make signoff of 7fd5222),,,,21.7,0.0,2.8,none,0 markers after 7 passes,,route.rst
signoff_9,signoff,eco_13 filled (make signoff of 7fd5222 on the build folder of signoff_8) with SIGNOFF PASS,71159,88392,50.0,21.7,0.0,3.3,,0 deck markers beyond the stock rules and 0 router markers,13594,signoff.rst
signoff_10,signoff,place_18 to eco_13 repeated and filled (make signoff from a clean checkout of 910529e for release 1.1) with SIGNOFF PASS,71159,88392,50.0,21.7,0.0,3.3,,0 deck markers beyond the stock rules and 0 router markers,13594,signoff.rst
signoff_11,signoff,make signoff from a clean checkout of accfb8e for release 1.2 with SIGNOFF FAIL (slack, clocks and electrical),71036,,,-3.3,-8.8,-2.1,,,,signoff.rst
signoff_12,signoff,make signoff from a clean checkout of 2f4c20a for release 1.2 with SIGNOFF FAIL (crossings; the other checks were not read),71182,,,12.4,0.0,5.8,,,13670,signoff.rst
signoff_13,signoff,make signoff from a clean checkout of 8af4412 for release 1.2 with SIGNOFF FAIL (clocks: port registers in capture),71182,89112,50.2,12.6,0.0,5.8,none,0 router markers,13670,signoff.rst
signoff_14,signoff,make signoff and make handoff from a clean checkout of 3f02dbc for release 1.2 with SIGNOFF PASS,71182,89298,50.3,19.3,0.0,5.8,none,0 router markers,13684,signoff.rst
r12_rebuild,signoff,make place and the back-end of 3f02dbc rebuilt in a fresh clone with an empty build folder (no sign-off),71182,89298,50.3,19.3,0.0,5.8,none,0 router markers,13684,power.rst
power_2,power,sign-off's power check on the ECO database of r12_rebuild (78.59 mW),,,,,,,,,,power.rst
cts_36,cts,r12_rebuild's placement with the chains packed along clock-gate copies,,,,-62.3,-2590.0,5.3,,,,scan_stitch.rst
cts_37,cts,cts_36 with the TAP clock mux held at r12_rebuild's level (outside the flow),,,,-63.2,-1310.0,5.7,,,,scan_stitch.rst
cts_40,cts,r12_rebuild's scan-stitched database with hold repair on delay cells,,84330,,-47.9,-1192.5,5.6,,,19372,cts.rst
route_40,global_route,cts_40 routed globally,,,,15.4,0.0,6.0,none,,19416,cts.rst
cts_42,cts,cts_40's flow with the packed chains and the TAP registers as port registers,,,,-63.3,,6.0,,,19412,cts.rst
route_42,global_route,cts_42 routed globally,,,,19.4,0.0,-0.8,none,,19461,cts.rst
cts_43,cts,cts_42 repeated with the TAP mux checked against a lead on the mean (stopped at the trunk rule),,,,-63.3,,6.0,,,19412,cts.rst
cts_44,cts,the release 1.3 candidate from its RTL in a fresh clone (gated banks and packed chains and TAP check and delay-cell hold repair),70907,,,-49.0,-724.3,3.5,,,19314,cts.rst
route_44,global_route,cts_44 routed globally,,,,-51.4,-88.0,2.6,none,,19420,cts.rst
cts_45,cts,f744a43: the power work with the RTL mends of release 1.2.1 in a fresh clone,70972,84544,,-125.0,-2216.1,5.2,,,19484,cts.rst
route_45,global_route,cts_45 routed globally (stopped in its hold repair),,,,-48.6,-322.9,,none,,,cts.rst
signoff_15,signoff,release 1.2.1: the flow of e5998f9 in a fresh clone with an empty build folder then make signoff and make handoff at 65b8f53 on that build (SIGNOFF FAIL on clocks: port skew 46.3 ps at SS against 44.4 ps),71544,95980,50.4,13.9,0.0,5.6,none,0 router markers,13740,signoff.rst
signoff_16,signoff,release 1.2.1: the clock and hold ECOs of 6813e02 on signoff_15's build then make signoff and make handoff (SIGNOFF PASS: port skew 28.6 ps at SS),71532,95989,50.4,13.9,0.0,5.6,none,0 router markers,13740,signoff.rst
cts_46,cts,47792bc in a fresh clone with an empty build folder (repeats cts_45),70972,84544,,-125.0,-2216.1,5.2,,,19484,cts.rst
route_46,detail_route,cts_46 routed globally and in detail (TAP port registers 61.1 ps early at FF and clock slew 60.0 ps at TT on the extraction),,85380,50,-65.9,-199.5,-2.1,none,0 router markers,19571,cts.rst
cts_47,cts,the TAP hold from the TAP registers' mean in every stage (stopped at global route: 127 ps of setup lost from tdi),70972,,,,,,,,,cts.rst
cts_48,cts,cts_46's stitch with the TAP registers delayed together at the root of their tree,,84533,,-125.0,-2233.0,6.0,,,19483,cts.rst
signoff_17,signoff,the flow of 8b6b314 (clock ECO of 735438a) in a fresh clone with an empty build folder then make signoff --record (stopped after 25 minutes of sign-off: setup -17.3 ps and hold -3.6 ps at SS),70972,,50,-17.3,-28.7,-3.6,none,0 router markers,19559,signoff.rst
signoff_18,signoff,the hold ECO of f7a5743 on signoff_17's build then make signoff --record (SIGNOFF FAIL on a setup miss at SS that signoff/pending did not list and goals open at 77.6 mW),70960,90723,50.0,-17.3,-28.7,7.3,none,0 router markers,19559,signoff.rst
cts_49,cts,the scan stitch of 877e09c and of b956b17 and the tree stage of 0d3e827 on signoff_18's placement (stitch of 877e09c stops on two hops of chain 31 over 40 um),,84325,50,-45.1,-1106.3,5.9,,,19422,cts.rst
signoff_19,signoff,the flow of 62e8344 in a fresh clone with an empty build folder then make signoff --record (stopped after 21 minutes of sign-off: the clock ECO had left 87.9 ps of clock slew at TT),70972,,50,5.4,,5.1,none,0 router markers,19518,signoff.rst
eco_14,clock_eco,the clock ECO of d2f17db on a copy of signoff_19's build (clock slew at TT 87.9 to 55.8 ps),,,,5.4,,-5.5,,0 router markers,,signoff.rst
signoff_20,signoff,the clock ECO of d2f17db and the stages after it on a copy of signoff_19's build then make signoff --record at 5091bef (SIGNOFF FAIL on rtl and goals open at 77.4 mW),70960,90650,49.9,6.3,0.0,5.0,none,0 router markers,19519,signoff.rst
