Clock nets routed round the memory column
=========================================

An analysis of the layout of eco-5 (commit ``7ca27ae``), made to find why
the own clock check reads 3.137 ns of insertion delay at the slow corner
while the placement estimate of the same tree reads 2.386 ns. No flow run
was made for it; the scripts ran outside the flow, on the database and on
sign-off's extraction, and are not part of the project.

What was seen
-------------

The own clock check on eco-5 (slow corner, func mode, sign-off's
extraction) gives 12,110 sinks with clock arrivals (from the port) of::

    min 2.178  p1 2.293  p50 2.447  p95 2.602  p99 2.817  max 3.137 ns
    379 sinks over 2.7 ns

The same database, timed with the placement estimate of every net and
the platform's wire figures, gives::

    min 2.037  p50 2.222  p99 2.335  max 2.386 ns, skew 0.350 ns, none over 2.6 ns

So the tree meets its budget as built, and loses it in routing. At the
fast corner only one sink is over its share: 1.638 ns, where the next
latest is at 1.558 ns and the earliest at 1.022 ns.

Ten clock nets carry extracted loads three to six times their placement
estimate. Their routes, read from the DEF of eco-4's database (the second
ECO round routed every net again along the same guides; the extracted
capacitance of these nets moved by less than 6%), are 1.0 to 1.7 mm longer
than their half-perimeter:

=============================  ==========  ==========  =========  =========
Net                            Half-       Routed      Estimate   Extracted
                               perimeter   (um)        (fF)       eco-5 (fF)
                               (um)
=============================  ==========  ==========  =========  =========
``clknet_6_10_0_clk_core``     620         1,730       99.3       304.0
``clknet_6_32_0_clk_core``     743         1,740       124.7      338.6
``delaynet_433_clk_core``      522         1,404       83.0       272.1
``clknet_6_11_0_clk_core``     454         1,019       69.4       192.4
``delaynet_453_clk_core``      370         1,589       52.7       301.0
``clknet_leaf_2_clk_core``     491         1,928       71.8       344.0
``delaynet_412_clk_core``      453         2,153       65.6       361.9
``clknet_leaf_63_clk_core``    528         2,105       76.6       376.8
``delaynet_419_clk_core``      397         1,058       57.5       243.0
``delaynet_475_clk_core``      340         1,745       49.2       274.0
=============================  ==========  ==========  =========  =========

Of the 312 registers that the analysis timed at over 2.7 ns from the port
(with the flow's constraints; the own check, with the mode's, counts 379),
220 lie behind one of these nets; 118 behind
``clknet_6_10_0_clk_core`` alone, whose leaf buffers then take 0.57 to
0.59 ns each.

Diagnosis
---------

``clknet_6_10_0_clk_core`` is driven from (401, 975) um, in the channel
between the SRAMs of store 1, and its five leaf buffers stand at y 1,217
to 1,266 um, in the next channel up, between x 72 and 302 um. The SRAM
between the two channels closes Metal1 to Metal3 by its own obstructions
and Metal4 by the flow's blockage (see the global-route record), and
Metal5 runs east to west. The global router took the net east out of the
memory column to x 918 um, up on Metal4 beside the column, and back west
on Metal5; no part of it uses TopMetal1, which crosses the SRAMs. The other nets of the table join
pins in two channels of the column, or a channel and the logic east of it,
alike. The global route's guides already hold these detours, so neither
the detailed route nor an ECO round that routes every net again along its
guides shortens them.

A global route of cts-11's clock tree database, made again outside the
flow with the flow's settings, gave the ten nets 20.1 mm of guides together; with
the clock nets allowed on Metal2 to TopMetal1 instead of Metal4 to
TopMetal1 it gave 19.7 mm, mostly on Metal2 and Metal3 now, and one guide
on TopMetal1. The clock layers are therefore not the cause.

The tree builder sees the SRAMs as no obstacle when it joins sinks into a
net, and the placement estimate that it balances with reads a straight
wire. Its balance is therefore right on the estimate and wrong by up to
0.75 ns on the routed layout, in the memory column's channels.

What would fix it
-----------------

Not tried in this pass: each needs the clock tree and everything after it
built again.

- A tree net should not join pins in two channels of the memory column:
  build each channel's part of the tree from a tap at the channel's east
  mouth, or split the clock gates by channel as well as by distance.
- Let the clock's trunk cross the column on TopMetal1, which the global
  router did not take for these nets even where it was allowed, for
  instance by reserving TopMetal1 tracks over the SRAMs for the clock.
- Balance the tree on a global-route estimate of the clock nets rather
  than on the placement estimate.

What an ECO on the routed tree could reach
------------------------------------------

A later reading of eco-8's database (the fifth ECO round) with sign-off's
slow extraction, outside the flow, weighed two repairs that keep the
tree. With that extraction the latest ``clk_core`` sink reads 3.255 ns
(the own check, on the flow's extraction, 3.131 ns), and 517 sinks are
over 2.7 ns.

- The tree builder added 561 delay buffers to balance the tree on its
  estimate, some in chains of three. Taking every delay buffer off the
  path of a late sink, and counting its delay (0.10 to 0.20 ns each) as
  saved, would bring 243 of the 517 under 2.7 ns; 274 stay over, and the
  latest stays at 2.961 ns.
- The latest sinks lie behind ``clknet_6_10_0_clk_core``: its wire takes
  0.32 ns, and its slew of 0.62 ns makes the leaf buffer behind it take
  0.30 ns, then the unsplit gate ``u_engine3.u_gate_stage1.u_cell`` and
  the two levels of its own tree take 0.53 ns. A repeater at the route's
  turn round the column would save an estimated 0.2 to 0.25 ns there,
  which leaves the latest sink near 2.7 ns on sign-off's extraction.

Neither was tried: together they would bring the insertion delay near the
limit at best, and every change to the tree moves setup and hold on the
registers behind it, which the data repair of a further round would have
to follow.

Where the insertion delay goes
------------------------------

The tree step's log (``4_1_cts.log`` of cts-11) shows two trees at the
root: ``clk_core`` for macros, with 1,768 sinks (the 1,756 clock gates,
split and unsplit, and the 12 SRAMs), and ``clk_core_regs`` with the
1,368 ungated registers. On eco-8 with the functional constraints and
sign-off's slow extraction, a gated register's clock passes the port,
about 13 buffers of the macro tree to its leaf (about 2.2 ns), its clock
gate (``sg13g2_slgcp_1``, 0.19 to 0.23 ns) and the two levels of the
gate's own tree (0.25 ns). The register tree is balanced to it by seven
delay buffers in a row at its root (``delaybuf_573`` to ``delaybuf_579``,
0.81 ns) ahead of its own nine buffers. A tree that meets 2.7 ns after
routing therefore needs fewer levels above the clock gates, not only
shorter wires in the memory column: for instance fewer, larger gate
groups, whose sinks the macro tree then reaches in fewer levels, or
buffers spaced further apart on the upper layers.
