Third to fifth ECO rounds
=========================

Runs eco-6, eco-7 and eco-8, on the second ECO round of the split-gate
layout (eco-5). Each round reads sign-off's own extraction of the round before
(``signoff run --only parasitics``) and routes every signal net again, as
the second round does.

The settings files and make targets named here (``flow/eco3.mk`` to
``flow/eco7.mk``, ``make eco3`` to ``make eco7``) belong to the flow as it
stood at commit ``5d96a1f``. The flow with the core clock's own tree has
two rounds, ``make eco`` and ``make eco2``, whose settings start from the
seventh round's (see "The core clock's own tree").

What was seen
-------------

The second round's own repair ended with setup met on its view
(``worst setup 0.018 ns``), yet sign-off read -1.619 ns on 43 endpoints.
Its record blamed the reroute of every net. Comparing sign-off's slow
extraction of eco-4 and eco-5 net by net does not bear that out: over
19,070 nets of more than 10 fF the median ratio is 0.997, the total
moved by 0.8%, and no net grew by more than 100 fF.

The worst path of eco-5 runs from ``u_writer.parity`` through
``fanout23952``, an ``sg13g2_buf_1`` that the second round's
``repair_design`` had inserted to split a fan-out over 8: its routed net
carried 354.6 fF and it took 1.74 ns with a 2.22 ns edge. Inside the
round, that net had no extracted parasitics, so the repair saw its pins'
load only. The 16 capacitance misses were pins that the round had left
just under their limit.

Fix of the third round
----------------------

``flow/eco3.mk`` sets, for the third round only:

- ``CFM_ECO_DONT_USE="sg13g2_buf_1 sg13g2_buf_2"``: a buffer that the round
  adds is at least ``sg13g2_buf_4`` (1.2 pF limit), so an unseen wire cannot
  overload it;
- ``CFM_ECO_CAP_MARGIN=0.9``: a standard-cell output loaded over 90% of its
  Liberty limit counts as a violation in the sizing on the extracted load;
- ``CFM_ECO_SETUP_MARGIN=0.1``: setup is repaired to 0.1 ns, first by
  sizing and pin swaps only, which keep every net and its extracted
  parasitics, then by the full repair.

Third round, eco-6
------------------

Commit ``cf7162e``. ``ECO:`` lines of ``6_0_eco.log``::

    routed block: worst setup -1.619 ns, worst hold 0.034 ns, setup 374, hold 0, slew 0, capacitance 16, fanout 15, antenna 0, drc 0
    87 drivers sized and 1 nets buffered on their extracted load, 1 pins left over
    233 cells changed, 1109 with their neighbours, 66472 nets routed again
    after the ECO, changed nets estimated: worst setup 0.106 ns, worst hold 0.050 ns, setup 0, hold 0, slew 0, capacitance 1, fanout 23, antenna 1, drc 0

``repair_design`` inserted 18 buffers in 16 nets for 15 fan-out misses
and one capacitance miss. The setup pass of sizing and pin swaps then
started from -2.143 ns on its view and ended at +0.106 ns with 69 cells
upsized, so the full setup pass found nothing left; hold repair added 10
buffers. The route converged to no
violation; the antenna rounds found 55 nets over the ratio, then 4, 2 and
1. The round took 85 minutes with its report and GDS. The ECO's fan-out
count includes the antenna diodes, which sign-off does not count.

