Sixth and seventh ECO rounds
============================

Runs eco-9 and eco-10, on the fifth ECO round (eco-8). Each round is built
by ``make eco6`` and ``make eco7``, with its settings in ``flow/eco6.mk``
and ``flow/eco7.mk``, and reads sign-off's own extraction of the round
before (``signoff run signoff/cfm.toml --only parasitics``).

The settings files and make targets named here (``flow/eco3.mk`` to
``flow/eco7.mk``, ``make eco3`` to ``make eco7``) belong to the flow as it
stood at commit ``5d96a1f``. The flow with the core clock's own tree has
two rounds, ``make eco`` and ``make eco2``, whose settings start from the
seventh round's (see "The core clock's own tree").

What was seen
-------------

The whole sign-off run on eco-8 left two misses, each within a few
picoseconds or femtofarads of its limit: hold -0.0012 ns at the fast
corner on the scan input of ``u_engine3.g_lane[1].u_sad.difference_q[105]``,
which the fifth round had repaired to +0.05 ns on its own view before it
routed every net again, and ``u_engine2.g_lane[3].u_sad.difference_q[120]$_DFF_PN0_/Q``
at 302.5 fF against 300 fF, which its 90% capacitance margin had left
under the limit. Routing every net again moves each path and each load by
a few percent, so a margin that the round leaves is what sign-off finds.

Sixth round, eco-9
------------------

Commit ``587bc0a``. The fifth round's settings with a hold margin of
0.08 ns (``HOLD_SLACK_MARGIN``, 0.05 before) and a capacitance margin of
85% (``CFM_ECO_CAP_MARGIN``, 90% before). ``ECO:`` lines of
``6_0_eco.log``::

    routed block: worst setup 0.083 ns, worst hold -0.001 ns, setup 0, hold 1, slew 0, capacitance 1, fanout 23, antenna 0, drc 0
    46 drivers sized and 0 nets buffered on their extracted load, 0 pins left over
    23 fan-out misses counted with the antenna diodes, 0 without them; 0 pins over their slew or capacitance limit
    174 cells changed, 815 with their neighbours, 66627 nets routed again
    after the ECO, changed nets estimated: worst setup 0.152 ns, worst hold 0.080 ns, setup 0, hold 0, slew 0, capacitance 0, fanout 31, antenna 0, drc 0

The setup pass upsized 12 cells, and the hold pass added 106 buffers. The
route converged to no violation, and five antenna rounds found 32 nets
over the ratio, then 3, 1, 1 and none. The round took 88 minutes with its
report and GDS; the flow's final report read +0.26 ns of setup.

A run of the timing, electrical, antenna and clock checks
(``--out build/signoff/eco9-quick``), and the whole run
(``signoff run signoff/cfm.toml -j 7 -D
results=build/flow/results/ihp-sg13g2/cfm/eco6 --out
build/signoff/cfm-eco9``, 40 minutes on 7 cores), read the same:

- hold met at every corner and mode, worst +0.026 ns; no pin over its
  capacitance limit;
- setup at the slow corner -0.027 ns on one endpoint,
  ``u_engine3.g_lane[0].u_sad.difference_q[42]``, from
  ``u_engine3.stage0_record[71]``, in the functional mode;
- both ``A_REN`` pins of store 2's SRAMs at 0.6076 and 0.6072 ns of slew
  against their limit of 0.5952 ns, at the slow corner, in both modes.

The whole run ended in::

    SIGNOFF OPEN cfm (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Diagnosis
~~~~~~~~~

The setup path's launch register is clocked 0.33 ns after its capture
register (2.667 against 2.338 ns), and two weak gates drive long wires on
it: an ``sg13g2_a21oi_1`` with 131 fF (1.40 ns) and an ``sg13g2_xnor2_1``
with 61 fF (1.37 ns). Its slack had been +0.15 ns or more on the round's
view before the reroute; after it, -0.027 ns.

``A_REN`` of both SRAMs of store 2 is driven by one ``sg13g2_inv_1`` over
206 um, with 51 fF of wire. The kit's cells allow 2.5 ns of slew at the
slow corner, the SRAM inputs 0.5952 ns; the rounds held a margin on
capacitance, but none on slew, and the reroute took this net over.

Fix of the seventh round
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco7.mk`` keeps the sixth round's settings and adds:

- ``CFM_ECO_SETUP_MARGIN=0.3``: setup is repaired to 0.3 ns, twice the
  swing seen on this path;
- ``CFM_ECO_SLEW_MARGIN=0.9``: an SRAM input whose slew is over 90% of the
  lowest pin limit that its Liberty gives counts as a violation, and its
  driver is sized like a driver over its limit (``macro_slew_violations``
  in ``flow/scripts/eco.tcl``). On eco-9 with sign-off's slow extraction
  this margin finds five SRAM inputs: the two ``A_REN`` pins, two
  ``A_ADDR[4]`` pins of store 0 and one ``A_DIN[6]`` of table 2.

Seventh round, eco-10
---------------------

Commit ``610202f``. ``ECO:`` lines of ``6_0_eco.log``::

    routed block: worst setup -0.027 ns, worst hold 0.026 ns, setup 1, hold 0, slew 2, capacitance 0, fanout 31, antenna 0, drc 0
    pass 0 on the extracted load, 12 pins over, 10 drivers
    10 drivers sized and 0 nets buffered on their extracted load, 0 pins left over
    31 fan-out misses counted with the antenna diodes, 0 without them; 0 pins over their slew or capacitance limit
    85 cells changed, 424 with their neighbours, 66648 nets routed again
    after the ECO, changed nets estimated: worst setup 0.257 ns, worst hold 0.080 ns, setup 0, hold 0, slew 0, capacitance 0, fanout 36, antenna 0, drc 0

The round's view of the routed block agreed with sign-off this time
(-0.027 ns). The pass of sizing and pin swaps found 224 endpoints under
0.3 ns, upsized 42 cells and reached +0.257 ns, where the worst endpoint
is ``u_store2.read_data[33]``, an SRAM read path that no sizing shortens;
the full setup pass found nothing more to do, and the hold pass added 22
buffers. The route converged to no violation, and one antenna round
found 21 nets over the ratio, then none. The round took 51 minutes with
its report and GDS; the flow's final report read +0.34 ns of setup and
+0.06 ns of hold.

A run of the timing, electrical, antenna and clock checks
(``--out build/signoff/eco10-quick``) passed each of them, with setup
+0.285 ns and hold +0.051 ns; only the pending rows that eco-8 had needed
for slack and electrical failed, as rows under which nothing fails. They
were removed before the whole run (see the sign-off runs).

The whole sign-off run on eco-10 ended in SIGNOFF PASS, with setup
+0.285 ns and hold +0.051 ns; the closest electrical figures are an SRAM
input at 0.563 ns of slew against 0.5952 ns and an SRAM output at
63.48 fF against 64 fF (see the sign-off runs).
