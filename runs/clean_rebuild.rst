Clean rebuilds on the 1.5 die
=============================

Each rebuild is one ``make signoff`` in a fresh clone of the named commit,
with ``build/`` a new, empty folder, on cores 0 to 7 at eight threads. A
scout (runs place-10, cts-20, grt-24 to grt-26, route-11 and eco-15) ran
the same flow about half an hour ahead on cores 8 to 14, so that a stage
that failed there could be fixed before the rebuild reached it.

.. list-table::
   :header-rows: 1

   * - Rebuild
     - Commit
     - Reached
     - Why it stopped
   * - (stopped by hand)
     - ``eea072b``, ``aee2573``, ``a64b038``, ``850bbe1``, ``b95981f``
     - synthesis to placement
     - restarted to take fixes that the scout found: the clock ports'
       diodes and the tree builders, the views' generator line, the bad
       inputs of ``check-rejects``, the Metal3 reserve
   * - rebuild-1
     - ``5671af2``
     - global route
     - GRT-0116 after 60 congestion iterations, 53 tracks over (the scout,
       from a placement with the clock ports' diodes joined, had reached
       none)
   * - rebuild-2
     - ``f71da6b``
     - global route, antenna repair
     - stopped by hand after 33 minutes in the antenna repair's reroutes
       (below); its scout twin (same placement, cores 8 to 14) had spent 45
       minutes there
   * - rebuild-3
     - ``e6c36a8``
     - placement
     - stopped by hand after the scout's first ECO round (eco-16) stopped
       on an ``invalid command name "NULL"`` (below)
   * - rebuild-4
     - ``9db6e10``
     - global route
     - stopped by hand after the scout's first ECO round (eco-17) stopped
       with ``DRT-0352 Input route guides are congested`` (below)
   * - rebuild-5
     - ``6cde352``
     - global route
     - its global route step ended with ``mv: cannot stat
       .../5_1_grt.tmp.log``: the global route process of rebuild-4 had not
       been stopped with it, since its command line named the checkout's
       ``build/`` link and not the folder it pointed to, and it went on
       writing through that link, which pointed to rebuild-5's folder once
       the checkout was cloned again; it renamed rebuild-5's log when it
       ended. A rebuild is now started in a process group of its own and
       stopped by that group.
   * - rebuild-6
     - ``6cde352``
     - detailed route
     - stopped by hand after an hour: the scout's first ECO round (eco-18)
       had by then spent over an hour in its detailed route, 10 to 16
       minutes an iteration with 74 to 79 violations left, so that the four
       rounds could not end within the session
   * - rebuild-7
     - ``83175d8``
     - third ECO round
     - stopped by hand after 2 hours 44 minutes, when the scout's
       whole sign-off on the same flow (eco-23, below) had failed on
       faults of the ECO rounds that the rebuild would meet as well
   * - rebuild-8
     - ``4ba23cb``
     - whole sign-off and own checks
     - ended after 4 hours 8 minutes: SIGNOFF FAIL on one SRAM output's
       load (below); the fifth ECO round and a new sign-off followed in
       the same build folder (eco-26)

Stage times of rebuild-2, from its stamps and log: synthesis to
floorplan 1 minute, placement 7 minutes, clock tree 4 minutes, first
global route 585 s, ``repair_design`` on the global routes 487 s.

What the rebuilds showed
------------------------

The global route ends with an overflow that swings from iteration to
iteration at the same few channel mouths (run record: global route on the
1.5 die), so the flow now lets it end with up to 100 tracks of overflow.
Rebuild-2's global route ended with 27 tracks in 27 gcells after 30
iterations. The antenna repair that follows inserted 674 diodes and then
did not return: a stack of the scout twin showed it in FastRoute's maze
routing (``GlobalRouter::repairAntennas``, ``updateDirtyRoutes``,
``FastRouteCore::mazeRouteMSMD``), since an incremental route runs 50
congestion rounds unless told otherwise and the overflow never clears. The
incremental routes of the step and of the ECO rounds now run 3 rounds
(``CFM_GRT_INCREMENTAL_ROUNDS``, commit ``198c9f6``).

The scout's first ECO round stopped with ``RSZ-3003 insertBufferAfterDriver:
Failed to insert buffer after driver for net scan_in_6__port``: the sizing
on the extracted load tried to buffer the output of a port buffer, which is
not to be touched. It now buffers that buffer's loads instead (commit
``e3a22c4``). Rebuild-2 was started before that fix, so its ECO rounds
can stop there too.

Run grt-29 took rebuild-2's placement through the global route with the
antenna repair left to the ECO rounds (commit ``f9dd6a9``): the step took
28 minutes (first route 614 s, ``repair_design`` 608 s) and ended with 27
tracks of overflow. Its detailed route (route-12) converged to no
violation in 14 iterations, against 10 on route-10:

::

   violations by iteration: 40084, 10821, 9342, 483, 172, 124, 121, 61, 41, 41, 14, 4, 4, 0

The ECO rounds on it have not run, so whether their incremental global
routes and antenna repairs finish over the overflow is not known.

The ECO rounds on an overflowed route
-------------------------------------

The scout ran the first ECO round on route-12 (cores 8 to 12, commit
``e6c36a8`` and later).

- eco-16 stopped at once after the clock balance: ``Error: eco.tcl, 479
  invalid command name "NULL"``. The sizing on the extracted load looked a
  port buffer up by its name as the timer writes it, with the brackets
  escaped (``port_buffer_feat_data\[15\]``), which the database does not
  find. It now takes the timer's own instance (commit ``9db6e10``).