A whole sign-off run on it (``signoff run signoff/cfm.toml -j 7 -D
results=build/flow/results/ihp-sg13g2/cfm/eco3 --out
build/signoff/cfm-eco6 --record``, 46 minutes) ended in::

    SIGNOFF OPEN cfm (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

- setup at the slow corner -0.181 ns, 9 of 27,135 endpoints, -0.870 ns in
  all (func mode; shift met), from ``u_tracker.credits[4]`` to the gate
  input of ``u_tracker.g_buffer[13].u_gate_entry.u_cell_split3``;
- hold met, worst +0.034 ns;
- one pin over its capacitance limit, ``u_store2.u_sram_hi.u_macro/A_DOUT[63]``
  at 66.49 fF against the SRAM's 64 fF, slow corner, both modes; no slew
  or fan-out miss;
- one net over its antenna ratio, ``u_engine3.g_lane[3].u_sad.difference_q[49]``
  on Metal2, 216.94 against 200;
- 68,289 placed cells, 1.595 mm2; 153.6 mW on the workload; IR drop
  0.096%.

The worst path shows the next cause: ``fanout24021``, which the round's
``repair_design`` had inserted, is an ``sg13g2_dlygate4sd3_1``. With the two
weakest buffers left out, the delay cell was the smallest cell of buffer
function left, and on its routed net (190.7 fF) it took 1.51 ns.

Fix of the fourth round
-----------------------

``flow/eco4.mk`` keeps the third round's settings and adds:

- ``CFM_ECO_HOLD_CELLS="sg13g2_dlygate*"``: the delay cells are left out of
  the sizing, ``repair_design`` and the setup repair, and hold is repaired
  in a pass of its own after setup, with them allowed;
- ``CFM_ECO_ANTENNA_ROUNDS=5``, since three rounds left one net.

Fourth round, eco-7
-------------------

Commit ``0e5404b``. ``ECO:`` lines of ``6_0_eco.log``::

    routed block: worst setup -1.176 ns, worst hold 0.034 ns, setup 233, hold 0, slew 0, capacitance 2, fanout 23, antenna 1, drc 0
    10 drivers sized and 2 nets buffered on their extracted load, 2 pins left over
    82 cells changed, 400 with their neighbours, 66517 nets routed again

The round's view of the routed block read -1.176 ns where sign-off read
-0.181 ns, although for eco-5 both had read -1.619 ns. Both read the same
extraction and the same database; the round reads the flow's constraints
and loads the slow and fast corners in one session, where sign-off reads
the mode's constraints one corner at a time. The main cause was found
later, in the scan controls (see "The rounds' own view of setup" below);
the worst endpoint after the round's repair was
``u_table0.read_data[6]``.
``repair_design`` inserted 38 buffers in 25 nets, the pass of sizing and
pin swaps upsized 11 cells and reached +0.126 ns on the round's view, the
full setup pass found nothing left, and the hold pass added 5 buffers.

The route converged to no violation; the antenna rounds found 36 nets
over the ratio, then 2, then none. The round's closing line::

    after the ECO, changed nets estimated: worst setup 0.126 ns, worst hold 0.050 ns, setup 0, hold 0, slew 0, capacitance 1, fanout 11, antenna 0, drc 0

A run of the timing, electrical, antenna and clock checks on it
(``signoff run signoff/cfm.toml --only slack,electrical,antenna,clocks
--out build/signoff/eco7-quick``) read:

- setup at the slow corner -0.182 ns, 9 endpoints, -1.282 ns in all,
  from ``u_writer.parity`` to the gate input of
  ``u_xbar.g_role[2].u_gate_role.u_cell_split17``;
- one pin over its capacitance limit, ``place16056/X`` (an
  ``sg13g2_buf_1``) at 306.5 fF against 300 fF, slow corner, both modes;
- no antenna miss (the check failed only on the pending row that eco-6
  had needed);
- clocks passed.

The worst path passes ``fanout24060``, an ``sg13g2_buf_4`` that the round's
``repair_design`` added and whose routed net carries 345.7 fF (0.62 ns),
and three ``sg13g2_buf_1`` and ``_2`` fan-out buffers of the earlier rounds
(0.81 to 0.97 ns each) that the round's setup repair did not upsize, since
its view of the path was met.

In the third and fourth rounds every fan-out miss that the round counted
was an antenna diode's: sign-off, which does not count diodes as loads,
found no fan-out miss in eco-6 (the round had counted 15 before its
repair and 23 after) nor in eco-7. ``repair_design`` still split those
nets, and each split is a new net that the round sees with its pins only.

A whole sign-off run on eco-7 ended in SIGNOFF OPEN with slack and
electrical open, at the figures above (see the sign-off runs).

Fix of the fifth round
----------------------

``flow/eco5.mk`` keeps the fourth round's settings, raises the setup margin
to 0.15 ns and sets ``CFM_ECO_FANOUT_WITHOUT_DIODES``: the round counts the
fan-out misses again without the antenna diodes and, when none is left
and the sizing on the extracted load has left no pin over its limit (with
the 10% margin), runs no ``repair_design``. Lifting the fan-out limit of
the constraints alone was not enough: in a first start of the round,
stopped after its repair, ``repair_design`` still split 12 nets, since the
Liberty's default fan-out limit of 8 holds beside the constraints'. After
the setup repair, the round sizes on the extracted load again, since the
upsized loads add to their drivers' loads.

Fifth round, eco-8
------------------

Commit ``d16000c``. ``ECO:`` lines of ``6_0_eco.log``::

    routed block: worst setup -0.385 ns, worst hold 0.039 ns, setup 193, hold 0, slew 0, capacitance 1, fanout 11, antenna 0, drc 0
    7 drivers sized and 0 nets buffered on their extracted load, 0 pins left over
    11 fan-out misses counted with the antenna diodes, 0 without them; 0 pins over their slew or capacitance limit
    0 drivers sized and 0 nets buffered on their extracted load, 0 pins left over
    68 cells changed, 266 with their neighbours, 66521 nets routed again
    after the ECO, changed nets estimated: worst setup 0.155 ns, worst hold 0.050 ns, setup 0, hold 0, slew 0, capacitance 0, fanout 23, antenna 0, drc 0

The pass of sizing and pin swaps upsized 24 cells and reached +0.091 ns,
the full setup pass upsized one more and reached +0.155 ns, and the hold
pass added 4 buffers: the round added no buffer but those 4. The route
converged to no violation; the antenna rounds found 37 nets, then none.
The round took 61 minutes with its report and GDS, and the flow's own
final report read +0.21 ns of setup slack.

A run of the timing, electrical, antenna and clock checks on it
(``--out build/signoff/eco8-quick``) read:

- setup met at every corner and mode;
- hold at the fast corner -0.0012 ns on one endpoint, in both modes: the
  scan input of ``u_engine3.g_lane[1].u_sad.difference_q[105]``, from
  ``u_engine3.g_lane[0].u_sad.difference_q[46]``;
- one pin over its capacitance limit at the slow corner, in both modes:
  ``u_engine2.g_lane[3].u_sad.difference_q[120]$_DFF_PN0_/Q`` at 302.5 fF
  against 300 fF;
- antenna and clocks passed.

The whole sign-off run on eco-8 read the same, with setup met by +0.098
ns at the worst endpoint (see the sign-off runs). The hold miss and the
capacitance miss are left open: a sixth round would repair them on
eco-8's extraction, and its reroute of every net could move other
endpoints by as much again. That is what the sixth round found; the
seventh closed sign-off (see "Sixth and seventh ECO rounds").

The rounds' own view of setup
-----------------------------

The fourth and fifth rounds read -1.176 ns and -0.385 ns of setup on the
database before them, where sign-off had read -0.181 ns and -0.182 ns on
the same database and extraction. Sessions of OpenROAD's timer outside
the flow, on eco-6's database (the input of the fourth round) with
sign-off's slow extraction of it, read:

=============================================  ===============  ==========
Constraints                                    Corners loaded   Worst setup
=============================================  ===============  ==========
the flow's written SDC, scan controls free     slow             -1.334 ns
the flow's written SDC, scan controls free     slow and fast    -1.334 ns
the functional mode's SDC, after the tree      slow             -0.352 ns
=============================================  ===============  ==========

Loading both corners changes nothing here. The flow writes its SDC with
``CFM_TEST_FREE`` set, so it holds no case analysis on ``scan_en`` and
``test_mode``, and the rounds time the scan enable to the clock gates'
test inputs, and ``test_mode`` through the reset bypass, within one core
period. Sign-off holds both at 0 in the functional mode and times the
scan enable at 25 MHz in the shift mode. The worst clock_core path of the
first session runs from ``scan_en`` through a fan-out tree with
``fanout24033``, an ``sg13g2_dlygate4sd3_1`` (2.205 ns), to the test input
of ``u_engine3.u_gate_stage1.u_cell_split15``. The rest of the gap, from
-0.352 ns to sign-off's -0.181 ns, was not separated.

On eco-8's database with sign-off's slow extraction, one session with
the flow's written SDC read -0.01 ns, at the gate input of
``u_xbar.g_role[0].u_gate_role.u_cell_split19``, against sign-off's
+0.098 ns: the scan enable paths had been repaired by then. A session that
reads the functional SDC without setting ``::clock_tree_built`` first
counts the port budgets from the clock port instead of the registers'
mean clock arrival, and there the pass-through outputs read -1.078 ns.

The rounds therefore spend repair on scan enable paths that no mode times
at the core period, which is pessimistic only: no sign-off miss comes
from it.

