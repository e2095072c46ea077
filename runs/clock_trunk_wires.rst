Clock trunk wires on the 1.5 die
================================

Where the core clock's insertion delay goes on the routed layout of the
clean rebuild's placement, and three changes to the clock's routing that
were tried on it. The analysis ran outside the flow, on the database of
route-12 (``6_final.odb``, commit ``f9dd6a9``) and sign-off's extraction
of it at the slow corner (``signoff run --only parasitics``, made by the
first ECO round of run eco-16), with the functional constraints and
propagated clocks.

Late sinks on route-12
----------------------

12,228 clock pins of ``clk_core`` were timed. The latest reads 2.838 ns
from the port; 626 read 2.55 ns or later. They lie behind ten branches of
the tree's third level, 452 of them below ``clktree_0_0``, the
others below ``clktree_0_3`` and ``clktree_2_2``. The two latest paths,
with the arrival at each tree buffer's input, its output and the next
buffer's input (ns):

::

   clktree_0               in 0.661  out 0.820  next 1.375
   clktree_repeat_2_15_1   in 1.375  out 1.774  next 1.801
   clktree_0_0             in 1.801  out 1.984  next 2.011
   ...
   u_engine2.u_gate_stage1.u_cell_split15 (clock gate)  out 2.654
   clktree_gate_leaf_2055  out 2.822, register at 2.825

   clktree_2_2             in 1.024  out 1.197  next 1.356
   clktree_2_2_3           in 1.356  out 1.614  next 1.627
   clktree_2_2_3_0         in 1.627  out 1.789  next 1.984
   clktree_2_2_3_0_0       in 1.984  out 2.258  next 2.399
   u_engine2.u_gate_stage1.u_cell_split77 (clock gate)  out 2.675
   clktree_gate_leaf_2114  out 2.835, register at 2.838

The first path loses 0.555 ns on one wire (``clktree_0_net``) and 0.40 ns
in the repeater behind it, which sees that wire's slow edge; the second
loses 0.16 to 0.20 ns on each of three wires. These are detours, not long
spans:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins span (um)
     - Routed (um)
     - Resistance, sum of segments (ohm)
     - Capacitance (pF, before the corner's factor of 1.12)
   * - ``clktree_0_net``
     - 241 x 832
     - 3,990
     - 3,264
     - 0.664
   * - ``clktree_2_2_net``
     - 386 x 548
     - 2,287
     - 1,713
     - 0.368
   * - ``clktree_2_2_3_0_net``
     - 71 x 242
     - 1,359
     - 1,460
     - 0.250

The guides of ``clktree_0_net`` reach x = 1,706 um, the die's east edge,
from pins between x = 567 and 809 um: the global router took the net east
across the logic column and back. Its driver stands at the east mouth of
store 1's channel (794, 830 um), one of the hot spots of the global
route's overflow. The detailed route follows the guides.

Changes tried
-------------

grt-30: the tree's nets on Metal5 and TopMetal1 only (``set_routing_layers
-clock Metal5-TopMetal1``), so that they would cross the memory column on
TopMetal1. The global route of rebuild-2's placement ended its 30 rounds
with 1,764 tracks of overflow on TopMetal1 (1,832 in all, against 27 with
Metal4 allowed); the tree's vertical runs do not fit in TopMetal1 between
the supply straps. Stopped there.

grt-31: a wide rule (``cfm_clock_trunk``: 0.40 um width and 0.42 um
spacing on Metal4 and Metal5, twice the minimum) on the 882 nets driven by
the tree's nodes and repeaters, set before the global route. After 30
rounds with overflow left, the global router took the rule off one net
(``GRT-0273 Disabled NDR (to reduce congestion) for net:
clktree_0_2_3_0_0_net``) and ran 30 more, and again for the next net
(``clktree_0_2_3_net``), about ten minutes a turn. Stopped after two
turns: with overflow left at the channel mouths, it would go on net by
net.

