Antenna diodes at SRAM inputs and input ports (eco-14)
======================================================

Sign-off's antenna check and the flow's ``check_antennas`` passed on
eco-13. Two readings beyond them were run on eco-13's layout, and the
fourth ECO round (``make eco4``, ``flow/scripts/eco_diodes.tcl``, settings
in ``flow/eco4.mk``) was written from what they found.

The stricter reading of the kit's deck
--------------------------------------

The kit's antenna deck counts a diffusion (a driver or a diode) as
protecting a gate once any metal joins them, even where only a higher
layer does, so that the gate is unprotected while the lower layers are
made. A copy of the deck made at run time, outside the project, with
``sed`` (diffusion counted on each layer only where the layers up to it
join it), was run on eco-13's GDS on 7 threads::

    klayout -b -r strict.drc -rd input=eco13.gds -rd topcell=cfm -rd report=eco13.lyrdb -rd threads=7

It took 17 min 23 s and reported six gates, each flagged on its first
layer and again on every layer above, as cumulative ratios are::

    'Ant.b_Metal2' (402.075,2418.405;...) sum_m1_m2=221.351 (m2_ratio=220.445)
    'Ant.b_Metal2' (390.855,167.83;...)   sum_m1_m2=219.131
    'Ant.b_Metal3' (1121.175,979.79;...)  sum_m1_m3=234.958 (m2 48.258, m3 185.794)
    'Ant.b_Metal4' (299.975,2380.57;...)  sum_m1_m4=208.281
    'Ant.b_Metal4' (1377.975,846.225;...) sum_m1_m4=219.230
    'Ant.b_Metal4' (1122.195,960.85;...)  sum_m1_m4=201.025

against the rule's 200 for a gate without a diode. Every one lies inside
an SRAM: the gates of ``A_ADDR[5]`` and ``A_DIN[26]`` of
``u_store0.u_sram_hi``, of an address input of ``u_store3.u_sram_lo``, of
``A_ADDR[0]`` and ``A_MEN`` of ``u_table0`` and of ``A_ADDR[0]`` of
``u_table2``.

Cause: the SRAM's LEF gives each input, beside its gate area (0.20085 um2),
the metal of the SRAM's own wiring to it (``ANTENNAPARTIALMETALAREA``, 8.9
um2 on Metal2 for an address pin, a ratio of 44 alone). The flow's
``check_antennas`` reads the gate area and not that metal, so it judged
these nets about 44 lower; their drivers join them only through Metal3 to
TopMetal1.

The project's own reading (``flow/scripts/sram_antenna.tcl``) traces each
SRAM input's net through the routed database layer by layer, with the
SRAM's partial metal and the LEF gate and diffusion areas, and counts a
layer's ratio as nothing once a diffusion over 0.16 um2 is joined. On
eco-13 it read 2,628 SRAM inputs, the worst 234.5, 9 at or over 200 and 31
at or over 150; on five of the deck's six it agreed within 1% (235.0 and
233.9, 221.4 and 221.8, 219.2 and 217.8, 208.3 and 207.3, 201.0 and 200.3).
It also flagged three inputs that the deck did not (up to 234.5), so it
reads on the safe side of the deck.

Input ports
-----------

The abstract's antenna figures (``flow/scripts/views_antenna.tcl``, ``make
views``) trace each port's net the same way. On eco-13, 22 inputs joined a
gate on a lower layer than their port diode (13 gate on Metal2 and diode
on Metal3, 6 Metal3 and Metal4, 3 Metal3 and Metal5): a wire of the top on
the pin's layer would charge that gate before the diode joined.

The round
---------

``make eco4`` starts from eco-3's database, adds a diode at each SRAM
input at or over a ratio of 150 (a quarter of margin, since the nets that
it routes again beside the new diodes move), starting just outside the
SRAM's pin edge, and a second diode for each exposed input port; it then
legalizes only the new cells, routes again the nets of the new cells and
their neighbours, repairs antennas and fills, with the ECO rounds' own
procedure (``flow/scripts/eco_route.tcl``). Three versions were run, 10 to
11 minutes each on 8 cores:

.. list-table::
   :header-rows: 1

   * - Version
     - Diodes
     - SRAM inputs after (own reading)
     - Input ports joined below their diode
     - Stricter deck on the GDS
   * - SRAM inputs only
     - 31
     - worst 140.8, none at or over 150
     - 22 (not changed)
     - no item (13 min 38 s)
   * - and a diode beside each exposed port's first gate
     - 31 + 22
     - worst 140.8
     - 10: the router joined the new diode from the gate by a jog on Metal3
     - not run
   * - and the port diode placed midway between pin and gate (kept, eco-14)
     - 31 + 22
     - worst 140.8
     - 9
     - no item (14 min 7 s)

A fourth version, run in a scratch flow variant from copies of the two
scripts and not kept, put the second diode on the gate's own site and
moved the gate two rows away: 359 nets were routed again and 9 ports were
still exposed, six of them ports that had been clean on eco-13, whose
nets the round had routed again beside the moved cells (``feat_data[8]``,
``[12]``, ``[22]``, ``pass_in[55]``, ``[59]`` and ``[67]``). The router
takes no layer order into account, so placing the diodes does not settle
it.

Each route converged to no violation, and ``check_antennas`` found none
after it. With the midway start, the nine diodes still land one or two
rows off the wire, since the rows along the south edge are full (pins at
1.44 um pitch, each with a buffer, a diode and often a delay cell); for
``paddr[6]`` the diode stood at (1142.88, 15.12) um and the gate at
(1140.00, 7.56) um. The nine are listed in ``doc/integration.rst``, section
Antennas, and their LEF figures show the layers.

The flow's own report on eco-14: worst setup slack +0.40 ns, TNS 0, worst
hold +0.065 ns, 66,309 standard cells (1,420 antenna diodes), 1.4445 mm2.

Sign-off and own checks on eco-14
---------------------------------

The whole sign-off (``taskset -c 0-7 signoff run signoff/cfm.toml --record
-j 8 -D results=build/flow/results/ihp-sg13g2/cfm/eco4 --out
build/signoff/cfm-eco14``, 44 minutes) ended in::

    SIGNOFF PASS cfm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.275 ns and hold +0.045 ns (shift mode, fast corner; +0.066
ns in the functional mode), against +0.275 ns and +0.046 ns on eco-13;
the other figures are in ``runs/signoff_runs.rst``. The own checks on
eco-14's database pass: pins, scan, xsim, clock (2.488 ns and 0.439 ns
slow, 1.272 ns and 0.307 ns fast), outline, tm2 and model (worst 2.51%,
1.65% and 1.98%). The views' antenna figures (``make views``) pass their
check, with the nine exposed inputs listed above.

``make check-rejects`` on commit ``ccf592a`` against eco-14's database and
views passes: each own check, the antenna figures among them, fails on
its bad input. The first run against eco-14 did not: the antenna figures'
bad input took one diode off ``presetn``, which eco-14 had given a second,
and the figures' check passed; the bad input now takes every diode off.
