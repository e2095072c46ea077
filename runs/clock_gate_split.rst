Clock gates split by place
==========================

Runs cts-7 to cts-11, all from the placed database of place-9. The
builds of cts-8 and cts-9 ran the floorplan and placement again first, and
their placed database came out byte for byte equal to place-9's.

What was seen
-------------

The sign-off of eco-3 read 589 ps of clock slew at register clock pins at
the typical corner, against 150 ps, on 178 of 12,216 pins, and the own
clock check read 3.398 ns of insertion delay and 1.017 ns of skew at the
slow corner. The placement estimate of cts-5, read again at each corner
with the kit's Liberty, showed the same picture before routing:

::

    typ_1p20V_25C: clk_core register pins 12098, arrival 1.375 .. 1.991 (skew 0.616), slew max 0.626, over 150ps 153
    slow_1p08V_125C: clk_core register pins 12098, arrival 2.095 .. 2.808 (skew 0.713), slew max 0.636, over 150ps 182

The slowest pins hung on nets such as
``clknet_5_30_0_u_engine2.g_lane[0].u_sad.stage2_clk``, with six pins over
a half-perimeter of 1,355 um. Tracing one register of engine 2 back to the
root gave 15 buffer stages, nine of them below its clock gate:

::

    u_engine2.g_lane[3].u_sad.query_valid_pipe[0]$_DFF_PN0_  ( 1399.7, 1368.4) arr 2.477
    clkbuf_5_31_0_u_engine2.g_lane[0].u_sad.stage1_clk        ( 1046.9,  650.2) arr 2.009
    ...
    u_engine2.u_gate_stage1.u_cell                            (  938.4,  703.1) arr 0.866

Diagnosis
---------

Synthesis gives one clock gate to each enable. The 80 gates drive 10,700
of the 12,098 registers, up to 538 each, and the placer spreads an engine's
registers over the SRAM channel and the logic column: the registers of
``u_engine2.u_gate_stage1`` span x 271 to 1,602 um and y 36 to 1,371 um.
The tree builder builds a tree of its own under each gate, over that whole
box, and its leaf clusters were joined to taps far away.

Fix
---

``clock_gate_split.tcl``, sourced before the tree is built, halves each
gate's registers at the median of the longer side of their box until a
group has at most N registers within a half-perimeter of S um, clones the
gate for each group and places the clone at the group's centre. The
enables that now fan out to the clones are buffered by ``repair_design``.

=======  ======================  ========  ===============  ======  ========  ============
Run      Split (N, S)            Clones    Slow arrival     Skew    Typ slew  Pins over
                                                            (slow)  max (ps)  150 ps (typ)
=======  ======================  ========  ===============  ======  ========  ============
cts-5    none                    0         2.095 .. 2.808   0.713   626       153
cts-7    16, 120 um              2,725     2.020 .. 2.320   0.300   254       5
cts-9    24, 150 um              2,197     2.119 .. 2.411   0.293   249       5
cts-8    32, 200 um              1,676     2.016 .. 2.353   0.337   249       5
cts-10   32, 200 um, branch      1,676     1.918 .. 2.213   0.295   249       5
         buffers from 200 um
cts-11   32, 200 um, and a       1,676     2.016 .. 2.353   0.337   67        0
         buffer at each slow
         pin
=======  ======================  ========  ===============  ======  ========  ============

All figures are on the placement estimate, with the clock nets on Metal5.
The split of cts-8 was kept: it needs the fewest clones for the same skew
and slew. cts-10 saved 0.14 ns of insertion delay, but its ``pclk`` root then
drove 32 buffers against the kit's fanout limit of 8, so the branch buffers
stay at 100 um. The five pins still over 150 ps in cts-8 were stores'
control registers joined straight to a tree branch up to 600 um from its
buffer. A buffer beside each pin over 0.1 ns at the slow corner (ten pins,
``clock_repair.tcl``) took them to at most 34 ps in cts-11. A single buffer
at the centre of a net's slow pins left two of them at 0.15 ns, since they
lay far apart.

After the tree's repair, cts-11 had a worst setup slack of -0.021 ns and a
worst hold slack of +0.050 ns (cts-5: +0.142 and +0.044). The routed
figures are in the rows of the runs that follow it.

Routed, the first ECO round (eco-4) read 90.6 ps of clock slew at the
register clock pins at the typical corner in sign-off, with no pin over
150 ps, and its clocks check passed. The project's clock check, on the
flow's extraction, read 3.181 ns of insertion delay at the slow corner and
0.994 ns of skew (eco-3: 3.398 ns and 1.017 ns): the latest register,
``u_engine2.g_lane[1].u_sad.difference_q[63]``, sits behind 11 tree
buffers, 5 delay buffers and a clone whose clock-to-output is 0.49 ns at
the slow corner. The split cut the clock slew, not the insertion delay.
