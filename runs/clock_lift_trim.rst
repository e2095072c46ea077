Clock lift and trim: the sixth ECO round
========================================

The core clock's insertion delay missed the specification's 2.7 ns on
every clean rebuild (2.909 ns on rebuild-14, at the slow corner on
sign-off's extraction of the fifth round). This record covers the sixth
ECO round written for it (``flow/eco6.mk``, ``flow/scripts/clock_trim.tcl``),
the runs that tried its two steps, and the first rebuild on the machine
that the project now builds on.

Where the 2.909 ns came from
----------------------------

Read on rebuild-14's fifth round with sign-off's extraction (its
``parasitics`` SPEFs, slow corner), outside the flow:

- all 12,109 clock pins of ``clk_core`` arrived between 2.435 and 2.874 ns
  after the fourth round, and 4,881 were later than 2.7 ns after the fifth;
- taking out the delay of the balance buffers that the first round put in
  (``clkbalance_*``), the latest pin read 2.793 ns, and only below
  ``clktree_2_2_3`` (264 pins); every other branch read 2.604 ns or less
  (``clktree_1_0_3``), the next ones 2.564 and 2.551 ns;
- ``clktree_2_2_3`` hangs on ``clktree_2_2``, whose net (2,747 um routed,
  782 um of it on Metal2 and Metal3) runs round the table SRAM block;
  ``clktree_2_2`` itself stands 423 um from ``clktree_2_2_3``, and the
  repeater above it, ``clktree_repeat_2_5_1``, 325 um;
- the balance had delayed whole quadrants to their latest branch: the
  2.909 ns path passes two balance buffers before ``clktree_1`` (0.24 ns).

So the tree as built is late in one branch, and the balance carries that
branch's lateness to the rest of the tree.

The round
---------

The sixth round reads sign-off's extraction of the fifth, like the others,
and before its timing repair:

1. **Lift.** For each register later than the target (2.6 ns) once the
   delay of the balance buffers on its way is taken off, it walks the tree
   from the port and takes the first tree node whose parent drives two or
   more loads and whose grandparent stands no farther from it than the
   parent; that node is taken off its parent's net and joined to its
   grandparent's, skipping one buffer and the rest of the parent's net.
2. **Trim.** Each chain of balance buffers ahead of a branch whose latest
   register is later than the target loses buffers from its end until the
   register's arrival, less the delay of the buffers taken out, is within
   the target. Chains are taken from the port down, each on the arrivals
   that the chains above leave.

It then repairs setup and hold as the first round does and routes the
clock tree's nets (every net on the wide rule is routed again in every
round) and the nets of changed cells.

Runs
----

dry-1 (an earlier session, on rebuild-14's fifth round with sign-off's
extraction; the two steps alone, nothing routed or written): the lift
moved ``clktree_2_2_3`` from ``clktree_2_2`` to ``clktree_repeat_2_5_1``
(325 um against 423 um) and ``clktree_1_0_3`` from ``clktree_1_0`` to
``clktree_repeat_2_11_1`` (245 um against 281 um); the trim took 65
balance buffers out before 59 branches (``clktree_1`` from 2.909 to
2.606 ns) and estimated the pins at 2.189 to 2.800 ns on the arrivals
read before the lift.

trim-1 (this session, on rebuild-15's clock tree stage, ``4_cts.odb``,
with the flow's placement estimate; not part of the flow): a balance with
a 0.1 ns window first put in 666 buffers (pins from 1.783-2.464 ns to
2.184-2.614 ns), then the trim at 2.464 ns took 208 out before 195
branches, estimating the pins at 2.051 to 2.464 ns; timed again after
the edit they read 2.085 to 2.502 ns, every pin reached. trim-2, the
same with the lift's target at 2.214 ns: 5,739 pins were late by the
tree as built and 14 nodes were lifted (for example ``clktree_1_0_3`` to
``clktree_repeat_2_11_1``, as on dry-1); the trim then took 120 buffers
out before 119 branches and estimated 1.906 to 2.462 ns, but timed again
the pins read 2.008 to 2.600 ns. The trim reads arrivals on which the
lifted nodes' new wires have no parasitics yet, and several nodes were
joined to one grandparent (four to ``clktree_3_2``), whose load then
slowed every branch behind it. Both ran without an error and left every
pin on the tree; they show that the steps edit the tree, not what they
give on the routed layout.

All arrivals in this record are read with the mode's constraints, which
carry a 5% late derate on every cell and net delay, as ``make
check-clock`` reads them.

rebuild-15 (``make signoff`` at ``ab41fe9`` from an empty build folder,
cores 7 to 14, eight threads, on a new machine: Intel Xeon at 2.00 GHz,
15 cores). Its stages took about 2.4 to 2.9 times as long as rebuild-14's:

.. list-table::
   :header-rows: 1

   * - Stage
     - rebuild-14
     - rebuild-15
   * - synthesis
     - 0:32
     - 1:31
   * - floorplan
     - 0:29
     - 1:16
   * - placement
     - 5:49
     - 15:21
   * - clock tree
     - 3:39
     - 7:20
   * - global route
     - 10:40
     - 26:02
   * - detailed route
     - 26:02
     - 75:00

The detailed route took 67 minutes over eight iterations (33,757,
13,823, 11,998, 412, 57, 13, 13 and 0 violations). The top ``make`` was
stopped during the global route; the stage itself ran to its end and its
``grt.done`` stamp was written by hand, then ``make signoff
LAST_ECO=eco6`` went on at ``84e4a76``, so rebuild-15 is not an
uninterrupted clean run. It was in the first ECO round when the session
ended, and its build folder was lost with the machine. At these stage
times a clean ``make signoff`` with six rounds would take about 11 to 12
hours at eight threads, longer than a working session.

route-21: the detailed route stage alone, from rebuild-15's
``5_1_grt.odb`` at seven threads, wrote a ``5_2_route.odb`` equal byte for
byte to the eight-thread one (1 h 13 min against 1 h 7 min). The
detailed router's result does not depend on its thread count here;
placement, global route and repair were not tried.

eco-30: the sixth round's settings on rebuild-15's detailed route
(``6_final.odb``) with sign-off's extraction of it, in a scratch build
folder on cores 0 to 6, so without the five rounds before it. The lift
found 246 registers late by the tree as built and moved two nodes
(``clktree_2_2_3`` to ``clktree_repeat_2_5_1``, 325 um against 423 um;
``clktree_2_2_2_3_0`` to ``clktree_2_2_2``, 89 um against 94 um); the
trim took nothing out, since the balance buffers come with the first
round, and estimated the pins at 1.731 to 2.592 ns. The repair sized
447 drivers and buffered 53 nets (setup -3.631 ns and hold -0.454 ns
before it, 1,364 and 299 endpoints, as the routed database stands
before any round); 11,115 nets were routed again. The detailed route
stopped in its second iteration with ``[ERROR DRT-1231] Pin _106568_/Y
does not have access point``, the error that the early rounds met when
they routed only what changed on a database that no full reroute had
followed. In the flow the sixth round follows the fifth, which routes
incrementally without it, so eco-30 does not show how the round routes
there.

What stands
-----------

``LAST_ECO`` stays ``eco5``: the sixth round has not run in the flow
after the fifth, and no view comes from it. Closing the clock needs a
build through the sixth round (its views committed) and then a clean
``make signoff LAST_ECO=eco6`` at that commit, two runs of about 12
hours each on rebuild-15's machine. Since the detailed route repeats at any
thread count, its stages could run on all 15 cores to shorten them.