route-13: the same rule set after the global route and before the
detailed route (``flow/scripts/clock_ndr.tcl`` as ``PRE_DETAIL_ROUTE_TCL``),
on grt-29's global route, cores 0 to 6 at eight threads. The detailed route
converged to no violation in 13 iterations (46 minutes), against 14 for
route-12 without the rule:

::

   violations by iteration: 50594, 12534, 10962, 704, 172, 141, 97, 7, 7, 2, 1, 1, 0

The own clock check (``scripts/check_clock.py``) on sign-off's extraction
of route-13, before any ECO round:

::

   clock: func slow: SRAM clock pins at 1.772 to 2.327 ns, other sinks at 1.703 to 2.541 ns; SRAM clock slew up to 0.061 ns
   clock: func fast: SRAM clock pins at 0.803 to 1.159 ns, other sinks at 0.760 to 1.250 ns; SRAM clock slew up to 0.026 ns
   clock: MISS func slow: skew 0.839 ns over 0.6 ns

The latest register moved from 2.838 to 2.541 ns, inside the 2.7 ns
limit. The skew (0.839 ns at the slow corner) is what the ECO rounds'
balance, which delays the early branches to within 0.45 ns of the latest
register, is there for; it has not run on this route. The wide rule is
kept in the flow. The shift mode reads the same figures.

route-14: grt-32's global route (the channel mouths held free during
global placement) detailed-routed with the wide rule (commit ``81e0ed3``'s
flow, cores 0 to 7, eight threads): no violation after 9 iterations in 31
minutes:

::

   violations by iteration: 49339, 12141, 10972, 336, 84, 4, 1, 1, 0

The own clock check on sign-off's extraction of it, before any ECO round:

::

   clock: func fast: SRAM clock pins at 0.843 to 1.289 ns, other sinks at 0.824 to 1.418 ns; SRAM clock slew up to 0.031 ns
   clock: MISS func slow: insertion delay 2.837 ns over 2.7 ns
   clock: MISS func slow: skew 1.021 ns over 0.6 ns

On this placement the tree came out differently, and its latest branch runs
through the table block: ``clktree_2_2`` stands at (1,084, 928) um, in the
channel between the four table SRAMs, and its net, on the wide rule,
routes 3,014 um for pins 428 x 533 um apart, with 0.345 ns on its wire to
``clktree_2_2_2``; the net of ``clktree`` itself routes 2,441 um for pins
138 x 600 um apart, in the corridor between the memory column and the
tables. 648 sinks read 2.55 ns or later, 551 of them below ``clktree_2_2``.
The wide rule therefore does not bring the insertion delay within 2.7 ns
by itself: where the tree's nodes stand among the SRAMs, their nets still
detour. Placing the tree's upper nodes clear of the table block and the
corridor, or routing the trunk before the signals, was not tried.

route-15 (place-11, the input pins clear of the supply straps, otherwise
route-14's flow) reads, before any ECO round:

::

   clock: MISS func slow: insertion delay 2.872 ns over 2.7 ns
   clock: MISS func slow: skew 1.123 ns over 0.6 ns
   clock: MISS func fast: skew 0.677 ns over 0.6 ns

route-16: place-11's placement with the tree's nodes kept out of the
table block's whole outline (the union of the four table SRAMs, 1,007.04
to 1,500.64 um by 687.96 to 1,140.64 um) instead of each SRAM alone, in a
scratch copy of ``clock_trunk.tcl`` (cts, grt with no overflow, and a
detailed route with no violation after 7 iterations, cores 8 to 14). The
own clock check on sign-off's extraction, before any ECO round:

::

   clock: MISS shift slow: insertion delay 3.788 ns over 2.7 ns
   clock: MISS func slow: skew 2.018 ns over 0.6 ns
   clock: MISS func fast: skew 0.818 ns over 0.6 ns

Much later than route-15's 2.872 ns: the nodes pushed to the block's
edge reach the sinks across it only round it. The change is not kept.

Where route-15's latest registers lose their time
-------------------------------------------------