- eco-17 repaired the block (752 drivers sized and 75 nets buffered on the
  extracted load, 304 hold buffers, 1,994 antenna diodes and 26 jumpers)
  and then stopped at the detailed route: ``[ERROR DRT-0352] Input route
  guides are congested``. ``repair_antennas`` sets the global router's
  congestion allowance itself, off unless it is given
  ``-allow_congestion``, and then marks the guides of a route with
  overflow as congested, which the detailed router refuses. Both of the
  round's antenna repairs now pass the flag (commit ``6cde352``).
- eco-18, on commit ``6cde352``, passed that point. Its routed block read,
  on sign-off's extraction and the flow's constraints, a worst setup
  slack of -3.075 ns (1,265 endpoints), worst hold -0.683 ns, 913 slew and
  531 capacitance misses and 715 antenna violations before the repair.

Port cells on the routed layouts
--------------------------------

The abstract's antenna figures (``flow/scripts/views_layout.tcl``, through
``make views`` with ``VIEWS_ODB`` set to the route stage's database) were
read on route-12 and route-13, the first routed layouts with every
input's diode and buffer fixed at its pin. Both stop the views:

::

   Antenna figures: 612 pins
   Antenna figures: 1 input pins reach a gate on a lower layer than their diode
     feat_data[102] (gate on Metal2, diode on Metal3)

On route-13 the pin's wire leaves the pin on Metal2 at x = 1,034.88 um,
steps east to x = 1,036.32 um and back to 1,035.84 um (round a supply
via's pad, below), and reaches the buffer's input by a Via1 at
y = 9.66 um; the
diode, whose input lies on the pin's own track at x = 1,034.88 um, is
joined only by a Metal3 bridge from that wire. The pin lies at the east
edge of a VSS strap on TopMetal1 (x = 1,030.88 to 1,034.88 um), whose via
stacks reach Metal1 every other row. Metal2 in the feature pins' field,
three tracks a pin at the 1.44 um pitch, carries every pin's wire to its
diode and buffer and the buffers' outputs north. How the route
joins a port's cells is not yet controlled; a wider pitch for the feature
pins, or a pre-route from each pin to its diode, was not tried.

Route-14, from another placement (grt-32), joined the same pin the same
way. The strap's via stack to the first rail stands at (1,032.88, 3.78) um
and is 4 um wide, so its Metal2 pad ends on the pin's own track, between
the pin and the diode's input at y = 4.62 um. The south input pins now
keep clear of every strap and of the track beside it (``pins.tcl``),
moving east track by track; place-11 placed route-14's synthesis with
them (the scan pins now start at 803.52 um and the APB pins at 1,131.36
um), and ``make check-floorplan`` and the early sign-off passed on it.
Its global route (grt-33, cores 8 to 14) ended with no overflow in 12
minutes 45 seconds, so the step's own antenna repair ran (716 and 31
jumpers, 706 and 31 diodes), and its detailed route (route-15) converged
to no violation in 7 iterations:

::

   violations by iteration: 47110, 13834, 11999, 412, 57, 13, 13, 0

The abstract's antenna figures on route-15's routed database
(``5_2_route.odb``):

::

   Antenna figures: 612 pins
   Antenna figures: 0 input pins reach a gate on a lower layer than their diode
   CHECK PASS antenna-figures

No input port is exposed on this layout before the ECO rounds; the ECO
rounds, which route every net again, have not run on it.

The first ECO round on route-14
-------------------------------

Run eco-19 (cores 0 to 7, commit ``81e0ed3``'s flow) started on route-14's
routed block. Before the repair, on sign-off's extraction and the flow's
constraints:

::

   ECO: routed block: worst setup -2.664 ns, worst hold -0.317 ns, setup 1463, hold 224, slew 955, capacitance 490, fanout 0, antenna 723, drc 0
   Clock balance: 704 buffers before 199 branches; sinks now from 2.345 to 2.797 ns

It sized 654 drivers and buffered 61 nets on the extracted load, added 249
hold buffers, 2,068 antenna diodes and 15 jumpers, and routed all 67,033
nets again. Its detailed route, by iteration, as far as it had run when
this was written:

::

   41620, 10506, 8950, 428, 145, 139, 135, 131, 130, 129, 123, 123

The last iterations took 4 to 15 minutes each. Of the 123 violations, 102
are shorts on TopMetal1. eco-18's detailed route, on route-12, had ended
its 24 iterations with 11, of which 3 shorts and 3 spacing violations on
TopMetal1. The route stage itself converged to none on both layouts, so
the first round's full reroute, not the global route's overflow alone,
leaves TopMetal1 violations that the router does not clear; which nets
they lie on has not been read.

eco-19 did not end: it stood at 114 violations in its 14th iteration
when its session ended, and was not run again.

The first ECO round on route-15
-------------------------------

Run eco-20 (cores 0 to 7, then 8 to 14, commit ``240e471``'s flow, the
router writing its report after each iteration) took
route-15's routed block, whose global route had ended without overflow,
through the first round. Before the repair, on sign-off's extraction and
the flow's constraints (``scan_en`` and ``test_mode`` free, so the worst
setup figure includes shift paths timed at the core period):

::

   ECO: routed block: worst setup -3.631 ns, worst hold -0.454 ns, setup 1364, hold 299, slew 857, capacitance 411, fanout 25, antenna 201, drc 0
   Clock balance: 777 buffers before 175 branches; sinks now from 2.378 to 2.829 ns
   ECO: 600 drivers sized and 52 nets buffered on their extracted load, 70 pins left over

It added 289 hold buffers and routed all 67,227 signal nets again. The
detailed route converged as the route stage does, and the antenna rounds
that follow it ended with none left:

