Sign-off runs
=============

Two whole runs of ``signoff run signoff/cfm.toml`` were made, each in both
modes (``func`` and ``shift``) at the slow, typical and fast corners, on 7
cores. The first judged the routed block of ``route-3`` before the ECO
(``-D results=build/flow/results/ihp-sg13g2/cfm/base``), the second the
ECO's database (``eco-1``, ``-D results=build/flow/results/ihp-sg13g2/cfm/eco
--record``), which wrote ``runs/signoff.csv``. Both ended in::

    SIGNOFF FAIL cfm (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical

The first also failed ``record``, since no ``runs/signoff.csv`` existed yet.
Each run took about 35 minutes, 33 of them in the DRC deck. A third run on
the ECO's database, with ``signoff/pending`` in place, gave the same
figures and ended in::

    SIGNOFF OPEN cfm (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - eco-1
   * - Worst setup, slow corner (ns)
     - -0.106 (2 endpoints)
     - -0.638 (7 endpoints)
   * - Worst hold (ns)
     - -0.508 slow, -0.350 fast (312 endpoints at fast)
     - -0.033 fast (1 endpoint in func, 2 in shift)
   * - Slew misses, slow corner
     - 405 pins, worst 6.07 ns
     - 335 pins, worst 5.35 ns
   * - Capacitance misses, slow corner
     - 179 pins, worst 1,119 fF
     - 174 pins, worst 790 fF
   * - Fanout misses
     - 30 clock-tree drivers
     - 30 clock-tree drivers
   * - Antenna nets
     - 171
     - 31
   * - Router violations, DRC markers
     - 8,677, 1,840
     - 8,694, 1,740
   * - LVS shorts
     - 30
     - 37
   * - Clock skew, sign-off's figure (ns)
     - 0.973
     - 0.964
   * - Clock edge at registers, typical (ps)
     - 677
     - 748
   * - IR drop
     - 0.12% (1.38 mV)
     - 0.12% (1.38 mV)
   * - Power on the workload (mW)
     - 119.0
     - 119.2

The ECO removed the hold misses at the SRAM and scan inputs and most
antenna nets, but its detours cost 0.53 ns of setup on the paths from the
writer's frame threshold to engine 3, which cross the die. The remaining
failures follow from the unfinished route, the clock tree's long leaves
and the long nets across the memory column. ``signoff/pending`` lists each
with its figure from ``eco-1``.

Checks that passed in both runs: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
power, ir, corners, parasitics, sdc, constrained, exceptions and goals.
Not applicable: frozen, rebuilt, levels and faults. The DRC check notes
that density was not checked and that the SRAMs are black boxes in LVS.
The IR drop takes every TopMetal1 supply pin of the block as an ideal
source.

Runs on the memory column over the core's height
------------------------------------------------

Three more whole runs were made, each in both modes at the three corners
with ``-j 8``. The first judged ``eco-2`` and the second ``eco-3`` (the
second ECO round), both with the earlier ``signoff/pending`` still in
place, so that they ended in SIGNOFF FAIL on its stale rows. The third
judged ``eco-3`` again with the new ``signoff/pending`` and ``--record``,
and wrote ``runs/signoff.csv``. It ended in::

    SIGNOFF OPEN cfm (not signed off): 26 passed; open: antenna, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-2
     - eco-3
   * - Worst setup, slow corner (ns)
     - -0.574 (19 endpoints)
     - +0.0004
   * - Worst hold (ns)
     - +0.006
     - +0.014
   * - Slew misses, slow corner
     - 181 pins, worst 4.25 ns
     - 73 pins, worst 4.25 ns
   * - Capacitance misses, slow, typical, fast
     - 271, 149, 45
     - 243, 117, 20
   * - Fanout misses
     - none
     - none
   * - Antenna nets
     - 21
     - 6
   * - Routing, DRC, LVS
     - pass
     - pass
   * - Clock edge at registers, typical (ps)
     - 588
     - 589
   * - IR drop
     - 0.12% (1.39 mV)
     - 0.12% (1.39 mV)
   * - Power on the workload (mW)
     - 127.1
     - 127.1

Routing, DRC and LVS pass for the first time, with the SRAMs as the kit's
black boxes and density not checked. The first ECO round met setup on the
flow's extraction but missed it by 0.574 ns on sign-off's, which finds
longer delays on the same long nets. The second round, repaired against
sign-off's parasitics, meets setup and hold at every corner. The slew and
capacitance misses that remain sit on nets that the resizer reported as
repaired on its own wire estimate. The DRC deck took about 36 minutes of
each run.

Split-gate layout
-----------------

A whole run (``signoff run signoff/cfm.toml -j 7 -D
results=build/flow/results/ihp-sg13g2/cfm/eco --out build/signoff/cfm-eco4
--record``) judged the first ECO round of the split-gate layout (eco-4),
built by commit ``7ca27ae``, whose first round routes as that of
``c6eb494``. It took 39 minutes and ended in::

    SIGNOFF OPEN cfm (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-3
     - eco-4
     - eco-5
   * - Worst setup, slow corner (ns)
     - +0.0004
     - -1.097 (46 endpoints)
     - -1.619 (43 endpoints)
   * - Worst hold, fast corner (ns)
     - +0.014
     - -0.086 (8 endpoints)
     - +0.034
   * - Slew misses, slow corner
     - 73 pins, worst 4.25 ns
     - 10 pins, worst 2.777 ns
     - 0
   * - Capacitance misses, slow corner
     - 243 pins, worst 793 fF
     - 72 pins, worst 655.8 fF
     - 16 pins, worst 354.6 fF
   * - Antenna nets
     - 6
     - 0
     - 0
   * - Clock slew at register clock pins, typical (ps)
     - 589
     - 90.6
     - 90.6
   * - Clock skew, sign-off's figure (ns)
     -
     - 1.023
     - 0.979
   * - Placed cells, cell area
     - 63,769, 1.457 mm2
     - 67,799, 1.591 mm2
     - 68,057, 1.593 mm2
   * - Power on the workload (mW)
     - 127.1
     - 153.7 (70.9 in the clock network)
     - 153.6 (70.8 in the clock network)
   * - IR drop
     - 0.12%
     - 0.096%
     - 0.096%

The setup misses end at the enables of the split clock gates, which the
second ECO round, on sign-off's own extraction, was to repair. The project's
clock check on eco-4 read 3.181 ns of insertion delay at the slow corner and
0.994 ns (slow) and 0.650 ns (fast) of skew.

A second whole run (``-D results=build/flow/results/ihp-sg13g2/cfm/eco2
--out build/signoff/cfm --record``) judged the second ECO round (eco-5),
built by the same commit with every net routed again. It took 40 minutes,
rewrote ``runs/signoff.csv`` and ended in::

    SIGNOFF OPEN cfm (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Hold is met there, and no slew miss is left, but setup misses by more than
in eco-4, at the same gate enables. The project's clock check on eco-5 read
3.137 ns of insertion delay at the slow corner and 0.959 ns (slow) and
0.616 ns (fast) of skew.

Third ECO round
---------------

A whole run (``signoff run signoff/cfm.toml -j 7 -D
results=build/flow/results/ihp-sg13g2/cfm/eco3 --out build/signoff/cfm-eco6
--record``) judged the third ECO round (eco-6), built by commit
``cf7162e``. It took 46 minutes, 44 of them in the DRC deck, rewrote
``runs/signoff.csv`` and ended in::

    SIGNOFF OPEN cfm (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup misses by -0.181 ns on 9 endpoints (-0.870 ns in all), hold is met
by +0.034 ns, one SRAM output is 2.5 fF over its 64 fF limit and one net
is over its antenna ratio (216.94 against 200); every other figure is in
the record of the third to fifth ECO rounds. The project's clock check on
eco-6 read 3.132 ns of insertion delay at the slow corner and 0.953 ns
(slow) and 0.613 ns (fast) of skew; the pin match, scan shift, four-state
simulation and TopMetal2 checks passed on it.

Fourth ECO round
----------------

A whole run (``-D results=build/flow/results/ihp-sg13g2/cfm/eco4 --out
build/signoff/cfm-eco7 --record``) judged the fourth ECO round (eco-7),
built by commit ``0e5404b``. It took 48 minutes, rewrote
``runs/signoff.csv`` and ended in::

    SIGNOFF OPEN cfm (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-6
     - eco-7
   * - Worst setup, slow corner (ns)
     - -0.181 (9 endpoints, -0.870 in all)
     - -0.182 (9 endpoints, -1.282 in all)
   * - Worst hold, fast corner (ns)
     - +0.034
     - +0.039
   * - Slew and fan-out misses
     - 0
     - 0
   * - Capacitance misses, slow corner
     - 1 pin, SRAM output, 66.49 fF against 64 fF
     - 1 pin, ``place16056/X``, 306.5 fF against 300 fF
   * - Antenna nets
     - 1 (ratio 216.94 against 200)
     - 0
   * - Clock slew at register clock pins, typical (ps)
     - 91.0
     - 94.3
   * - Placed cells, cell area
     - 68,289, 1.595 mm2
     - 68,431, 1.597 mm2
   * - Power on the workload (mW)
     - 153.6 (70.8 in the clock network)
     - 153.6 (70.8 in the clock network)
   * - IR drop
     - 0.096%
     - 0.097%

The project's clock check on eco-7 read 3.121 ns of insertion delay at the
slow corner and 0.943 ns (slow) and 0.606 ns (fast) of skew; the pin
match, scan shift, four-state simulation and TopMetal2 checks passed on
it.

Fifth ECO round
---------------

A whole run (``-D results=build/flow/results/ihp-sg13g2/cfm/eco5 --out
build/signoff/cfm-eco8 --record``) judged the fifth ECO round (eco-8),
built by commit ``d16000c``. It took 48 minutes, rewrote
``runs/signoff.csv`` and ended in::

    SIGNOFF OPEN cfm (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

- setup met at every corner and mode, worst +0.098 ns at the slow corner
  (``u_writer.parity`` to the gate input of
  ``u_xbar.g_role[0].u_gate_role.u_cell_split19``);
- hold -0.0012 ns at the fast corner on one endpoint, in both modes, the
  scan input of ``u_engine3.g_lane[1].u_sad.difference_q[105]``;
- one pin over its capacitance limit at the slow corner, in both modes,
  ``u_engine2.g_lane[3].u_sad.difference_q[120]$_DFF_PN0_/Q`` at 302.5 fF
  against 300 fF; no slew, fan-out or antenna miss;
- clock slew at the register clock pins 94.9 ps at the typical corner;
- 68,565 placed cells, 1.598 mm2; 153.6 mW on the workload (70.8 mW in
  the clock network); IR drop 0.096% (1.16 mV) on VSS.

The project's clock check on eco-8 read 3.131 ns of insertion delay at the
slow corner and 0.951 ns (slow) and 0.610 ns (fast) of skew; the pin
match, scan shift, four-state simulation and TopMetal2 checks passed on
it, and the model check found 19 earliest clock-to-output figures at the
fast corner up to 3.31% off.

Sixth ECO round
---------------

A whole run (``signoff run signoff/cfm.toml -j 7 -D
results=build/flow/results/ihp-sg13g2/cfm/eco6 --out
build/signoff/cfm-eco9``) judged the sixth ECO round (eco-9), built by
commit ``587bc0a``. It took 40 minutes on 7 cores, compared its figures
with the record of eco-8 (record passed) and ended in::

    SIGNOFF OPEN cfm (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

- hold met at every corner and mode, worst +0.026 ns; no pin over its
  capacitance limit;
- setup -0.027 ns at the slow corner on one endpoint,
  ``u_engine3.g_lane[0].u_sad.difference_q[42]``, in the functional mode;
- both ``A_REN`` pins of store 2's SRAMs over their slew limit at the slow
  corner (0.6076 and 0.6072 ns against 0.5952 ns), in both modes;
- 153.56 mW on the workload.

Its pending rows still described eco-8's misses, which the run reported
beside the new ones.

Seventh ECO round
-----------------

A whole run (``taskset -c 0-9 signoff run signoff/cfm.toml -j 10 -D
results=build/flow/results/ihp-sg13g2/cfm/eco7 --out
build/signoff/cfm-eco10 --record``) judged the seventh ECO round
(eco-10), built by commit ``610202f``, with the pending rows for slack and
electrical removed (commit ``c63e663``). It took 51 minutes on 10 cores,
rewrote ``runs/signoff.csv`` and ended in::

    SIGNOFF PASS cfm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- setup +0.285 ns at the slow corner, from ``u_table0.u_sram.u_macro``'s
  output to ``u_table0.read_data[6]``; output setup +1.561 ns; the shift
  mode +13.346 ns;
- hold +0.051 ns at the fast corner, in both modes, from
  ``feat_data[100]`` to ``u_writer.captured_data[100]``; output hold
  +0.092 ns;
- no pin over its slew or capacitance limit; the closest are
  ``u_table2.u_sram.u_macro/A_DIN[5]`` at 0.563 ns against 0.5952 ns and
  ``u_table1.u_sram.u_macro/A_DOUT[4]`` at 63.48 fF against 64 fF, both at
  the slow corner;
- clock slew at the register clock pins 93.4 ps at the typical corner;
- DRC: the kit's deck (862 rules) passed, with the SRAMs as black boxes
  and density not checked; LVS clean with the SRAMs as black boxes;
- 68,832 placed cells, 1.601 mm2; 153.5 mW on the workload (70.8 mW in
  the clock network); IR drop 0.096% (1.15 mV) on VSS and 0.083%
  (0.99 mV) on VDD.

The project's own checks on eco-10: the pin match, the scan shift through
all eight chains, the four-state simulation, the TopMetal2 check and the
outline check pass. The clock check reads 3.140 ns of insertion delay at
the slow corner and 0.963 ns (slow) and 0.623 ns (fast) of skew; the SRAM
clock pins arrive at 2.286 to 2.453 ns, at the early end of the other
sinks' 2.177 to 3.140 ns, with at most 0.050 ns of slew. The model check
found 20 earliest clock-to-output figures at the fast corner up to 3.28%
below the model, which holds the latest (APB read data, pready and
pslverr, scan_out[1] and scan_out[6]). With the fast model's clocked
output arcs moved midway between the earliest and the latest (commit
``a612479``, by up to 30.7 ps), it passes at every corner: worst 2.44%
(slow), 2.92% (typical) and 1.74% (fast).

Third ECO round on the core clock's own tree
--------------------------------------------

A whole run (``taskset -c 0-7 signoff run signoff/cfm.toml --record -j 8
-D results=build/flow3/results/ihp-sg13g2/cfm/eco3 --out
build/signoff/cfm-eco13``) judged the third ECO round on the flow's own
core clock tree (eco-13; see "The core clock's own tree"), built by the
flow of commit ``ca2da97`` in a build folder of its own. It took 48
minutes on 8 cores (46 of them until the DRC deck ended), rewrote
``runs/signoff.csv`` and ended in::

    SIGNOFF PASS cfm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- setup +0.275 ns at the slow corner, from
  ``u_writer.captured_data[119]`` to the enable of the clock gate
  ``u_writer.u_gate_count.u_cell_split24``; output setup +1.301 ns; the
  shift mode +13.278 ns;
- hold +0.046 ns at the fast corner in the shift mode and +0.068 ns in
  the functional mode; output hold +0.482 ns at the slow corner;
- no pin over its slew or capacitance limit; the closest SRAM pins are
  ``u_store2.u_sram_hi.u_macro/A_DOUT[62]`` at 54.02 fF against 64 fF and
  ``u_store2.u_sram_hi.u_macro/A_DIN[61]`` at 0.2746 ns against 0.476 ns
  (typical corner); the closest of all is ``_113366_/A`` at 2.468 ns
  against 2.507 ns at the slow corner;
- clock slew at the register clock pins 80.3 ps at the typical corner;
  the port registers of ``clk_core`` within 0.261 ns of their mean at the
  slow corner (limit 0.5 ns);
- DRC: the kit's deck (862 rules) passed, with the SRAMs as black boxes
  and density not checked; LVS clean with the SRAMs as black boxes;
- 66,256 placed cells, 1.444 mm2; 128.5 mW on the workload (46.3 mW in
  the clock network, against 70.8 mW on eco-10); IR drop 0.162%
  (1.94 mV) on VSS and 0.091% (1.09 mV) on VDD.

The project's own checks on eco-13 (commit ``ca2da97``): the pin match,
the scan shift through all eight chains, the four-state simulation, the
TopMetal2 check, the outline check and the clock check pass. The clock
check reads, with the flow's extraction::

    func   slow    12110    12   2.487   2.049   0.439  spef
    func   fast    12110    12   1.271   0.963   0.308  spef

and the SRAM clock pins arrive at 2.107 to 2.232 ns, at the early end of
the other sinks' 2.049 to 2.487 ns, with at most 0.059 ns of slew. The
model check first found 13 earliest clock-to-output figures of the typical
model up to 3.05% below it (the track outputs); with the typical model
centred like the fast one (``VIEWS_CENTRED`` in ``flow/views.mk``) it
passes at every corner: worst 2.51% (slow), 1.65% (typical) and 1.97%
(fast). ``make check-rejects`` passed on eco-13's database and views.

Fourth ECO round: antenna diodes
--------------------------------

A whole run (``taskset -c 0-7 signoff run signoff/cfm.toml --record -j 8
-D results=build/flow/results/ihp-sg13g2/cfm/eco4 --out
build/signoff/cfm-eco14``) judged the fourth ECO round (eco-14; see
``runs/antenna_diodes.rst``), built by the flow of commit ``2de9758``:
eco-13 with 53 antenna diodes added and 275 nets routed again. It took 44
minutes on 8 cores, rewrote ``runs/signoff.csv`` and ended in::

    SIGNOFF PASS cfm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- setup +0.275 ns at the slow corner; the shift mode +13.278 ns;
- hold +0.045 ns at the fast corner in the shift mode and +0.066 ns in
  the functional mode;
- no pin over its slew or capacitance limit; the closest are
  ``u_store2.u_sram_hi.u_macro/A_DOUT[62]`` at 54.02 fF against 64 fF,
  ``u_store2.u_sram_lo.u_macro/A_WEN`` at 0.2841 ns against 0.476 ns
  (typical corner) and ``_113366_/A`` at 2.466 ns against 2.507 ns (slow
  corner);
- clock slew at the register clock pins 80.3 ps; sign-off's clock skew
  0.430 ns; the port registers of ``clk_core`` within 0.281 ns of their
  mean (limit 0.5 ns);
- DRC and LVS clean, with the SRAMs as black boxes and density not
  checked; antenna check passed;
- 66,309 placed cells, 1.4445 mm2; 128.5 mW on the workload (46.3 mW in
  the clock network); IR drop 0.162% (1.94 mV) on VSS and 0.090% (1.08 mV)
  on VDD.

