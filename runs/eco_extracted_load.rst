ECO sized on the extracted load
===============================

Runs eco-4 and eco-5, on the detailed route of the split-gate layout
(route-6).

What was seen
-------------

The sign-off of eco-3 found 243 pins over their capacitance limit at the
slow corner (worst ``place15968/X``, 793.2 fF against 600 fF) and 73 over
the slew limit (worst 4.25 ns against 2.507 ns). The second ECO round of
eco-3 had read sign-off's own extraction and run ``repair_design``, and
its count fell only from 271 to 242 capacitance misses.

For the 243 nets, the net capacitance of sign-off's slow extraction was
set against the flow's placement estimate (``report_net`` on the eco-3
database, once with ``read_spef`` and once with ``estimate_parasitics
-placement``): the median ratio was 2.70 on the total and 2.86 on the
wire, and up to 6.6 on the wire. One of them, ``_007102_``, joins an
inverter at (383, 1624) um to two loads at (385, 1366) um, across an SRAM.
Its DEF shows the route going east along Metal3 and Metal5 to the column's
edge at x = 959 um, down on Metal4 and back west: about 1.4 mm of wire for
a span of 260 um.

Diagnosis
---------

``repair_design`` judges each net on its own Steiner estimate even when a
SPEF is loaded, so it saw no violation on nets that detour round an SRAM,
and reported the others fixed. Sizing a driver leaves its wire as it is,
so the extracted parasitics still hold after the swap and can judge it.

Fix
---

``eco.tcl`` now reads the limit checks on the loaded extraction
(``report_check_types -max_slew -max_capacitance -violators``), and gives
each driver over its capacitance limit, or driving a pin over its slew
limit, the smallest size of its own cell family whose drive covers the
load or slew over the limit with a quarter of margin. It reads the checks
again after each pass. A driver without a larger size (an SRAM output or
a gate at its largest size) gets an ``sg13g2_buf_8`` after it. Up to
three antenna rounds follow the ECO's route, on the nets that the reroute
leaves over the ratio.

Figures
-------

``ECO:`` lines of the two rounds (``6_0_eco.log``):

::

    eco-4  routed block: worst setup -1.930 ns, worst hold -0.345 ns, setup 35, hold 59, slew 252, capacitance 334, fanout 17, antenna 155, drc 0
    eco-4  339 drivers sized and 18 nets buffered on their extracted load, 36 pins left over
    eco-4  958 cells changed, 3754 with their neighbours, 7563 nets routed again
    eco-4  after the ECO, changed nets estimated: worst setup 0.016 ns, worst hold 0.050 ns, setup 0, hold 0, slew 32, capacitance 4, fanout 40, antenna 0, drc 0
    eco-5  routed block: worst setup -1.210 ns, worst hold -0.086 ns, setup 323, hold 8, slew 10, capacitance 73, fanout 40, antenna 0, drc 0
    eco-5  76 drivers sized and 2 nets buffered on their extracted load, 2 pins left over
    eco-5  246 cells changed, 1152 with their neighbours, 2667 nets routed again

The eco-4 lines are those of its second build, after the rows above and
below joined the neighbours that are routed again (3,754 cells with their
neighbours, 7,563 nets; the first build had 1,727 and 3,699 with the same
sizing).

The second round (eco-5) stopped in its router's second iteration with
``[ERROR DRT-1231] Pin _134886_/Y does not have access point``, on a nand2
that no repair had touched. A probe of the same round up to the
legalization showed the cell unchanged, with no changed cell within 12 um.
Three builds failed on that pin:

- with the rows above and below among the neighbours routed again (1,152
  cells, 2,667 nets);
- with the error caught, the wires of the 38 nets whose guides pass within
  5 um of the cell dropped and the route run again in the same session: it
  got past that iteration, then stayed at 12,956 violations from the 8th to
  the 64th iteration;
- with the wires of every net whose guides pass within 25 um of a changed
  cell dropped as well (15,195 nets).

The second round now drops the wires of every signal net and routes them
all again from their guides (``CFM_ECO_REROUTE_ALL`` in the Makefile); the
first round stays incremental.

The pins left over after the passes are those of the buffered nets, whose
extracted parasitics stay on the driver until the net is routed again.
In eco-4 the antenna rounds after the route found 33 nets over the ratio
(79 diodes), then 4 (5 diodes), and the route ended with no violation and
no antenna over the ratio.

Sign-off's slow extraction of eco-4 put 323 endpoints over at setup, worst
-1.210 ns. The worst paths end at the gate inputs of the split clock
gates: an enable reaches up to 38 clones over the engine's spread through
a tree of ``sg13g2_buf_1`` fan-out buffers, one of which drove 330 fF with
a 2.07 ns edge, and a clone's clock arrives about 0.6 ns ahead of its
registers'.

The third build of eco-5, with every net routed again, converged to no
router violation; its antenna rounds found 80 nets, then 7, and ended with
none. Its ``ECO:`` lines::

    eco-5  246 cells changed, 1152 with their neighbours, 66443 nets routed again
    eco-5  after the ECO, changed nets estimated: worst setup 0.018 ns, worst hold 0.050 ns, setup 0, hold 0, slew 0, capacitance 2, fanout 15, antenna 0, drc 0

Sign-off on eco-5 then read 43 setup misses (worst -1.619 ns) at the same
gate enables, no hold miss, no slew miss and 16 capacitance misses (worst
354.6 fF against 300 fF). This record first put that down to the reroute
of every net. A later net-by-net comparison of the two extractions found
the reroute had moved them little (median ratio 0.997), and the worst
path ran through a buffer that the round itself had added, whose new net
it could not see: see the record of the third to fifth ECO rounds.