::

   detailed route:  42572, 12019, 10892, 366, 65, 49, 49, 1, 1, 0
   antenna round 1: 127 nets, 238 diodes; 6048, 994, 742, 1, 0
   antenna round 2: 10 nets, 20 diodes; 484, 125, 91, 0
   antenna round 3: 2 nets, 3 diodes; 97, 0
   ECO: after the ECO, changed nets estimated: worst setup -0.304 ns, worst hold 0.080 ns, setup 1, hold 0, slew 58, capacitance 6, fanout 33, antenna 0, drc 0

The round took 52 minutes. The most violated slews before it were on nets
that cross the memory column north to south: a buffer in the channel of
store 1 drives registers in the channels of stores 2 and 0, 1,291 um apart
(half perimeter), over 5,569 um of wire, since Metal4 over the SRAMs is
blocked and the SRAMs' own obstructions leave only TopMetal1 across them.
On route-15 the 82 two-pin nets over 1,000 um have a median detour of
1.08 and the 774 between 500 and 1,000 um a 90th percentile of 2.02.
The same round's full reroute stalled on route-14 (eco-19), whose global
route (grt-32) had ended 2 tracks over at a channel mouth, and converges
on route-15; which difference between the two layouts decides it was not
read further.

Incremental reroute
~~~~~~~~~~~~~~~~~~~

A round that changes a few hundred cells still routes every net again,
about 40 minutes on these layouts. The incremental route (only the nets of
changed cells and of cells within three sites) was tried again on
route-15 with the first round's settings:

- eco-21: 2,393 cells changed, 8,108 with their neighbours, 15,081 nets
  routed again; the detailed route stopped in its second iteration with
  ``[ERROR DRT-1231] Pin _106568_/Y does not have access point``, on a
  cell that the round had not changed;
- eco-22: the same with the router's pin access (``pin_access``) run on the
  whole block before the detailed route: the same error on the same pin.

The rounds keep routing every net again.

Rebuild-7 and the rounds after the first (eco-23)
-------------------------------------------------

Rebuild-7 ran ``make signoff`` on commit ``83175d8`` from an empty build
folder on cores 0 to 7. Its synthesis, placement, tree and global route
logs equal route-15's but for times and memory, so the scout (eco-20 and
eco-23 on cores 8 to 14) ran the same flow about an hour ahead. Stage
times from its stamps:

::

   synthesis 0:34, floorplan 0:30, placement 8:27, clock tree 3:45,
   global route 10:52, detailed route with fill and GDS 24:42,
   first ECO round 50:40, second 42:21 (minutes:seconds)

