Runs
====

Each row is one flow run of the full-size design at Q = 4. Slack is in ns,
setup at the slow corner and hold at the fast corner, from the flow's own
report after the stage reached, with ideal clocks before the clock tree.
Area is the standard-cell area. A record of each run that decided something
is kept beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - synth-q
     - synthesis at Q = 4, 5, 6
     -
     -
     -
     -
     -
     - 0.92, 1.04, 1.17
     - Batch size from the first synthesis
   * - place-1
     - placement
     - +0.127
     - 0
     - -0.29
     - not run
     - not run
     - 1.187
     - First placement
   * - place-2
     - placement
     - +0.507
     - 0
     - -0.29
     - not run
     - not run
     - 1.187
     - First placement
   * - cts-1
     - clock tree, buffer every 100 um
     - -0.603 before repair
     -
     -
     -
     -
     -
     - Clock tree and global route
   * - cts-2
     - clock tree, buffer every 400 um, repaired
     - +0.324
     - 0
     - +0.046
     -
     -
     -
     - Clock tree and global route
   * - grt-1
     - global route, stopped
     -
     -
     -
     - 2,876
     -
     -
     - Clock tree and global route
   * - grt-3
     - global route, hold repair stopped
     -
     -
     - -0.228
     - 0
     -
     -
     - Clock tree and global route
   * - grt-5
     - global route with repair
     - +0.099
     - 0
     - -0.487
     - 0
     - not run
     -
     - Clock tree and global route
   * - route-1
     - detailed route, stopped at iteration 10
     -
     -
     -
     - 0
     - 6,934
     -
     - First detailed route
   * - cts-3
     - clock tree, Metal4 estimate, balanced, repaired
     - +0.070
     - 0
     - +0.043
     -
     -
     -
     - Clock tree balance
   * - grt-6
     - global route with repair
     - -0.338
     - -1.160
     - -0.373
     - 0
     - not run
     -
     - Clock tree balance
   * - grt-7 to grt-11
     - global route, SRAMs closed to signals in five ways
     -
     -
     -
     - 0 to over 10,000
     - not run
     -
     - Global route with the SRAMs closed
   * - grt-12
     - global route, Metal4 blockage over the SRAMs, port diodes
     - -2.78 (test bypass path)
     - -25.84
     -
     - 0
     - not run
     -
     - Global route with the SRAMs closed
   * - route-2
     - detailed route of grt-12, stopped after iteration 6
     -
     -
     -
     - 0
     - 8,320
     -
     - Second detailed route
   * - grt-13, grt-14
     - global route, TopMetal1 adjustment 0.5 and 0.6, stopped
     -
     -
     -
     - 1,774 and 3,212
     -
     -
     - Second detailed route
   * - place-3 to place-6
     - placement with a crossbar region, stopped in placement
     -
     -
     -
     -
     -
     -
     - Second detailed route
   * - route-3
     - detailed route of grt-12 to iteration 4, fill, GDS
     - +0.05
     - 0
     - 384 endpoints
     - 0
     - 8,582
     -
     - Second detailed route
   * - eco-1
     - ECO on route-3, fill, GDS, whole sign-off
     - -0.638
     - -1.295
     - -0.033
     - 0
     - 8,694
     - 1.387
     - First ECO, Sign-off runs
   * - place-7
     - crossbar registers fixed beside stores 3 and 1, global route stopped
     -
     -
     -
     - 8,865
     -
     -
     - Second detailed route
   * - place-8
     - placement, memory column over the core's height, TopMetal1 tracks at
       3.28 um
     -
     -
     -
     -
     -
     -
     - Memory column over the core's height
   * - grt-15, grt-16
     - trial global routes of place-8, two sets of layer adjustments
     -
     -
     -
     - 0 and 184
     -
     -
     - Memory column over the core's height
   * - cts-4
     - clock tree on place-8 with buffers at branching points, repaired
     - +0.161
     - 0
     - +0.050
     -
     -
     -
     - Memory column over the core's height
   * - place-9
     - placement as place-8, with the scan_in buffers
     - -0.27
     - -0.55
     -
     - 0 (grt-17)
     -
     - 1.183
     - Memory column over the core's height
   * - cts-5, cts-6
     - clock tree on place-9, repaired; cts-6 with an unbalance ratio of 1.0
     - +0.142
     - 0
     - +0.044
     -
     -
     - 1.408
     - Memory column over the core's height
   * - grt-18
     - global route of cts-5 with repair
     - +0.008
     - 0
     - -0.663 (not repaired)
     - 0
     -
     - 1.432
     - Memory column over the core's height
   * - route-4
     - detailed route of grt-18 with antenna rounds, stopped
     -
     -
     -
     - 0
     - 0, then 87 in the antenna round
     -
     - Memory column over the core's height
   * - route-5
     - detailed route of grt-18 without antenna rounds, fill, GDS
     - -1.44 (test bypass path)
     - -7.55
     - 451 endpoints
     - 0
     - 0
     -
     - Memory column over the core's height
   * - eco-2
     - ECO on route-5, fill, GDS, whole sign-off
     - -0.574
     - -4.211
     - +0.006
     - 0
     - 0
     - 1.456
     - Memory column over the core's height, Sign-off runs
   * - eco-3
     - second ECO round on sign-off's extraction, fill, GDS, whole sign-off
     - +0.0004
     - 0
     - +0.014
     - 0
     - 0
     - 1.457
     - Memory column over the core's height, Sign-off runs
   * - cts-7 to cts-10
     - clock tree on place-9 with the clock gates split, four settings
     - -0.038 to +0.001
     -
     - +0.049 to +0.050
     -
     -
     -
     - Clock gates split by place
   * - cts-11
     - clock tree on place-9, gates split, far clock pins buffered, repaired
     - -0.021
     - -0.088
     - +0.050
     -
     -
     - 1.551
     - Clock gates split by place
   * - grt-19
     - global route of cts-11 with repair
     - -0.388
     - -3.648
     - (not repaired)
     - 0
     -
     - 1.572
     - Clock gates split by place
   * - route-6
     - detailed route of grt-19, fill, GDS
     - -1.930
     - -16.00
     - -0.345
     - 0
     - 0
     - 1.583
     - Clock gates split by place
   * - eco-4
     - ECO on route-6 with sizing on the extracted load and antenna rounds, fill, GDS, whole sign-off
     - -0.77 (flow); -1.097 (sign-off)
     - -44.18 (flow)
     - -0.086 (sign-off)
     - 0
     - 0
     - 1.591
     - Clock gates split by place, ECO sized on the extracted load, Sign-off runs
   * - eco-5
     - second ECO round on eco-4, on sign-off's extraction; stopped three times with DRT-1231, then run with every net routed again; fill, GDS, whole sign-off
     - -0.97 (flow); -1.619 (sign-off)
     - -70.85 (flow)
     - +0.034 (sign-off)
     - 0
     - 0
     - 1.593
     - ECO sized on the extracted load, Sign-off runs
   * - eco-6
     - third ECO round on eco-5, on sign-off's extraction, with the two weakest buffers left out, a 90% capacitance margin and setup sized first to 0.1 ns; every net routed again; fill, GDS, whole sign-off
     - -0.79 (flow); -0.181 (sign-off)
     - -27.64 (flow)
     - +0.034 (sign-off)
     - 0
     - 0
     - 1.595
     - Third to fifth ECO rounds, Sign-off runs
   * - eco-7
     - fourth ECO round on eco-6, as eco-6 with the delay cells left to hold repair and five antenna rounds; every net routed again; fill, GDS, whole sign-off
     - -0.02 (flow); -0.182 (sign-off)
     - -0.02 (flow)
     - +0.039 (sign-off)
     - 0
     - 0
     - 1.597
     - Third to fifth ECO rounds, Sign-off runs
   * - eco-8
     - fifth ECO round on eco-7, as eco-7 with fan-out counted without the antenna diodes (no repair_design), sizing again after setup and a 0.15 ns setup margin; every net routed again; fill, GDS, whole sign-off
     - +0.21 (flow); met (sign-off)
     - 0 (flow)
     - -0.0012 (sign-off, 1 endpoint)
     - 0
     - 0
     - 1.598
     - Third to fifth ECO rounds, Sign-off runs
   * - eco-9
     - sixth ECO round on eco-8, as eco-8 with a 0.08 ns hold margin and an 85% capacitance margin; every net routed again; fill, GDS, whole sign-off
     - +0.26 (flow); -0.027 (sign-off, 1 endpoint)
     - 0 (flow); -0.027 (sign-off)
     - +0.026 (sign-off)
     - 0
     - 0
     - 1.600
     - Sixth and seventh ECO rounds, Sign-off runs
   * - eco-10
     - seventh ECO round on eco-9, as eco-9 with a 0.3 ns setup margin and a 90% slew margin on the SRAM inputs; every net routed again; fill, GDS, whole sign-off
     - +0.34 (flow); +0.285 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0
     - 1.601
     - Sixth and seventh ECO rounds, Sign-off runs
   * - cts-12
     - tree step alone on cts-11's placement, clock gates in groups of 64 within 300 um; clock check on the estimate: 3.402 ns, skew 0.737 ns (slow)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - Clock tree trials
   * - cts-13
     - as cts-12 with groups of 128 within 400 um: 3.707 ns, skew 0.956 ns (slow)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - Clock tree trials
   * - cts-14
     - as cts-12 with groups of 16 within 120 um: 3.251 ns, skew 0.760 ns (slow)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - Clock tree trials
   * - cts-15
     - as cts-11 with the tree's buffers 800 um apart and branching buffers at 200 um: 3.047 ns, skew 0.641 ns (slow)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - Clock tree trials
   * - cts-16
     - own core clock tree (first form) on place-9, clock gates in groups of 8 within 120 um, repaired; tree builder on pclk only
     - -0.053
     - not read
     - +0.051
     -
     -
     - not read
     - The core clock's own tree
   * - grt-20
     - global route of cts-16 with repair
     - -0.024
     - -0.077
     - (not repaired)
     - 0
     -
     - not read
     - The core clock's own tree
   * - route-7
     - detailed route of grt-20, fill, GDS; own clock check on sign-off's extraction: 2.654 ns, skew 0.788 ns (slow); 1.305 ns, 0.436 ns (fast)
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - The core clock's own tree
   * - cts-17
     - own core clock tree with the top at the core's centre over four quadrants, leaf groups within 120 um, SRAM leaves behind a small buffer, repaired
     - -0.059
     - -0.437
     - +0.051
     -
     -
     - 1.401
     - The core clock's own tree
   * - grt-21
     - global route of cts-17 with repair
     - -0.004
     - -0.035
     - (not repaired)
     - 0
     -
     - 1.423
     - The core clock's own tree
   * - route-8
     - detailed route of grt-21, fill, GDS; own clock check on sign-off's extraction: 3.265 ns, skew 0.857 ns (slow); 1.685 ns, 0.447 ns (fast)
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - The core clock's own tree
   * - cts-18
     - as cts-17 with repeaters on the upper levels' long nets (span 700 um; 21 repeaters), repaired
     - -0.004
     - -0.010
     - +0.051
     -
     -
     - 1.402
     - The core clock's own tree
   * - grt-22
     - global route of cts-18 with repair
     - -0.045
     - -0.332
     - (not repaired)
     - 0
     -
     - 1.424
     - The core clock's own tree
   * - route-9
     - detailed route of grt-22, fill, GDS; own clock check on sign-off's extraction: 2.918 ns, skew 0.527 ns (slow); 1.444 ns, 0.278 ns (fast)
     - -2.391
     - -12.51
     - -0.286
     - 0
     - 0
     - 1.431
     - The core clock's own tree
   * - cts-19
     - as cts-18 with the top south of the table SRAMs, at (858, 648) um (24 repeaters), repaired
     - +0.001
     - 0
     - +0.050
     -
     -
     - 1.403
     - The core clock's own tree
   * - grt-23
     - global route of cts-19 with repair
     - +0.010
     - 0
     - (not repaired)
     - 0
     -
     - 1.423
     - The core clock's own tree
   * - route-10
     - detailed route of grt-23, fill, GDS; own clock check on sign-off's extraction: 2.588 ns, skew 0.803 ns (slow); 1.223 ns, 0.426 ns (fast)
     - -1.475
     - -17.07
     - -0.216
     - 0
     - 0
     - 1.431
     - The core clock's own tree
   * - eco-11
     - first ECO round on route-10 (clock balance, then repair against sign-off's extraction, settings of flow/eco.mk); every net routed again, fill, GDS; quick sign-off (slack, electrical, antenna, clocks) and own clock check
     - +0.199 (flow); +0.175 (sign-off)
     - 0 (flow)
     - +0.032 (flow); +0.033 (sign-off)
     -
     - 0
     - 1.441
     - The core clock's own tree
   * - eco-12
     - second ECO round on eco-11, settings of flow/eco2.mk (those of flow/eco.mk); every net routed again, fill, GDS; quick sign-off and own clock check
     - +0.324 (flow); +0.230 (sign-off)
     - 0 (flow)
     - +0.046 (flow); +0.044 (sign-off)
     -
     - 0
     - 1.443
     - The core clock's own tree
   * - eco-13
     - third ECO round on eco-12, as eco-12 with SRAM outputs over 85% of their capacitance limit buffered (flow/eco3.mk); every net routed again, fill, GDS, whole sign-off (PASS); own clock check 2.487 ns, skew 0.439 ns (slow)
     - +0.401 (flow); +0.275 (sign-off)
     - 0 (flow)
     - +0.064 (flow); +0.046 (sign-off)
     -
     - 0
     - 1.444
     - The core clock's own tree
   * - eco-14
     - fourth ECO round on eco-13 (flow/eco4.mk): 31 diodes at SRAM inputs and 22 at input ports, 275 nets routed again, fill, GDS; whole sign-off (PASS); stricter antenna reading: no item
     - +0.40 (flow); +0.275 (sign-off)
     - 0 (flow)
     - +0.065 (flow); +0.045 (sign-off)
     -
     - 0
     - 1.4445
     - Antenna diodes at SRAM inputs and input ports (eco-14)
   * - place-10
     - placement with the 1.5 die and each input's diode and buffer fixed at its pin (port_cells.tcl); flow SDC with scan_en free, worst path scan_en to a SAD register
     - -1.701
     - -30.48
     - -0.283
     - not run
     - not run
     -
     - Global route on the 1.5 die
   * - cts-20
     - clock tree of place-10, repaired
     - -0.040
     - -0.43
     - +0.050
     -
     -
     -
     - Global route on the 1.5 die
   * - grt-24
     - global route of cts-20, Metal3 reserve 25%, 30 congestion iterations: GRT-0116
     -
     -
     -
     - 12
     -
     -
     - Global route on the 1.5 die
   * - grt-25
     - as grt-24 with a Metal3 reserve of 20%: GRT-0116
     -
     -
     -
     - 20
     -
     -
     - Global route on the 1.5 die
   * - grt-26
     - as grt-25 with 60 congestion iterations, repaired
     -
     -
     -
     - 0
     -
     -
     - Global route on the 1.5 die
   * - grt-27
     - as grt-25 with the core at the old die's place (margins 4.8 um west, 0.96 um east), from its own placement, 30 iterations: GRT-0116
     -
     -
     -
     - 11
     -
     -
     - Global route on the 1.5 die
   * - route-11
     - detailed route of grt-26, fill, GDS; own clock check on sign-off's extraction: 3.204 ns, skew 1.369 ns (slow); 0.810 ns skew (fast)
     -
     -
     -
     -
     - 0
     -
     - Core clock tree on the 1.5 die
   * - eco-15
     - first ECO round on route-11: clock balance took the sinks to 2.416 to 3.162 ns, then RSZ-3003 on a port buffer's net (fixed in e3a22c4); stopped
     - -5.994 before (flow, test ports free)
     -
     - -0.877 before (flow)
     -
     -
     -
     - Clean rebuilds on the 1.5 die
   * - rebuild-1
     - make signoff from an empty build folder at 5671af2: global route, 60 iterations, GRT-0116
     -
     -
     -
     - 53
     -
     -
     - Clean rebuilds on the 1.5 die
   * - rebuild-2
     - make signoff from an empty build folder at f71da6b: global route ended with overflow allowed, antenna repair did not return; stopped
     -
     -
     -
     - 27
     -
     -
     - Clean rebuilds on the 1.5 die
   * - grt-28
     - rebuild-2's placement, incremental routes at 3 congestion rounds (198c9f6): antenna repair still did not return; stopped
     -
     -
     -
     - 27
     -
     -
     - Clean rebuilds on the 1.5 die
   * - grt-29
     - rebuild-2's placement with the antenna repair left to the ECO rounds (f9dd6a9), 28 minutes
     -
     -
     -
     - 27
     -
     -
     - Clean rebuilds on the 1.5 die
   * - route-12
     - detailed route of grt-29: no violation after 14 iterations
     -
     -
     -
     -
     - 0
     -
     - Clean rebuilds on the 1.5 die
   * - rebuild-3
     - make signoff from an empty build folder at e6c36a8: stopped by hand at placement after eco-16
     -
     -
     -
     -
     -
     -
     - Clean rebuilds on the 1.5 die
   * - eco-16
     - first ECO round on route-12 (e6c36a8): stopped on invalid command name "NULL" in the sizing on the extracted load
     -
     -
     -
     -
     -
     -
     - Clean rebuilds on the 1.5 die
   * - rebuild-4
     - make signoff from an empty build folder at 9db6e10: stopped by hand at global route after eco-17
     -
     -
     -
     -
     -
     -
     - Clean rebuilds on the 1.5 die
   * - eco-17
     - first ECO round on route-12 (9db6e10): stopped with DRT-0352 after the antenna repair
     -
     -
     -
     -
     -
     -
     - Clean rebuilds on the 1.5 die
   * - rebuild-5
     - make signoff from an empty build folder at 6cde352: its global route log was renamed by rebuild-4's surviving process; failed
     -
     -
     -
     - 27
     -
     -
     - Clean rebuilds on the 1.5 die
   * - grt-30
     - rebuild-2's clock tree, tree nets on Metal5 and TopMetal1 only: 1,764 tracks over on TopMetal1; stopped
     -
     -
     -
     - 1,832
     -
     -
     - Clock trunk wires on the 1.5 die
   * - grt-31
     - as grt-30 with Metal4 again and a wide rule on the 882 trunk nets: the router took the rule off net by net (GRT-0273); stopped
     -
     -
     -
     -
     -
     -
     - Clock trunk wires on the 1.5 die
   * - rebuild-6
     - make signoff from an empty build folder at 6cde352: stopped by hand at detailed route, since the first ECO round alone would take over two hours (eco-18)
     -
     -
     -
     -
     -
     -
     - Clean rebuilds on the 1.5 die
   * - eco-18
     - first ECO round on route-12 (6cde352): its full reroute ended its 24 iterations with 11 violations after 2 hours, then its antenna rounds; stopped there
     -
     -
     -
     -
     -
     -
     - Clean rebuilds on the 1.5 die
   * - route-13
     - detailed route of grt-29 with the wide rule on the clock trunk: no violation after 13 iterations; latest clock 2.541 ns (route-12: 2.838 ns) on sign-off's slow extraction
     -
     -
     -
     -
     - 0
     -
     - Clock trunk wires on the 1.5 die
   * - grt-32
     - rebuild-2's synthesis with the store channels' mouths held free during global placement, through the global route
     -
     -
     -
     - 2
     -
     -
     - Global route on the 1.5 die
   * - route-14
     - detailed route of grt-32 with the wide rule on the clock trunk: no violation after 9 iterations (31 minutes); latest clock 2.837 ns, skew 1.021 ns on sign-off's slow extraction
     -
     -
     -
     -
     - 0
     -
     - Clock trunk wires on the 1.5 die
   * - place-11
     - route-14's synthesis placed again with every south input pin clear of the TopMetal1 straps' tracks; check-floorplan and the early sign-off pass
     -
     -
     -
     -
     -
     -
     - Clean rebuilds on the 1.5 die
   * - eco-19
     - first ECO round on route-14 (81e0ed3 flow): its full reroute at 123 violations after 12 iterations, 102 on TopMetal1; still running when recorded
     -
     -
     -
     -
     -
     -
     - Clean rebuilds on the 1.5 die
   * - grt-33
     - global route of place-11 (9f618a8 flow), 13 minutes
     -
     -
     -
     - 0
     -
     -
     - Clean rebuilds on the 1.5 die
   * - route-15
     - detailed route of grt-33: no violation after 7 iterations; abstract antenna figures: no input exposed; latest clock 2.872 ns, skew 1.123 ns on sign-off's slow extraction
     -
     -
     -
     -
     - 0
     -
     - Clean rebuilds on the 1.5 die
   * - route-16
     - place-11 with the tree's nodes kept out of the whole table block (scratch change, not kept): latest clock 3.788 ns, skew 2.018 ns on sign-off's slow extraction
     -
     -
     -
     - 0
     - 0
     -
     - Clock trunk wires on the 1.5 die
   * - eco-20
     - first ECO round on route-15 (240e471 flow): every net routed again, detailed route clean in 10 iterations, three antenna rounds, 52 minutes
     -
     -
     -
     -
     - 0
     -
     - Clean rebuilds on the 1.5 die
   * - eco-21
     - eco-20's repair with only the changed cells' and their neighbours' 15,081 nets routed again: stopped with DRT-1231 on an unchanged cell
     -
     -
     -
     -
     -
     -
     - Clean rebuilds on the 1.5 die
   * - eco-22
     - eco-21 with the router's pin access run on the whole block first: the same DRT-1231 on the same pin
     -
     -
     -
     -
     -
     -
     - Clean rebuilds on the 1.5 die
   * - grt-34
     - first global route only (no repair) of place-11's tree stage, one thread, to read the trunk's guides: clktree_2_2_net already detours on Metal5 with 57 um of TopMetal1
     -
     -
     -
     -
     -
     -
     - Clock trunk wires on the 1.5 die
   * - rebuild-7
     - make signoff from an empty build folder at 83175d8, cores 0 to 7: synthesis to the second ECO round in 2 h 22 min (stage times in the record), stopped in the third round when eco-23 failed
     -
     -
     -
     - 0
     - 0
     -
     - Clean rebuilds on the 1.5 die
   * - eco-23
     - eco-20 through the second to fourth ECO rounds, views, whole sign-off and own checks: SIGNOFF FAIL (routing, drc, lvs, parasitics: 104 trunk nets cut by the fourth round's incremental route; slack: input hold -0.134 ns fast; electrical: one SRAM output at 76.65 fF)
     -
     -
     - -0.134
     -
     - 0
     -
     - Clean rebuilds on the 1.5 die
   * - eco-24
     - eco-23's fourth round again with every wide-rule net routed again: no cut wire; sign-off's lvs, parasitics, routing and antenna pass
     -
     -
     -
     -
     - 0
     -
     - Clean rebuilds on the 1.5 die
   * - eco-25
     - eco-23's second round through the third round with the constraints read again after the balance and SRAM outputs buffered from 70%, then the fourth round with wide-rule nets routed again: whole sign-off 29 checks passed, record failed against another scout run's figures; own clock check 2.845 ns
     - +0.176
     - 0
     - +0.016
     -
     - 0
     -
     - Clean rebuilds on the 1.5 die
   * - grt-35
     - first global route only of route-15's tree stage with -resistance_aware, cores 8 to 14: clktree_2_2_net 3,031 to 1,382 um, TopMetal1 use 10.3 to 18.8%; own clock check on the estimate 2.594 to 1.903 ns
     -
     -
     -
     - 0
     -
     -
     - Clock trunk wires on the 1.5 die
   * - route-17
     - the global route step with -resistance_aware (antenna repair stopped with GRT-0183, then left to the ECO rounds) and its detailed route: 267 violations (TopMetal1, Metal4, Metal5 shorts in the memory column) after 11 iterations, stopped
     - +0.038
     - 0
     -
     - 0
     - 267
     -
     - Clock trunk wires on the 1.5 die
   * - route-18
     - route-17's detailed route stopped after 5 iterations (366 violations): own clock check on sign-off's extraction 2.134 ns, skew 0.409 ns at the slow corner
     -
     -
     -
     -
     - 366
     -
     - Clock trunk wires on the 1.5 die
   * - rebuild-9
     - make signoff from an empty build folder, flow of b9de34c with -resistance_aware in every global route of the step, cores 8 to 14: stopped at the step's antenna repair (GRT-0183) after 24 minutes
     -
     -
     -
     - 0
     -
     -
     - Clock trunk wires on the 1.5 die
   * - rebuild-10
     - as rebuild-9 with the step's antenna repair left to the ECO rounds: global route as rebuild-9's, stopped by hand in the detailed route after route-17 stalled
     - +0.038
     - 0
     -
     - 0
     -
     -
     - Clock trunk wires on the 1.5 die
   * - rebuild-8
     - make signoff from an empty build folder at 4ba23cb, cores 0 to 7, uninterrupted, 4 h 8 min: every route converged; SIGNOFF FAIL, 28 checks passed, electrical failed (u_table0 A_DOUT[1] 69.72 fF over 64 fF); own checks pass but the clock check (2.901 ns on sign-off's extraction); the layout of release 1.0
     - +0.135
     - 0
     - +0.064
     - 0
     - 0
     - 1.472
     - Clean rebuilds on the 1.5 die
   * - grt-36
     - route-15's tree stage with the trunk's 366 nets routed alone first (global and detailed, wide rule), then the other nets: no overflow, worst setup -0.229 ns after repair, trunk guides crossing the tables kept; antenna repair needed -allow_congestion (GRT-0232)
     - -0.229
     - -1.880
     -
     - 0
     -
     -
     - Clock trunk wires on the 1.5 die
   * - route-19
     - detailed routes of grt-36: DRT-1231 on the step's database and with the trunk's wires kept; with every wire removed, stalled at 903 violations after 10 iterations; stopped
     -
     -
     -
     -
     - 903
     -
     - Clock trunk wires on the 1.5 die
   * - eco-26
     - fifth ECO round on rebuild-8's fourth (sign-off's extraction, SRAM outputs from 70%, only changed nets routed again), then views, whole sign-off and own checks in the same build folder: the SRAM output passed, fanout20739/X 342.3 fF over 300 fF from the round's own design repair; SIGNOFF FAIL (electrical), 28 passed; clock 2.881 ns; round taken out
     - +0.114
     - 0
     - +0.060
     -
     - 0
     - 1.473
     - Clean rebuilds on the 1.5 die
   * - eco-27
     - second and third ECO rounds of commit ``9b42981`` (buffered drivers left out of the count that decides the design repair; SRAM outputs with a load over 200 um away buffered in the third) on rebuild-8's first round: the second round buffered 5 nets and left 0 pins over on drivers not buffered, so its design repair did not run; the third buffered 7 nets, 5 of them for their span, and skipped its design repair too (the third round read the second's layout at worst setup +0.067 ns and hold +0.052 ns on sign-off's extraction); stopped in the third round's route to free the cores
     -
     -
     -
     -
     -
     -
     - Clean rebuilds on the 1.5 die
   * - route-20
     - tree, global route and detailed route of the four top buffers (commit ``3aef9c3``) on rebuild-8's placement: no overflow, no violation; insertion delay 2.512 ns, skew 0.787 ns (slow) on sign-off's extraction, against 2.872 and 1.123 ns on rebuild-8's route, before any ECO round
     - -1.797
     - -108.02
     - -0.194
     - 0
     - 0
     -
     - Clock trunk wires on the 1.5 die
   * - rebuild-11
     - ``make signoff`` at ``9b42981`` from an empty build folder, 4 h 15 min: every SRAM output within its limit; SIGNOFF FAIL, 28 passed, electrical (8 pins over their slew limit on two nets, worst 2.571 ns against 2.507 ns) and rebuilt (views of release 1.0); clock 2.874 ns on sign-off's extraction
     - +0.332
     - 0
     - +0.059
     - 0
     - 0
     - 1.470
     - Clean rebuilds on the 1.5 die
   * - rebuild-12
     - ``make signoff`` at ``3aef9c3`` (four top buffers) from an empty build folder, cores 8 to 14: equal to route-20 through the detailed route; the first ECO round's balance read the tree at 1.703 to 2.482 ns, but its detailed route stalled (11 violations after 50 iterations); stopped after 3 h 4 min; the four top buffers taken out (``05cf4c5``)
     -
     -
     -
     -
     - 11
     -
     - Clean rebuilds on the 1.5 die
   * - eco-28
     - fifth ECO round (``make eco5``) on rebuild-11's fourth, then views, whole sign-off and own checks in its build folder: 2 drivers sized, 910 nets routed again; SIGNOFF FAIL, 29 passed, only rebuilt failed (views of release 1.0); clock 2.909 ns; its views committed (``18f6753``)
     - +0.314
     - 0
     - +0.048
     - 0
     - 0
     - 1.470
     - Clean rebuilds on the 1.5 die
   * - rebuild-13
     - ``make signoff`` at ``057c732`` (the flow of eco-28) from an empty build folder, cores 0 to 7: databases equal to rebuild-11's byte for byte through the first ECO round; stopped by hand in the second round
     -
     -
     -
     -
     -
     -
     - Clean rebuilds on the 1.5 die
   * - eco-29
     - rebuild-12's first ECO round again (four top buffers), with its detailed route held to 24 iterations and the nets of the last markers routed again from the incremental global route, twice; cores 8 to 14: the same 7 markers after 24 iterations, 10 after the first retry, 37 in the second, stopped; not kept
     -
     -
     -
     -
     - 10
     -
     - Clock trunk wires on the 1.5 die
   * - rebuild-14
     - ``make signoff`` at ``adbe12c`` (eco-28's flow and views) from an empty build folder, cores 0 to 7, 4 h 33 min: databases equal to rebuild-11's and eco-28's byte for byte, views equal to the committed ones; SIGNOFF PASS, 30 passed; own checks pass but clock (2.909 ns on sign-off's extraction); release 1.1
     - +0.314
     - 0
     - +0.048
     - 0
     - 0
     - 1.470
     - Clean rebuilds on the 1.5 die
   * - dry-1
     - the sixth round's lift and trim alone on rebuild-14's fifth round with sign-off's extraction, nothing written: 2 nodes lifted, 65 balance buffers taken out before 59 branches, pins estimated at 2.189 to 2.800 ns
     -
     -
     -
     -
     -
     -
     - Clock lift and trim: the sixth ECO round
   * - trim-1
     - a 0.1 ns balance and the trim on rebuild-15's clock tree with the placement estimate: 666 buffers in, 208 out; pins timed again at 2.085 to 2.502 ns
     -
     -
     -
     -
     -
     -
     - Clock lift and trim: the sixth ECO round
   * - trim-2
     - trim-1 with the lift at 2.214 ns: 14 nodes lifted, 120 buffers out; pins timed again at 2.008 to 2.600 ns
     -
     -
     -
     -
     -
     -
     - Clock lift and trim: the sixth ECO round
   * - rebuild-15
     - ``make signoff`` at ``ab41fe9`` from an empty build folder, cores 7 to 14, on a machine about 2.4 to 2.9 times slower; top make stopped in the global route and resumed at ``84e4a76`` with ``LAST_ECO=eco6``; lost with the session in the first ECO round
     -
     -
     -
     -
     - 0
     -
     - Clock lift and trim: the sixth ECO round
   * - route-21
     - rebuild-15's detailed route again at seven threads: ``5_2_route.odb`` equal byte for byte to the eight-thread one
     -
     -
     -
     -
     - 0
     -
     - Clock lift and trim: the sixth ECO round
   * - eco-30
     - the sixth round's settings on rebuild-15's detailed route, without the five rounds before: 2 nodes lifted, 447 drivers sized, 53 nets buffered; detailed route stopped on DRT-1231 in its second iteration
     -
     -
     -
     -
     -
     -
     - Clock lift and trim: the sixth ECO round
