The core clock's own tree
=========================

Runs cts-16 to eco-12 replace the tree builder's tree of the core clock
with a tree that the flow builds itself (``flow/scripts/clock_trunk.tcl``,
sourced by ``clock_tree.tcl`` before the tree step), from the placement of
cts-11. The tree builder now builds only the APB clock's tree
(``-clk_nets pclk`` in CTS_ARGS). The flow ran in a build folder of its
own, so that eco-10 stayed whole until the new layout had passed sign-off.

Why
---

The own clock check on eco-10 read 3.140 ns of insertion delay and
0.963 ns of skew at the slow corner (limits 2.7 ns and 0.6 ns). The tree
builder's log of cts-11 shows why: the macro tree, which holds the 1,756
clock gates and the 12 SRAMs, is an H-tree that halves its region at each
level, with a buffer at each branching point and every 400 um, and it took
11 to 13 buffers from the port to a clock gate; the ungated registers'
tree was padded to the same depth by seven delay buffers at its root
("Where the insertion delay goes" in the record of the clock detours).
Trials of the tree step's own settings gained at most 0.11 ns ("Clock tree
trials").

The tree
--------

``clock_trunk.tcl`` builds a tree in which every register has the same
number of buffers above it:

- the clock gates are split into groups of up to 8 registers within 120 um
  and one zone (``clock_gate_split.tcl``; up to 32 within 200 um before),
  and each gate drives one leaf buffer (``sg13g2_buf_8``) placed at its
  group's centre;
- the ungated registers and latches are grouped the same way, and each
  group's leaf buffer is driven through an ``sg13g2_buf_2``, whose delay
  stands for the clock gate's; each SRAM clock pin has a leaf buffer and a
  small buffer of its own;
- above these, a tree of ``sg13g2_buf_16`` of fanout 4 from the core's
  centre, whose levels cut their region into four parts with equal numbers
  of sinks down to regions of at most 32 sinks, whose buffers drive one
  buffer for each group of up to 8 sinks in one zone;
- a zone is one channel of the memory column or the open core east of it:
  a cut keeps them apart, and a buffer whose pins lie in a channel and in
  another zone stands at the column's east edge, so that no tree net below
  the top joins two channels across an SRAM.

cts-16: the first form
----------------------

In the first form the top cut the sinks by count like every other level,
so the memory column, a quarter of the sinks, was one part of four, and its
buffer stood at the column's edge at mid-height, the top's buffer at the
sinks' centroid, (1,179, 1,215) um, and each SRAM's leaf buffer hung on the
level above the clock gates. The tree step's
``-repair_clock_nets`` first added two buffers on the long net to the top
(``max_length21990`` and ``wire21989``, 0.75 ns together on the placement
estimate), so it was left out of CTS_ARGS.