On route-15 (sign-off's slow extraction, before any ECO round) 62 sinks
read over 2.7 ns, and 526 of the 535 sinks at 2.55 ns or later hang below
``clktree_2_2``. The path to the latest, by stage (input and output
arrival of each cell, then arrival at the next cell's input, in ns):

::

   clktree_2                 buf_16   in 0.698 out 0.838 load 0.953
   clktree_repeat_2_5_1      buf_16   in 0.953 out 1.159 load 1.169
   clktree_2_2               buf_16   in 1.169 out 1.339 load 1.623
   clktree_2_2_3             buf_16   in 1.623 out 1.960 load 2.049
   clktree_2_2_3_2           buf_16   in 2.049 out 2.269 load 2.285
   clktree_2_2_3_2_1         buf_16   in 2.285 out 2.455 load 2.514
   u_tracker.u_gate_chase.u_cell_split3  slgcp_1  in 2.514 out 2.734 load 2.735
   clktree_gate_leaf_1314    buf_8    in 2.735 out 2.871 load 2.872

``clktree_2_2`` stands at (1,125.1, 901.6) um, in the channel between the
two rows of table SRAMs, and its four loads lie round the table block;
its net routes 2,699 um. Its global route (grt-33's guides) runs east
along the channel, climbs the block's east side at x = 1,533 to 1,699 um
and returns west on Metal5 over the northern tables, and uses no
TopMetal1, although TopMetal1 is the only vertical layer across the
SRAMs and the global route used 10.3% of it (26 signal wires cross the
northern tables on it at y = 1,045 um). The same holds for
``clktree_2_2_3_net`` (1,260 um routed), ``clktree_net`` and
``clktree_2_net``. Their guides also run on Metal2 and Metal3 in places,
below the clock layers that the flow sets for the trunk (Metal4 to
TopMetal1), so the trunk's global route does not follow those layers as
intended; which step of the global route gives them (the first route, or
the incremental routes of the repair and the antenna repair that follow
it) was looked at once: the first route alone, repeated on the
tree stage's database of place-11 with the flow's layer settings and no repair
(grt-34, one thread), gives guide lengths summed by layer of

::

   clktree_2_2_net    Metal2 285, Metal3 63, Metal4 482, Metal5 1817, TopMetal1 57 um
   clktree_net        Metal4 763, Metal5 291 um (grt-33 after its repairs: Metal4 1021, Metal5 1850 um)

so ``clktree_2_2_net`` detours in the first route already, and the
step's later incremental routes lengthen ``clktree_net``. TopMetal1's
tracks lie 3.28 um apart and the global route's cells are 7.2 um wide,
which leaves two TopMetal1 tracks a cell edge, fewer under a strap; the
detour over Metal5 and Metal4 round the block may be the global router's
cost of using one of them, but this was not read from the router. A trunk
crossing the tables on TopMetal1 would take these nets to about their
span. Not yet tried.

Resistance-aware global route (grt-35, route-17, route-18)
----------------------------------------------------------

Why the global route detours the trunk was read from the global router's
source (OpenROAD, ``src/grt``: ``GlobalRouter.cpp``, and in
``fastroute/src`` the files ``FastRoute.cpp``, ``maze.cpp``,
``RipUp.cpp`` and ``utility.cpp``). The trunk's nets are clock nets
(``GRT-0019 Found 7466 clock nets``) that join only buffers, so the
``-clock Metal4-TopMetal1`` range applies to them, but only in the layer
assignment. The route itself is found before, on one two-dimensional grid
that sums every layer, and its cost counts blocked tracks as used: over a
table SRAM, where Metal2 and Metal4 are blocked, an edge looks nearly full
before any net takes it. The congestion rounds rip up every net through an
overflowed edge, the trunk's too, since clock nets get no priority there,
and reroute it round the table block. Where Metal4 and Metal5 are then
full, the layer assignment drops the edge below the net's range, which
gives the Metal2 and Metal3 guides. TopMetal1 over the tables had one to
three free tracks in most gcell columns after the first pass (two or three
a gcell, none under a strap). Routed alone, before any other net, the
trunk's 366 nets cross the tables on TopMetal1.

The router's resistance-aware mode (``global_route -resistance_aware``)
routes the clock nets first. grt-35 repeated the first pass on the tree
stage's database of route-15's chain with it (cores 8 to 14):

.. list-table::
   :header-rows: 1

   * - Net (routed length, um)
     - First pass, flow's settings
     - Resistance-aware
   * - ``clktree_net``
     - 2,620.8
     - 892.8 (TopMetal1 598)
   * - ``clktree_2_2_net``
     - 3,031.2 (Metal2 425, Metal3 540)
     - 1,382.4 (TopMetal1 533)
   * - ``clktree_0_net``
     - 4,521.6
     - 1,173.6 (TopMetal1 922)
   * - whole route
     - 8,721,993, TopMetal1 10.28% used
     - 8,576,431, TopMetal1 18.81% used

The flow's global route step with the mode (route-17) then ended its
repair at a worst setup of +0.038 ns, where route-15's chain had ended at
-0.994 ns. Its antenna repair stopped the step, with the mode turned off
for it as well:

::

   [INFO GRT-0012] Found 671 antenna violations.
   [INFO GRT-0302] Inserted 509 jumpers for 376 nets.
   [INFO GRT-0015] Inserted 598 diodes.
   [ERROR GRT-0183] Net net13976: heap underflow during 3D maze routing.

With the antennas left to the ECO rounds, the detailed route did not
converge. Violations by iteration, stopped in the eleventh:

::

   42061, 9649, 8157, 566, 366, 352, 325, 320, 302, 299, 267

At 299 the rest were shorts and spacing on TopMetal1 (123), Metal4 (86)
and Metal5 (87) between signal nets in the memory column (x = 200 to
520 um, y = 1,000 to 1,810 um), some with VDD and VSS. The detailed
route held 392,980 um of TopMetal1 and 1,487,501 um of Metal5, against
198,882 and 1,080,544 um on eco-25. The same first pass with
``-critical_nets_percentage 0`` used TopMetal1 for 18.47%, so the extra
use comes with the clock nets, which the mode makes resistance-aware all
together, the 3,000 leaf nets included, and not with critical signal
nets; which nets stand on TopMetal1 over the stores was not listed.

route-18 stopped the same detailed route after five iterations (366
violations, 7 of them on ``clktree_2_2_net``) and read the own clock check
on sign-off's extraction of it, before any ECO round:

::

   mode   corner  sinks srams  max ns  min ns skew ns  parasitics
   func   slow    12109    12   2.134   1.725   0.409  spef
   func   fast    12109    12   0.913   0.750   0.163  spef

.. list-table::
   :header-rows: 1

   * - Slow corner, before any ECO round
     - route-15's chain
     - route-18 (resistance-aware, five iterations)
   * - Latest sink (ns)
     - 2.872
     - 2.134
   * - Skew (ns)
     - 1.123
     - 0.409
   * - ``clktree_2_2_net`` routed (um)
     - 2,699
     - 1,360 (Metal5 857, TopMetal1 494)
   * - Wire delay of ``clktree_2_2_net`` (ns)
     - 0.292
     - 0.033

These are figures of an unfinished route with violations left, so they
show what the trunk's crossing is worth, not a result. Two clean rebuilds
ran the flow of commit ``b9de34c`` with the mode added to every global
route of the step (in the wrapper of ``global_route_setup.tcl``), on a
scratch branch that was not kept, cores 8 to 14:

- rebuild-9 (``make signoff`` from an empty build folder) stopped after 24
  minutes at the global route step's antenna repair with the GRT-0183
  above, with the mode turned off for the repair.
- rebuild-10, with the step leaving the antennas to the ECO rounds,
  passed the global route with the same total wire and was stopped by
  hand in its detailed route once route-17 had stalled.

The mode is not kept. What it shows is that the trunk alone, given the
upper layers first, crosses the tables and takes about 0.7 ns off the
insertion delay, while every leaf clock net taking TopMetal1 as well
leaves a route that does not converge. The next change to try gives the
upper layers first to the trunk only: the trunk's 366 nets routed before
all others (measured at global route: 2.085 ns on the estimate, against
2.594 ns for the flow's route and 1.903 ns for the mode), with every
other net routed round its wires.

Trunk routed first (grt-36, route-19)
-------------------------------------

grt-36 routed the trunk's 366 nets alone at the start of the global route
step, on the flow's wide rule, globally and in detail (337, 3 and 0
violations, 59,431 um of wire), locked the trunk's buffers and then routed
every other net with the flow's settings round those wires, without the
resistance-aware mode (route-15's tree stage, cores 8 to 14, seven
threads). The step completed: no overflow after 18 rounds, 8,673,112 um,
TopMetal1 10.57% used, worst setup -0.229 ns after its repair (route-15's
chain: -0.994 ns). Its antenna repair stopped with ``GRT-0232 Routing
congestion too high`` after 1,667 diodes, and passed with
``-allow_congestion`` (1,674 diodes, 42 jumpers, none left). The trunk's
guides kept their crossing through the repair:

.. list-table::
   :header-rows: 1

   * - Net
     - Guides after the step (um)
   * - ``clktree_2_2_net``
     - 1,318 (Metal5 814, TopMetal1 504)
   * - ``clktree_net``
     - 742
   * - ``clktree_0_net``
     - 1,087
   * - ``clktree_2_net``
     - 605 (TopMetal1 310)

No detailed route of it converged (route-19):

- started on the step's database, the router stopped in its first
  iteration with DRT-1231 on 63 pins; the antenna repair had left wires
  built from the global routes on 56,448 nets;
- with the trunk's wires kept and every other wire removed, it stopped in
  its third iteration with DRT-1231 on ``clktree_3_2_0_2/X``, the driver
  of a pre-routed trunk net;
- with every wire removed and the trunk's guides kept, it stalled at 903
  violations after ten iterations (60831, 20934, 18609, 2334, 1300, 1205,
  1010, 936, 909, 903), shorts and spacing on Metal2 to TopMetal1, about
  four fifths of them along the die's west edge at iteration 5.

Whether that stall comes from the trunk's guides or from the step's 1,674
diodes (747 on route-15's chain) was not separated, and no extraction or
clock check was made, so the 2.085 ns of the trunk's first global route
remains an estimate.

Where rebuild-8's latest sinks lose time
----------------------------------------

On rebuild-8's last database (commit ``4ba23cb``) with sign-off's
extraction of it at the slow corner, read outside the flow with the
functional constraints and propagated clocks, the latest sinks are the
pass-through registers (``u_pass.pass_out[143]`` and others, 2.90 ns).
Their clock path, arrival at each stage's output (ns):

::

   clktree_port            0.135
   clktree                 0.343   net to its 4 loads: 0.413 pF, 0.284 ns of wire
   clktree_repeat_1_2_1    0.924   input slew 0.550 ns, stage 0.297 ns
   clktree_repeat_1_2_2    1.088
   clkbalance_765, _766    1.382   the ECO rounds' balance, 0.265 ns
   clktree_1 ... clktree_1_0_3_3_0   2.397
   clktree_pad_3024        2.637   the tree's small buffer, 0.239 ns
   clktree_leaf_3024       2.866, register at 2.874

The longest wire delays of the tree's upper nets, driver output to the
latest load, were 0.291 ns on ``clktree_net`` (the top's four first
segments, one driver) and 0.250 ns on ``clktree_2_2_net`` (the detour
round the tables); the next was 0.117 ns. The balance had delayed this
branch in an earlier round, and the later rounds' routes moved it to the
latest.

Four top buffers (route-20)
---------------------------

The top became four ``sg13g2_buf_16`` side by side at its old place, each
driving one quadrant's first segment, all four driven by the clock pin's
buffer (commit ``3aef9c3``). route-20 ran the tree, global route and
detailed route of that change on rebuild-8's placement (its
``3_place.odb``, the same as rebuild-11's), eight threads, in 41 minutes;
the detailed route ended with no violation. Clock checks
(``scripts/clock_stages.py``), insertion delay and skew in ns, slow and
fast corner, the routed stage on sign-off's extraction
(``signoff run --only parasitics``):

.. list-table::
   :header-rows: 1

   * - Stage
     - rebuild-8
     - route-20
   * - tree, placement estimate
     - 2.498 / 0.694, 1.386 / 0.474
     - 2.556 / 0.699, 1.447 / 0.463
   * - routed, sign-off's extraction
     - 2.872 / 1.123, 1.465 / 0.677
     - 2.512 / 0.787, 1.238 / 0.432

The placement estimate reads the split top 0.06 ns later; the routed
tree is 0.36 ns earlier at the slow corner. The flow's own report of the
routed block, before any ECO round, read worst setup -1.797 ns and worst
hold -0.194 ns, against -2.701 and -0.436 ns on rebuild-8. The ECO rounds
balance the tree to within 0.45 ns of its latest sink, so the skew is
theirs to meet. In the clean rebuild of that commit (rebuild-12), the
first ECO round read the routed tree's sinks at 1.703 to 2.482 ns on
sign-off's extraction (rebuild-11: 1.731 to 2.844 ns), but that round's
detailed route did not converge (11 violations after 50 iterations), and
the run was stopped (Clean rebuilds on the 1.5 die). The change was taken
out again (commit ``05cf4c5``). The 7 markers that the route kept lie on
signal nets in one spot of the memory column near the west edge (x 130
to 157 um, y 987 to 1,183 um), against the TopMetal1 straps and an
SRAM's obstruction; none is on a clock net or near the four top buffers.

Stall recovery in the first ECO round (eco-29)
----------------------------------------------

eco-29 ran the first ECO round again on rebuild-12's routed block (four
top buffers), on a scratch branch that was not kept, cores 8 to 14, with
two changes to ``flow/scripts/eco_route.tcl``: the detailed route stopped
at the script's own 24 iterations, and where markers were left, the
signal nets named in them lost their wires, were marked for the
incremental global route (one pin disconnected and connected again) and
were detailed-routed again, at most twice. Its repair equalled rebuild-12's
(191 balance buffers, 205 hold buffers, 66,520 nets routed again), and so
did its first detailed route, iteration by iteration, down to the same 7
markers after 24 iterations (40 min 56 s):

::

   violations by iteration: 42571, 12032, 10205, 349, 124, 109, 105, 86, 86, 14, 14, 10, 10, 9, ... 7
   ECO: 7 markers left, 4 signal nets routed again (attempt 1)
   attempt 1, by iteration: 24, 54, 65, 64, 64, 18, 18, 14, ... 10 (24 iterations)
   ECO: 10 markers left, 5 signal nets routed again (attempt 2)
   attempt 2, by iteration: 30, 68, 98, 87, 87, 47, 47, 37, 37 (stopped by hand)

The markers stayed in the same spot over ``u_store1.u_sram_hi``
(x 122 to 157 um, y 985 to 1,183 um) and on the same nets: TopMetal1
spacing and shorts between signal wires and the VSS strap, and
``net6516`` (a scan-enable fan-out net with loads below and above that
SRAM) shorted on Metal4 inside the SRAM's obstruction. These nets cross
the SRAM, where TopMetal1 is the only vertical layer left, because the
engine 3 lanes' registers stand on both sides of it. Whether the
incremental global route gave them new guides was not read (it printed
nothing); the detailed route behaved as if they had the same guides.
The change is not kept. The spot needs fewer nets across that SRAM, or
a global route that counts the TopMetal1 tracks beside the straps as
lost, before the four top buffers can return.

The round's balance also showed how it treats the tree's upper nodes. A
node whose children stand behind repeaters (``clktree_repeat_*``) is
taken as a branch of the last level, so the balance delays a whole
quadrant there: rebuild-11's first round put 6 buffers before
``clktree_0`` (its sinks from 1.731 to 2.368 ns) and 2 each before
``clktree_1`` and ``clktree_3``, and rebuild-12's one before
``clktree_2``. It never moves the latest sink at that round, but it
leaves the quadrants just under it, so the later rounds' reroutes move
the latest up (rebuild-11: 2.829 ns after the first round's balance,
2.909 ns at the end). Not changed, since it changes the committed views.