eco-23 took eco-20's database through the second, third and fourth
rounds, the views, the whole sign-off and the own checks (``make
signoff`` with ``FLOW_BUILD`` on the scout's folder):

::

   second round: routed block: worst setup -0.334 ns, worst hold -0.078 ns, setup 39, hold 1, slew 7, capacitance 2
                 19 balance buffers, 65 hold buffers, 195 cells changed, every net routed again
                 detailed route 43090, 11839, 10407, 280, 64, 32, 32, 0; antenna rounds 88 and 4 nets
   third round:  routed block: worst setup -0.031 ns, worst hold 0.057 ns, setup 22, hold 0, slew 0, capacitance 0
                 6 hold buffers, 53 cells changed, every net routed again
                 detailed route 42201, 11452, 10052, 352, 98, 60, 59, 59, 2, 0; antenna rounds 55 and 1 nets
   fourth round: SRAM inputs 2628, worst ratio 250.4, 16 at or over 150; 16 diodes, 49 nets routed again
                 after: worst ratio 149.4; 0 input ports join a gate below their diode

Each full round took 40 to 50 minutes. The views passed their antenna
figures (612 pins, no exposed input) and their SDC check. The whole
sign-off (53 minutes, its DRC deck the longest) ended in SIGNOFF FAIL:

::

   FAIL  electrical   capacitance: u_table0.u_sram.u_macro/A_DOUT[0] 76.65 fF (at most 64), slow and typical
   FAIL  parasitics   104 of 67401 loaded nets have no or partial parasitics: clktree_repeat_2_14_1_net, ...
   FAIL  slack        hold/func/fast_1p32V_m40C: -0.13413 ns, feat_data[24] to u_writer.captured_data[24]$_DFF_PN0_/D; 159 of 28357 endpoints miss
                      (-0.187 ns at the slow corner; the same in the shift mode)
   FAIL  lvs          opens: 103 opens: clktree_0_net is in 4 pieces, ...
   FAIL  routing      103 of 67425 signal nets open; Metal4 spacing 4, Metal4 minimum area 87, Metal5 minimum area 123, all on clock trunk nets
   FAIL  drc          M4.b 3, M4.d (Metal4 minimum area) 87, M5.d (Metal5 minimum area) 123
   SIGNOFF FAIL cfm (not signed off): 23 passed; failed: routing, drc, lvs, parasitics, slack, electrical

The own checks that ran beside it passed (pins, scan, xsim, outline,
floorplan, tm2, model), but for the clock check, which read a skew of
0.936 ns at the slow corner on the open trunk.

``make clock-stages`` in that run (latest register and skew, both modes
alike; route, eco and eco2 on sign-off's extraction, eco3 and eco4 on
the flow's own extraction beside the database, the tree and global route
stages on the placement estimate):

::

   stage   corner  insertion ns  skew ns
   cts     slow    2.498         0.694
   cts     fast    1.386         0.474
   grt     slow    2.498         0.693
   route   slow    2.872         1.123
   route   fast    1.465         0.677
   eco     slow    2.894         0.472
   eco     fast    1.414         0.315
   eco2    slow    2.875         0.415
   eco2    fast    1.424         0.318
   eco3    slow    2.753         0.400
   eco4    slow    2.584         0.936   (open trunk nets, below)

The rounds' balance brings the skew within 0.6 ns at both corners from
the first round on; the insertion delay stays over 2.7 ns at the slow
corner on sign-off's extraction.

Three faults, each fixed at its cause:

- Opens. The fourth round's incremental detailed route starts from the
  third round's wires. It wrote 104 of the 889 nets on the trunk's wide
  rule back with a segment cut to a zero-length point (in the third
  round's database none; in the fourth's, 104, each with such a point,
  all on the wide rule). The rounds now route every wide-rule net again
  with the changed nets (``eco_route.tcl``). On eco-23's third round,
  that fourth round (eco-24) routed 940 nets again, converged (2249, 46,
  18, 1, 0) and left no point wire, and sign-off's ``lvs`` (11 of 11),
  ``parasitics`` (3 of 3), ``routing`` (6 of 6, no minimum-area or
  spacing violation left) and ``antenna`` passed on it; its DRC deck was
  not run.
- Hold at the inputs. The rounds time the ports against the register
  that the routed block's SDC names as the one nearest the mean clock
  arrival (``u_engine3.stage0_record[71]``), chosen on the tree as built;
  sign-off chooses again on the balanced tree
  (``u_engine2.g_lane[2].u_sad.difference_q[15]``, 1.904 ns early at the
  slow corner), and ``u_writer.captured_data[24]``'s clock, delayed 0.6 ns
  by six balance buffers, reads 2.399 ns late. The rounds now source the
  flow's constraints again after the balance (``eco.tcl``).
- SRAM output load. The wire on u_table0's ``A_DOUT[0]`` read 50.3 fF on
  the extraction that the third round repaired on and 73.0 fF after its
  reroute. The third round now buffers SRAM outputs from 70% of their
  limit instead of 85% (``flow/eco3.mk``).

The third and fourth rounds again with the fixes (eco-25)
---------------------------------------------------------

eco-25 took eco-23's second round through the third round with the
constraints read again after the balance and the SRAM output margin at
70%, then through the fourth round with the wide-rule nets routed again
(cores 8 to 14, with flow files equal to those of commit ``55e002d``):

::

   third round:  routed block: worst setup -0.031 ns, worst hold 0.057 ns, setup 22, hold 0, slew 0, capacitance 0
                 (on the constraints read again: 142 hold endpoints found and 142 hold buffers added;
                 2 drivers sized and 7 SRAM output nets buffered on the extracted load)
                 after the ECO, changed nets estimated: worst setup 0.301 ns, worst hold 0.080 ns
   fourth round: 16 SRAM input diodes, 940 nets routed again (2291, 28, 12, 0); worst SRAM input ratio 149.4;
                 0 input ports join a gate below their diode

Sign-off on the fourth round's database, the checks that had failed on
eco-23 and those next to them:

::

   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed

Worst setup +0.176 ns (functional mode, slow corner), worst hold
+0.016 ns (fast corner, both modes), clock skew by sign-off's measure
0.364 ns. eco-24's layout, with the same fourth round on eco-23's third,
passed sign-off's DRC deck (3 of 3 items, 32 minutes).

A whole sign-off on eco-25's database followed (``signoff run
signoff/cfm.toml -j 8``, without ``--record``, cores 0 to 7, 41 minutes):