The tree step took 3 min 38 s, and the repair after it reached setup
-0.053 ns and hold +0.051 ns on the placement estimate. Global routing
had no overflow (7.87 m of wire against cts-11's 8.07 m), and its repair
reached setup -0.024 ns (cts-11's global route: -0.388 ns). Detailed
routing took 16 min.

The own clock check on the routed block (route-7), with sign-off's
extraction of it, read::

    func   slow    12110    12   2.654   1.866   0.788  spef
    func   fast    12110    12   1.305   0.868   0.436  spef

that is, insertion delay within its limit at both corners and skew over
it at the slow corner only. Sorted by kind and place, at the slow corner:

===========================  ======  =====  =====  =====
Sinks                        count   min    median max
                                     (ns)   (ns)   (ns)
===========================  ======  =====  =====  =====
gated, memory column         2,804   2.030  2.470  2.654
gated, open core             7,926   1.911  2.007  2.644
ungated, memory column       97      2.183  2.377  2.610
ungated, open core           1,271   1.866  1.926  2.562
SRAMs                        12      1.948         2.325
===========================  ======  =====  =====  =====

The column's half of the skew came from one net: the column's buffer
``clktree_0`` at (804, 1,193) um drove four buffers at the channels'
centres from y 297 to 2,273 um over 3,787 um of routed wire (0.666 pF),
and the stage to the farthest took 0.76 ns where the other stages of that
level took 0.2 to 0.25 ns. The port's net to the top, 2,391 um routed for
1,521 um between its pins, round the table SRAMs, took 0.50 ns. The late
ungated registers of the open core (up to 2.562 ns) were 49 pins that the
flow's leaf check (``clock_repair.tcl``) gave a buffer of their own, on six
leaf nets whose groups of 8 were spread over up to 600 um.

cts-17: the top at the core's centre
------------------------------------

Three changes, each from one of those causes:

- the top cuts the core into the memory column's lower and upper halves
  and the open core's, and stands at the core's centre (placed at
  (858, 1,378) um after legalization);
- the leaf groups also keep within 120 um;
- each SRAM's leaf buffer is driven through a small buffer, like an
  ungated group's: hung on the level above the gates, the column's SRAMs
  came up to 0.1 ns before every register on the estimate below, which
  widened the skew.

The estimate used here is the placement estimate with 1.0 ohm/um and
0.17 fF/um for the clock nets, which matched the routed median of the open
core's gated registers on cts-16 within 0.02 ns (2.026 against 2.007 ns),
but not the memory column's (2.179 against 2.470 ns). On it, the tree of
cts-17 read 1.832 to 2.358 ns at the slow corner.

The tree step took 3 min 40 s and gave no register pin a buffer of its own
(49 on cts-16); global routing had no overflow (7.67 m of wire) and its
repair reached setup -0.004 ns. The own clock check on the routed block
(route-8), with sign-off's extraction, read 3.265 ns and 0.857 ns at the
slow corner (1.685 ns and 0.447 ns at the fast corner): every sink 0.5 ns
later than on cts-16. The port's net to the top, 1,369 um between its
pins, was routed over 2,762 um, 712 um of it on Metal3 and none on
TopMetal1, and its stage took 1.01 ns (0.50 ns on cts-16, whose route of
the same net ran 924 um on TopMetal1). The global route's guides of that
net already hold 1,102 um of Metal3 and no TopMetal1, although the clock
nets' layers are Metal4 to TopMetal1. The buffers of the top's level spread
from 1.513 to 1.647 ns and those of the level below from 1.738 to
2.267 ns, again on the column's nets.

cts-18: repeaters on the upper levels
-------------------------------------

The long nets of the upper levels now get repeaters: each load of a level
whose farthest load lies more than a span from its driver gets a chain of
repeaters along a path that runs upright first, then across, and every
load of that level gets the same number, so that each path from the port
keeps the same number of buffers. Three forms were compared on a global
route of the tree alone (placement of cts-11, the flow's routing layers
and adjustments, no repair), timed at the slow corner in the functional
mode on the global route's parasitics:

=====================  ==========  ==========  =========  =======
Form                   Repeaters   Top's       Latest     Skew
                       (port, top, output      sink       (ns)
                       next)       (ns)        (ns)
=====================  ==========  ==========  =========  =======
none (cts-17)          0, 0, 0     1.451       3.080      0.473
span 500 um            2, 2, 1     0.834       2.942      0.725
span 700 um            1, 1, 1     0.565       2.384      0.513
=====================  ==========  ==========  =========  =======

The form without repeaters read 3.080 ns and 0.473 ns there against
3.265 ns and 0.857 ns on its routed block with sign-off's extraction, so
these figures rank the forms but do not predict the routed skew. The span
of 700 um was kept (cts-18).

The tree step of cts-18 put one repeater on the port's net, one on each
of the top's four branches and one on each of the sixteen of the level
below (21 in all) and took 3 min 28 s; its repair reached setup -0.004 ns
and hold +0.051 ns. Global routing (grt-22) had no overflow (7.56 m of
wire) and its repair reached setup -0.045 ns. The own clock check on the
routed block (route-9), with sign-off's extraction, read::

    func   slow    12110    12   2.918   2.390   0.527  spef
    func   fast    12110    12   1.444   1.166   0.278  spef

Skew is now within its limit at both corners, and the insertion delay is
0.218 ns over its limit at the slow corner. Along the paths from the port,
the stages took (slow corner, median over all sinks): the port's buffer
0.140 ns, its repeater 0.212, the top 0.615, then 0.249, 0.193, 0.178,
0.153, 0.178, 0.150, 0.127, 0.186 (clock gate or small buffer), 0.147
(leaf buffer). The one slow stage is the net from the port's repeater at
(864, 652) um to the top at (864, 1,378) um, 726 um apart: its guides and
its route run 2,080 um, 1,353 um of it on Metal5, round the corridor
between the memory column and the table SRAMs, where the route is crowded.

cts-19: the top south of the table SRAMs
----------------------------------------

The top now stands at the core's middle width, 40 um south of the lowest
macro east of the memory column (the table SRAMs), at (858, 648) um, so
that the port's net (641 um) runs clear of the corridor; the top's four
branches then cross the table SRAMs' row themselves, with two repeaters
each (24 repeaters in all). Judged on a global route of each routed
flow's database, made again outside the flow and timed on its
parasitics, cts-19 read 2.241 ns and 0.537 ns against cts-18's 2.340 ns
and 0.469 ns at the slow corner, with the top's output at 0.350 ns
against 0.572 ns. It ran in a build folder and a copy of the repository
of its own, with the flow pinned to eight cores, while the first ECO
round on cts-18 was running; that round was stopped once cts-19 had been
routed and checked.

The tree step took 3 min 46 s and its repair reached setup +0.001 ns and
hold +0.050 ns; global routing had no overflow (7.66 m of wire) and its
repair reached setup +0.010 ns; detailed routing took 16 min 26 s and left
no violation. The own clock check on the routed block (route-10), with
sign-off's extraction, read::

    func   slow    12110    12   2.588   1.786   0.803  spef
    func   fast    12110    12   1.223   0.797   0.426  spef

The insertion delay is now within its limit at both corners, and the skew
is over it at the slow corner.

Balancing on the routed block
-----------------------------

Routing moves the tree's branches apart by more than the estimate shows,
and the estimate cannot foresee which nets the router takes round the
crowded corridors. Each ECO round therefore balances the tree on
sign-off's extraction first (``flow/scripts/clock_balance.tcl``, set by
``CFM_ECO_CLOCK_WINDOW`` in ``flow/eco.mk``): each buffer of the tree's
last level whose registers start earlier than 0.45 ns before the latest
register of the tree gets ``sg13g2_buf_2`` buffers in front of its input,
one at a time, until its earliest register is inside that window, or one
more buffer would make one of its registers later than the latest, or six
are in. Run alone on route-10's database with its slow extraction, the
step put 123 buffers before 109 of the 532 branches and moved the
registers' window from 1.786 to 2.588 ns to 2.139 to 2.578 ns (17 s). The
step's figures are read before the new buffers are routed: their nets
have no extracted wire then.

ECO rounds
----------

The ECO chain now has two rounds, ``make eco`` on route-10 and ``make
eco2`` on the first, each on sign-off's own extraction of the stage
before, with the settings that the seven rounds on the tree builder's tree
came to (``flow/eco.mk``) and the clock balance first. The rounds started
on route-8 and route-9 were stopped before they ended, when the next tree
was routed.

eco-11, the first round (35 min with the extraction): the routed block
read setup -2.356 ns, hold -0.189 ns, 443 slew, 379 capacitance and 88
antenna misses on the round's own view, whose constraints leave the test
controls free. The clock balance put 120 buffers before 107 of the 532
branches (registers from 1.765 to 2.562 ns before, 2.113 to 2.549 ns
after, on the round's view). The round sized 550 drivers and buffered 20
nets on their extracted load, inserted 212 hold buffers and 368 antenna
diodes, and its detailed route ended with no violation. Its final report
read setup +0.199 ns and hold +0.032 ns.

On eco-11, sign-off's slack, antenna and clocks checks passed (setup
+0.175 ns, hold +0.033 ns), and electrical failed on eight pins of the
table SRAMs: seven inputs over their slew limit, the worst
``u_table1.u_sram.u_macro/A_DIN[5]`` at 1.158 ns against 0.5952 ns at the
slow corner, driven by a hold buffer (``sg13g2_dlygate4sd3_1``) that the
round had placed north of the SRAM, 539 um of wire from the pin on its
south edge; and ``u_table0.u_sram.u_macro/A_DOUT[8]`` at 84.39 fF against
64 fF. The own clock check passed::

    func   slow    12110    12   2.571   2.116   0.455  spef
    func   fast    12110    12   1.201   0.941   0.260  spef

eco-12, the second round (44 min with the extraction): on eco-11's
extraction the round read setup -0.191 ns (the test controls free), hold
+0.033 ns, 7 slew and 1 capacitance misses; the clock balance found every
register within its window (2.095 to 2.543 ns) and added nothing. The
round sized 16 drivers, buffered 6 nets and inserted 13 hold buffers; its
final report read setup +0.324 ns and hold +0.046 ns. On eco-12, sign-off's
slack, antenna and clocks checks passed (setup +0.230 ns, hold +0.044 ns),
and electrical failed on one pin: ``u_table1.u_sram.u_macro/A_DOUT[3]`` at
69.93 fF against 64 fF at the slow corner, on a net from the SRAM's south
edge to a register east of it that the round had left under the limit and
then routed again. The margin on capacitance (85%) held for the kit's
cells only. The own clock check passed::

    func   slow    12110    12   2.569   2.120   0.449  spef
    func   fast    12110    12   1.217   0.943   0.274  spef

eco-13, the third round (47 min with the extraction; ``make eco3``,
``flow/eco3.mk``): as the second,
with every SRAM output whose net carries more than 85% of its 64 fF limit
buffered as well (``CFM_ECO_MACRO_CAP_MARGIN``; six on eco-12's extraction,
from 55.4 to 70.2 fF). The round buffered those six nets, sized 5 drivers
and inserted 9 hold buffers; the clock balance again added nothing. Its
detailed route ended with no violation and its final report read setup
+0.401 ns and hold +0.064 ns.

The whole sign-off on eco-13 passed (29 checks; "Third ECO round on the
core clock's own tree" in the record of the sign-off runs), and so did
every own check. ``make check-clock`` on eco-13, with the flow's
extraction, read::

    func   slow    12110    12   2.487   2.049   0.439  spef
    func   fast    12110    12   1.271   0.963   0.308  spef

Against eco-10, the layout of the tree builder's tree, the own tree has
0.65 ns less insertion delay and less than half the skew at the slow corner, 2,576
fewer placed cells (66,256), 0.157 mm2 less cell area (1.444 mm2) and
25 mW less power on the workload (128.5 mW, 46.3 mW of it in the clock
network against 70.8 mW).

Weaknesses that stay:

- The tree is balanced on the placement estimate, which does not see
  the router's detours; the balance in the ECO rounds can only delay
  early branches, so the latest register sets the insertion delay, and a
  detour on a late branch in a later route would raise it. The margin is
  0.21 ns at the slow corner on eco-13.
- The top's place (south of the table SRAMs) and the zones (the memory
  column's channels) are read from this floorplan's macros; another
  floorplan would need them looked at again.
- The rounds' own view leaves the test controls free and so reads setup
  misses on the clock gates' test enables (-2.356 ns on route-10) that
  sign-off, with the mode's case analysis, does not have.
