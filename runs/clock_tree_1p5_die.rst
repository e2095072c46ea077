Core clock tree on the 1.5 die
==============================

The detailed route of grt-26 (run route-11, cores 8 to 14) converged to no
violation in the same number of iterations as route-10. On sign-off's
extraction of it, the own clock check reads:

::

   clock: func slow: SRAM clock pins at 1.955 to 3.016 ns, other sinks at 1.835 to 3.204 ns
   clock: MISS func slow: insertion delay 3.204 ns over 2.7 ns
   clock: MISS func slow: skew 1.369 ns over 0.6 ns
   clock: MISS func fast: skew 0.810 ns over 0.6 ns

The same tree read 1.840 ns at its latest sink on the placement estimate
after the tree step (cts-20). On route-10, the old die's route, the check
read 2.588 ns and 0.803 ns. 770 sinks lie at 2.6 ns or later. The two
latest paths that were traced (to ``u_table3.read_data[8]`` and
``u_writer.slot_count[643]``) both run through one branch of the tree's
second level (``clktree_2_2``); the other late sinks were not traced. The
latest path:

::

   clktree_2_2/X          4   0.535 pF   0.177 ns   1.223 ns
   clktree_2_2_1/X        4   0.208 pF   0.508 ns   1.732 ns
   clktree_2_2_1_1/X      3   0.397 pF   0.224 ns   1.956 ns
   clktree_2_2_1_1_0/X    6   0.422 pF   0.555 ns   2.510 ns
   u_table3.u_gate_output.u_cell_split2/GCLK  0.533 ns   3.043 ns
   clktree_gate_leaf_930/X                    0.136 ns   3.179 ns

The nets of that branch carry far more capacitance than on route-10 for
about the same span of pins:

.. list-table::
   :header-rows: 1

   * - Net
     - Pin span, route-11 (um)
     - Extracted, route-11 (pF)
     - Pin span, route-10 (um)
     - Extracted, route-10 (pF)
   * - ``clktree_2_2_net``
     - 872
     - 0.420
     - 878
     - 0.256
   * - ``clktree_2_2_1_1_net``
     - 356
     - 0.311
     - 297
     - 0.079
   * - ``clktree_2_2_1_1_0_net``
     - 492
     - 0.354
     - 153
     - 0.025

Two causes show. The routes of these nets are detoured: the tree's nets
may use Metal4 and above only, Metal4 is blocked over every SRAM, and the
global route of grt-26 ran 60 congestion iterations over the table block,
one of its hot spots. And the tree put a level-4 group across the table
block (492 um of pins instead of 153 um), which the placement estimate
does not charge for, since it ignores the detour round the table SRAMs.

The first ECO round's clock balance, which can only delay early branches,
took every sink to within 2.416 to 3.162 ns. The tree is not fixed in this
pass. What it needs is a repair of the late branch on the routed
extraction (repeaters or a split on the detoured nets) rather than a delay
of the early ones, and groups that do not straddle the table SRAMs. The
clean rebuild's own global route, with 30 iterations and a bounded
overflow, is read in its record.

Route-12, the detailed route of the clean rebuild's placement after a
global route of 30 rounds (grt-29), reads on the flow's own extraction
(``6_final.spef``; sign-off's extraction of it was not run):

::

   clock: func slow: SRAM clock pins at 1.864 to 2.552 ns, other sinks at 1.749 to 2.709 ns
   clock: MISS func slow: insertion delay 2.709 ns over 2.7 ns
   clock: MISS func slow: skew 0.960 ns over 0.6 ns
   clock: MISS func fast: skew 0.694 ns over 0.6 ns

That is 0.5 ns better than route-11, which points at the 60 rounds of
grt-26 for much of the detour, but it still misses 2.7 ns before any ECO
round, and sign-off's extraction has read later than the flow's on every
earlier layout. The late branch's repair stays open.


The analysis of route-12 on sign-off's extraction that followed (run
record: clock trunk wires on the 1.5 die) found the late sinks behind
detoured trunk nets, whose resistance a wide rule halves; with it the
latest register read 2.541 ns on route-13.