::

   PASS  drc          3 of 3 items passed, 2448 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       15 of 16 items passed, 0 s
           fail hold_slack_ns: 0.015697, recorded as -0.18698 (within 0.169)
   SIGNOFF FAIL cfm (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the design passed. ``record`` compared the run with the
scout checkout's ``runs/signoff.csv``, which eco-23's recorded run had
rewritten with its own figures (hold -0.187 ns); the project's
``runs/signoff.csv`` is not changed by either. The own clock check on
the same database, on that sign-off's extraction:

::

   clock-figures mode=func corner=slow sinks=12109 max_ns=2.8455 min_ns=2.3959 skew_ns=0.4497 tree=yes widest_fanout=8 parasitics=spef
   clock-figures mode=func corner=fast sinks=12109 max_ns=1.4336 min_ns=1.1025 skew_ns=0.3312 tree=yes widest_fanout=8 parasitics=spef
   clock: MISS func slow: insertion delay 2.845 ns over 2.7 ns

These are a scout's figures, built stage by stage on copies: they say
what the next clean rebuild on the fixed flow should give, not what it
gives.

The worst paths of those checks (``scripts/worst_paths.py`` on that
sign-off run's reports; the shift mode's hold paths are the same as the
functional mode's):

::

   func setup, slow:  0.176 ns  u_engine3.g_lane[1].u_sad.difference_q[97] -> u_engine3.g_lane[1].u_sad.partial_q[35], 23 cells, 7.363 ns of data
                      0.287 ns  u_engine2.g_lane[2].u_sad.difference_q[103] -> u_engine2.g_lane[2].u_sad.partial_q[34], 26 cells
                      0.342 ns  u_engine3.g_lane[1].u_sad.difference_q[97] -> u_engine3.g_lane[1].u_sad.partial_q[34], 22 cells
                      0.345 ns  trk_tready -> u_tracker.credits[4], 19 cells, 2.952 ns of data
                      0.370 ns  trk_tready -> u_tracker.credits[3], 18 cells
   func hold, fast:   0.016 ns  pass_in[94] -> u_pass.pass_out[94], 2 cells
                      0.024 ns  pass_in[134] -> u_pass.pass_out[134]
                      0.032 ns  pass_in[72] -> u_pass.pass_out[72]
   shift setup, slow: 13.295 ns rst_core_n -> u_engine2.g_lane[1].u_gate_query clock gates, 19 cells

On this layout the clock is limited by the engines' SAD lanes, from the
registered absolute differences to the partial sums, and then by the
track output's ready input into the tracker's credit counter. These are
the scout's figures, not those of a signed-off layout.

Rebuild-8
---------

Rebuild-8 ran ``make signoff`` on commit ``4ba23cb`` (the flow files of
``55e002d``) from an empty build folder on cores 0 to 7 at eight threads,
uninterrupted, in 4 hours 8 minutes. Stage times from its stamps
(minutes:seconds):

::

   synthesis 0:31, floorplan 0:31, placement 5:37, clock tree 3:24,
   global route 10:06, detailed route with fill and GDS 26:15,
   first ECO round 57:28, second 40:22, third 44:39, fourth 12:28,
   views 7:38, whole sign-off with the own checks beside it 39:06

Its first round equals eco-20's (the same routed block before the repair,
777 balance buffers, 600 drivers sized, 304 hold buffers). Its second and
third rounds differ from eco-23's and eco-25's, which ran them on earlier
flow files, so this rebuild's figures are its own:

::

   second round: routed block: worst setup -0.251 ns, worst hold -0.049 ns, setup 53, hold 1, slew 7, capacitance 2
                 10 balance buffers, 7 drivers sized and 5 nets buffered, 108 hold buffers, 67,434 nets routed again
   third round:  routed block: worst setup -0.130 ns, worst hold 0.042 ns, setup 23, hold 0
                 no balance buffer, 7 drivers sized and 6 nets buffered, 27 hold buffers, 67,490 nets routed again
   fourth round: 2628 SRAM inputs, worst ratio 222.9, 17 at or over 150; 17 diodes, 949 nets routed again;
                 after: worst ratio 149.4; 0 input ports join a gate below their diode

Every detailed route converged. The views' antenna figures showed no
exposed input (612 pins) and their SDC check passed. The whole sign-off
(``--record``) ended in SIGNOFF FAIL with 28 checks passed:

::

   FAIL  electrical   17 of 19 items passed, 234 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_table0.u_sram.u_macro/A_DOUT[1] 69.72 fF (at most 64)
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 2339 s
   SIGNOFF FAIL cfm (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.13509 hold_slack_ns=0.063711 ...

The wire of ``A_DOUT[1]`` read 39.6 fF on the extraction of the second
round's layout, on which the third round repaired, under its margin of
70% (44.8 fF), and 66.1 fF of wire after the third round had routed every
net again. Twice now an SRAM output under the third round's margin
(85% on eco-23, 70% here) has grown past its limit in that round's own
reroute, by 45% and by 67% of its wire. The fifth ECO round (commit ``d4a8ea4``) repairs on
sign-off's extraction of the fourth round's layout and routes only what
it changes, so that the last full reroute is always followed by a repair
on its own extraction.

The own checks beside the sign-off passed, but for the clock check:
pins, scan, xsim, outline, floorplan, tm2, model (worst 2.44% slow,
1.55% typical, 1.81% fast), rejects and clock-stages passed. The clock
check ran on the flow's own extraction beside the database, 2.782 ns at
the slow corner; on sign-off's extraction of the same layout it reads
2.901 ns, with 0.447 ns of skew (1.426 and 0.324 ns at the fast corner).
``make signoff`` now gives the clock checks sign-off's extraction of the
last round (commit ``b9de34c``).

``make clock-stages`` (routed stages before the fourth round on sign-off's
extraction, the third and fourth on the flow's own):

::

   stage   corner  insertion ns  skew ns
   cts     slow    2.498         0.694
   cts     fast    1.386         0.474
   grt     slow    2.498         0.693
   route   slow    2.872         1.123
   route   fast    1.465         0.677
   eco     slow    2.876         0.484
   eco     fast    1.392         0.290
   eco2    slow    2.875         0.423
   eco2    fast    1.409         0.310
   eco3    slow    2.737         0.386   (flow's extraction)
   eco3    fast    1.509         0.387   (flow's extraction)
   eco4    slow    2.782         0.407   (flow's extraction; 2.901 and 0.447 on sign-off's)
   eco4    fast    1.502         0.376   (flow's extraction; 1.426 and 0.324 on sign-off's)

The modes read alike. The rounds' balance on the routed extraction meets
the skew from the first round on; the insertion delay stays over 2.7 ns.

The worst paths of rebuild-8's sign-off (``runs/worst_paths.txt``, five
of each mode and check):

::

   func setup, slow:  0.135 ns  u_engine3.g_lane[1].u_sad.difference_q[97] -> u_engine3.g_lane[1].u_sad.partial_q[35], 23 cells, 7.404 ns of data
                      0.227 ns  u_writer.captured_data[134] -> u_writer.u_gate_count clock gates (split 4, 5, 16, 17), 19 cells
   func hold, fast:   0.064 ns  pass_in[13] -> u_pass.pass_out[13], 2 cells
                      0.066 ns  u_store0.data[111] -> u_store0.u_sram_hi (SRAM input)
   shift setup, slow: 13.349 ns rst_core_n -> u_xbar.g_role[2].u_gate_role clock gates, 16 cells
   shift hold, fast:  0.064 ns  pass_in[13] -> u_pass.pass_out[13]; presetn -> u_apb_reset.stage1

A faster speed grade must first shorten the SAD lane's stage from the
registered absolute differences to the partial sum, 23 cells of adder
tree in one cycle: the lanes are pipelined per candidate, so splitting
that sum over two stages adds a cycle of latency to each batch and none
to the running minimum's one-cycle compare-and-select loop. Next comes
the writer's path from the captured feature to the enables of its
bucket counters' clock gates, which a registered bucket decode would
cut. The hold figures are those of the pass-through register and an SRAM
input, which a faster clock does not change.

The fifth ECO round on rebuild-8 (eco-26)
-----------------------------------------

A fifth round (``make eco5``, commit ``d4a8ea4``) repaired rebuild-8's
fourth round on sign-off's extraction of it, with the third round's SRAM
output margin of 70% and its other repairs, and routed again only the
nets of what it changed, with their neighbours' and the wide-rule nets.
``make signoff`` then ran in rebuild-8's build folder (cores 0 to 7, 51
minutes: the views, the whole sign-off and the own checks):

::

   ECO: routed block: worst setup -0.156 ns, worst hold 0.018 ns, setup 17, hold 0, slew 0, capacitance 1, fanout 12
   ECO: 0 drivers sized and 1 nets buffered on their extracted load, 1 pins left over
   ECO: 12 fan-out misses counted with the antenna diodes, 0 without them; 1 pins over their slew or capacitance limit
   ECO: 52 cells changed, 243 with their neighbours, 1448 nets routed again
   detailed route 4405, 391, 274, 0; antenna round 5 nets, 6 diodes; 145, 3, 2, 0

   FAIL  electrical   15 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout20739/X 342.3 fF (at most 300)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst fanout20739/X 310.2 fF (at most 300)
   SIGNOFF FAIL cfm (not signed off): 28 passed; failed: electrical
   figures: ... setup_slack_ns=0.11377 hold_slack_ns=0.059934 ...

The SRAM output passed. The pin that the round had just buffered still
counted as over its limit on the extraction read before the buffer, so
the round's design repair ran, and it split a fan-out with
``fanout20739``, whose new net the round could not see; sign-off read it
at 342.3 fF. The own checks passed but for the clock check (2.881 ns and
0.427 ns at the slow corner on sign-off's extraction). The round was taken
out again (commit ``b97fb70``), and release 1.0 stays on rebuild-8's fourth
round. A round that leaves the pins that it has just buffered out of the
count that decides the design repair has not been tried; it is a change
to every round's script, so it needs a new clean rebuild.

Rebuild-11
----------

Rebuild-11 ran ``make signoff`` on commit ``9b42981`` from an empty build
folder on cores 0 to 7 at eight threads, uninterrupted, in 4 hours 15
minutes. It takes the two changes to the ECO rounds of that commit: the
third round buffers every SRAM output whose farthest load lies more than
200 um from its pin, and a round leaves the drivers that it has buffered
out of the count that decides its design repair. Stage times from its
stamps (minutes:seconds):

::

   synthesis 0:32, floorplan 0:29, placement 5:55, clock tree 3:44,
   global route 11:31, detailed route with fill and GDS 26:38,
   first ECO round 56:55, second 45:48, third 48:24, fourth 9:39,
   views and whole sign-off with the own checks beside it 45:40

Its databases equal rebuild-8's byte for byte through the detailed route
(``6_final.odb`` of the base variant), so the flow repeats exactly at
eight threads. From the first round on the two differ: in each of the
first three rounds every pin still counted over its limit after the
sizing lay on a driver that the round had buffered (70, 2 and 8 pins),
so no round ran the design repair:

::

   first round:  600 drivers sized and 52 nets buffered, 0 pins left over on drivers not buffered; 2338 cells changed
   second round: routed block: worst setup 0.109 ns, worst hold -0.105 ns, setup 0, hold 1, slew 3
                 11 drivers sized and 2 nets buffered; 154 cells changed, 67,319 nets routed again
   third round:  routed block: worst setup 0.099 ns, worst hold 0.046 ns, setup 0, hold 0, capacitance 2
                 3 drivers sized and 8 nets buffered (SRAM outputs over 200 um among them); 67 cells changed
   fourth round: 2628 SRAM inputs, worst ratio 209.6 (u_table0 A_WEN), 20 at or over 150; 20 diodes, 956 nets routed again;
                 after: worst ratio 144.5; 0 input ports join a gate below their diode

Every detailed route converged. The whole sign-off (``--record``) ended
in SIGNOFF FAIL with 28 checks passed:

::

   FAIL  rebuilt      0 of 4 items passed
           fail views/cfm.lef: differs from build/views/cfm.lef
           fail views/cfm_slow.lib: 1532 entries differ from build/views/cfm_slow.lib: cfm/feat_ready/timing/cell_rise/values (3.12963 against 3.18154), ...
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 8 pins over; worst place13140/A 2.571 ns (at most 2.507), ANTENNA_1461/A 2.571 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 8 pins over; (the same pins)
   PASS  slack        42 of 42 items passed
   SIGNOFF FAIL cfm (not signed off): 28 passed; failed: electrical, rebuilt; not applicable: frozen, levels, faults, record
   figures: setup_slack_ns=0.331775 hold_slack_ns=0.059181 clock_skew_ns=0.417 port_skew_ns=0.240
            clock_slew_ps=44.3 ir_drop_pct=0.266 power_mw=132.4 placed_cells=68609 cell_area_um2=1469506

Every SRAM output is within its limit: the capacitance miss of rebuild-8
is gone. ``rebuilt`` fails because the committed views are release 1.0's,
built from rebuild-8's layout, which this rebuild no longer equals; a
rebuild can only pass it at a commit that holds its own views. The 8
pins over their slew limit lie on two nets, read outside the flow on the
fourth round's database with sign-off's extraction at the slow corner:

::

   _047721_: driver _122646_/Y (sg13g2_nor2b_1) at y = 1,208 um, loads place13139/A and place13140/A
             (sg13g2_buf_1) and four antenna diodes at y = 682 to 735 um; 195 fF of wire; slew 2.571 ns against 2.507 ns
   u_table0.u_sram.u_macro/A_WEN: slew 0.616 ns against 0.595 ns; the fourth round put a diode on this input (ratio 209.6)

Both moved after the third round's repair, the second with the fourth
round's diode and reroute; no round repairs after the fourth.

The own checks beside the sign-off passed but for the clock check: pins,
scan, xsim, outline, floorplan, tm2, model, rejects and clock-stages
passed. The clock check read sign-off's extraction of the fourth round:
2.874 ns and 0.439 ns of skew at the slow corner, 1.433 and 0.325 ns at
the fast corner, in both modes. ``make clock-stages``:

::

   stage   corner  insertion ns  skew ns
   cts     slow    2.498         0.694     (placement estimate)
   cts     fast    1.386         0.474
   route   slow    2.872         1.123     (sign-off's extraction from here on)
   route   fast    1.465         0.677
   eco     slow    2.865         0.479
   eco2    slow    2.854         0.428
   eco3    slow    2.744         0.402
   eco4    slow    2.874         0.439
   eco4    fast    1.433         0.325

The worst paths of its sign-off (``scripts/worst_paths.py``, the first of
each mode and check):

::

   func setup, slow:  0.332 ns  trk_tready -> u_tracker.credits[4], 19 cells
   func hold, fast:   0.059 ns  u_store0.data[113] -> u_store0.u_sram_hi (SRAM input), 4 cells
   shift setup, slow: 13.492 ns rst_core_n -> u_tracker.g_buffer[12].u_gate_entry clock gates, 15 cells
   shift hold, fast:  0.059 ns  pass_in[141] -> u_pass.pass_out[141], 2 cells

The fifth ECO round on rebuild-11 (eco-28)
------------------------------------------

The fifth round (``make eco5``, the round of commit ``d4a8ea4`` with its
settings unchanged, now behind the count of ``9b42981`` that leaves
buffered drivers out) ran in rebuild-11's build folder, followed by
``make signoff`` there: the views, the whole sign-off and the own checks
(cores 0 to 7, eight threads, 1 hour 3 minutes in all). The round read
sign-off's extraction of the fourth round's layout:

::

   ECO: routed block: worst setup 0.167 ns, worst hold 0.047 ns, setup 0, hold 0, slew 8, capacitance 0, fanout 81, antenna 0, drc 0
   ECO: pass 0 on the extracted load, 8 pins over, 2 drivers
   ECO: 2 drivers sized and 0 nets buffered on their extracted load, 0 pins left over on drivers not buffered
   ECO: 81 fan-out misses counted with the antenna diodes, 0 without them; 0 pins over their slew or capacitance limit on drivers not buffered
   ECO: 2 cells changed, 6 with their neighbours, 910 nets routed again

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   FAIL  rebuilt      0 of 4 items passed  (views of release 1.0)
   SIGNOFF FAIL cfm (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record
   figures: setup_slack_ns=0.313912 hold_slack_ns=0.048355 clock_skew_ns=0.448 port_skew_ns=0.253
            clock_slew_ps=44.3 ir_drop_pct=0.266 power_mw=132.4 placed_cells=68609 cell_area_um2=1469515

Every check but ``rebuilt`` passed. The own checks passed but for the
clock check, which read 2.909 ns and 0.471 ns of skew at the slow corner
and 1.438 and 0.328 ns at the fast corner on sign-off's extraction, in
both modes; the models' worst figures were 2.45% (slow), 1.56% (typical)
and 1.81% (fast). This run's views are committed in ``views/`` (commit
``18f6753``), and ``signoff run --only rebuilt`` passes against them.
The flow at that commit equals this run's (the flow files of ``9b42981``
and the fifth round), and the flow repeats exactly at eight threads
(rebuild-11 against rebuild-8), so a clean ``make signoff`` there is
expected to rebuild these views; it has not been run to its end.
Rebuild-13, ``make signoff`` at commit ``057c732`` (that flow) from an
empty build folder on cores 0 to 7, wrote databases equal to
rebuild-11's byte for byte through the first ECO round (``6_final.odb``
of the base and ``eco`` variants; the synthesized netlist differs only in
the checkout's path in Yosys' source notes); it was stopped by hand in
the second round, about 1 hour 43 minutes in, since it could not end within
the working session. The sign-off of
this run is not the block's sign-off: its layout was built in two
``make`` runs at two commits.

Rebuild-12
----------

Rebuild-12 ran ``make signoff`` on commit ``3aef9c3`` (four top buffers)
from an empty build folder on cores 8 to 14 at eight threads. Through the
detailed route its databases equal route-20's. The first ECO round's
balance read the tree on sign-off's extraction from 1.703 to 2.482 ns at
the slow corner (rebuild-11's first round: 1.731 to 2.844 ns). Its repair
sized 678 drivers and buffered 84 nets, and it routed 66,520 nets again.
That detailed route did not converge: after 50 iterations (42571, 12032,
10205, 349, 124, 109, 105, 86, 86, 14, then between 7 and 25) it still
had 11 violations, where every route of rebuild-11 had converged, so the
run was stopped by hand after 3 hours 4 minutes. The round was then run
again in the same build folder with the route held to 20 iterations
(``DETAILED_ROUTE_END_ITERATION=20``), which repeated the same counts and
wrote the router's report of the 7 markers left, then stopped by hand in
its antenna rounds:

::

   Metal Spacing  net _027630_                                  (154.98, 987.40) - (156.62, 988.70) on TopMetal1
   Metal Spacing  VSS and u_engine3.g_lane[1].query_descriptor[18]  (130.38, 1023.98) - (130.88, 1182.82) on TopMetal1
   Short          net6516 and VSS (two markers)                 (147.74, 990.66) - (147.94, 1018.15) on Metal4
   Short          net6516 and an obstruction (two markers)      the same place on Metal4
   Short          _022364_ and _027630_                         (154.98, 992.06) - (156.62, 1020.16) on TopMetal1

All lie in one spot of the memory column near the die's west edge, 130
to 157 um from it and 987 to 1,183 um up, on signal nets against the
TopMetal1 supply straps and an SRAM's obstruction, far from the four top
buffers at the core's middle width. The new tree changed the round's
repair, and the round's full reroute then crowded that spot; no clock
net is among the markers. The four top buffers were taken out of the flow again
(commit ``05cf4c5``), so that the flow stays the one whose layout passes
sign-off.

Rebuild-14
----------

Rebuild-14 ran ``make signoff`` on commit ``adbe12c`` (the flow of
eco-28: the fifth ECO round in the flow and eco-28's views committed) from
an empty build folder on cores 0 to 7 at eight threads, uninterrupted, in
4 hours 33 minutes. Stage times from its stamps (minutes:seconds):

::

   synthesis 0:32, floorplan 0:29, placement 5:49, clock tree 3:39,
   global route 10:40, detailed route with fill and GDS 26:02,
   first ECO round 57:28, second 48:35, third 51:37, fourth 9:42,
   fifth 12:27, views and whole sign-off with the own checks beside it 46:07

Its databases equal rebuild-11's byte for byte through the fourth round,
and its fifth round's ``6_final.odb`` equals eco-28's, so the layout is
the one whose views are committed; the views that ``make views`` wrote
equal those in ``views/`` (``cmp``). The whole sign-off (``--record``):

::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rebuilt      4 of 4 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfm: 30 passed; not applicable: frozen, levels, faults, record
   figures: setup_slack_ns=0.31391 hold_slack_ns=0.048355 power_mw=132.42 cell_area_um2=1.4695e+06
            die_area_um2=4.4046e+06 wire_length_um=6.8365e+06

The make run itself ended with status 2, because the own clock check
failed (the own checks run with ``make -k``, so every other check ran).
Its worst paths (``runs/worst_paths.txt``, the first of each mode and
check):

::

   func setup, slow:  0.314 ns  trk_tready -> u_tracker.credits[4], 19 cells, 2.973 ns of data
                      0.348 ns  u_engine1.g_lane[2].u_sad.difference_q[106] -> u_engine1.g_lane[2].u_sad.partial_q[34], 18 cells, 7.049 ns of data
                      0.362 ns  u_writer.captured_data[119] -> u_writer.u_gate_count clock gate (split 17), 23 cells
   func hold, fast:   0.048 ns  pass_in[141] -> u_pass.pass_out[141], 2 cells
                      0.059 ns  u_store0.data[113] -> u_store0.u_sram_hi (SRAM input), 4 cells
   shift setup, slow: 13.473 ns rst_core_n -> u_tracker.g_buffer[12].u_gate_entry clock gates, 15 cells
   shift hold, fast:  0.048 ns  pass_in[141] -> u_pass.pass_out[141]; presetn -> u_apb_reset.stage1 at 0.065 ns

The own checks beside it passed but for the clock check (pins, scan,
xsim, outline, floorplan, tm2, model at 2.45%, 1.56% and 1.81%, rejects
and clock-stages passed):

::

   clock: func slow: SRAM clock pins at 2.468 to 2.640 ns, other sinks at 2.438 to 2.909 ns; SRAM clock slew up to 0.065 ns
   clock: func fast: SRAM clock pins at 1.118 to 1.303 ns, other sinks at 1.110 to 1.438 ns; SRAM clock slew up to 0.031 ns
   CHECK FAIL clock: func slow: insertion delay 2.909 ns over 2.7 ns and 1 more

The shift mode reads the same figures. ``make clock-stages``, functional
mode (insertion delay and skew in ns; the placement estimate up to the
global route, sign-off's extraction from the detailed route on):

::

   stage   slow            fast
   cts     2.498  0.694    1.386  0.474
   grt     2.498  0.693    1.386  0.473
   route   2.872  1.123    1.465  0.677
   eco     2.865  0.479    1.398  0.294
   eco2    2.854  0.428    1.427  0.328
   eco3    2.744  0.402    1.477  0.352
   eco4    2.874  0.439    1.433  0.325
   eco5    2.909  0.471    1.438  0.328

The rounds' balance meets the skew from the first round on, while the
latest sink never comes under 2.7 ns: the routed tree already reads
2.872 ns before any round (Clock trunk wires on the 1.5 die).

A faster speed grade must first shorten the path from the track output's
``trk_tready`` input to the tracker's credit counter, 19 cells after the
port's input budget: registering ``trk_tready`` at the port (with a skid
entry so that no beat is lost) takes it off the critical list. The SAD
lane's stage from the registered absolute differences to the partial sum
(18 cells of adder tree, 0.348 ns) and the writer's path to its bucket
counters' clock-gate enables (0.362 ns) come next, as on rebuild-8. The
hold figures are those of the pass-through register and an SRAM input,
which a faster clock does not change.
