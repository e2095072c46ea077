Release notes
=============

Release 1.1
-----------

Release 1.1 hands ``cfm`` to chip integration as a hard macro of IHP
SG13G2, 1,713.60 x 2,570.40 um, for four copies abutted west to east. It
is commit ``6ba4208``, tagged ``v1.1`` in the repository. Its layout and every figure in this
section come from run rebuild-14, one ``make signoff`` from an empty build
folder at commit ``adbe12c``, which ran uninterrupted in 4 hours 33 minutes on
eight threads. The release commit adds to ``adbe12c`` this run's records
and the documents, and changes none of the flow's inputs or views.

Sign-off passes: the whole sign-off ended in SIGNOFF PASS, with the
rebuild equal to the views committed in ``views/``. The block is still not
signed off, because the project's own clock check misses the
specification's 2.7 ns core clock insertion delay (2.909 ns at the slow
corner with the constraints' 5% late derate, 2.770 ns without it). That
miss stands in the pending list with its figure and cause,
after six different attempts (see Open items), and the release goes on
from this layout.

Contents
~~~~~~~~

The views are written by ``make views`` from the fifth ECO round's
database. The abstract and the three timing models in ``views/`` are
this run's (first built by run eco-28 on rebuild-11's layout, which this
run repeats; sign-off's ``rebuilt`` check found them equal). The other
views (GDS, netlists, SDC and SPEF) are rebuilt on demand and are not
committed. The list of files is the same as in release 1.0, below.

Sign-off
~~~~~~~~

``signoff run signoff/cfm.toml --record``, both modes at the slow,
typical and fast corners, ended in SIGNOFF PASS with 30 checks passed.
Its figures are recorded in ``runs/signoff.csv`` by that run, and its
worst paths are in ``runs/worst_paths.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - pass: worst setup +0.314 ns (functional mode, slow corner,
       ``trk_tready`` to ``u_tracker``), worst hold +0.048 ns (fast corner,
       both modes)
   * - ``electrical``
     - pass: worst slew 2.455 ns against 2.507 ns, worst SRAM output load
       43.19 fF against 64 fF (slow corner)
   * - ``clocks``
     - pass: clock slew 44.3 ps, port skew 0.253 ns against 0.5 ns
   * - ``drc``, ``lvs``, ``routing``, ``antenna``
     - pass, with the SRAMs as the kit's black boxes; density is not
       checked
   * - ``ir``, ``power``
     - pass: 0.266% (3.19 mV) on VSS and 0.071% (0.86 mV) on VDD at
       132.4 mW for the workload
   * - ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``equiv``
     - pass: 8,069 cycles of track latency, 100% lines and branches, 28 of
       30 and 16 of 20 mutants
   * - ``goals``
     - pass: die 4,404,637 um2 against 4,405,000 um2
   * - ``rebuilt``
     - pass: the abstract and the three models equal those in ``views/``
   * - the other design checks (lock, design, size, structure, crossings,
       placement, macros, grid, corners, parasitics, sdc, constrained,
       exceptions)
     - pass

Own checks
~~~~~~~~~~

The project's own checks ran beside the sign-off in the same ``make
signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-pins``
     - pass: 144 east and west pin pairs equal
   * - ``make check-scan``
     - pass: eight chains of 1,526 or 1,527 flip-flops shifted in the
       routed netlist
   * - ``make check-xsim``
     - pass: no control output unknown after reset, in the synthesized
       netlist
   * - ``make check-outline``, ``make check-floorplan``
     - pass: die 1.5000 times as tall as wide, 53.35% at the floorplan
   * - ``make check-tm2``
     - pass: no TopMetal2 shape
   * - ``make check-model``
     - pass: worst 2.45% (slow), 1.56% (typical), 1.81% (fast) against 3%
   * - ``make check-rejects``
     - pass: each own check fails on its bad input
   * - ``make check-clock``
     - fail: 2.909 ns at the slow corner in both modes on sign-off's
       extraction (skew 0.471 ns, met); 1.438 ns and 0.328 ns at the fast
       corner; all read with the 5% late derate (2.770 ns and 1.370 ns
       without it)
   * - ``make clock-stages``
     - pass: insertion delay and skew of every stage, in the run record

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause and attempts
   * - Core clock insertion delay (pending row ``clock``)
     - 2.909 ns against 2.7 ns at the slow corner with the 5% late derate
       (2.770 ns without it); skew 0.471 ns (met)
     - The routed tree reads 2.872 ns before any ECO round: the top
       buffer's net to the four quadrants and the trunk's detour round the
       table SRAMs. Tried: trunk on the top layers only, a wide rule
       before the global route, tree nodes kept out of the table block,
       the router's resistance-aware mode, the trunk routed alone first,
       and four top buffers (2.482 ns at the first ECO round's balance),
       whose first ECO round's detailed route stalls on signal nets that
       cross a store SRAM on TopMetal1 (rebuild-12, eco-29).
   * - SRAM metal in the antenna check (pending row ``antenna-sram``)
     - the project's estimate reads at most 144.5 against 200 at SRAM
       inputs
     - Sign-off's antenna check leaves out the SRAMs' own metal behind
       their inputs, so the estimate stands in.
   * - Hold margin
     - +0.048 ns at the fast corner
     - With the specification's 50 ps hold uncertainty counted.
   * - IR drop assumption
     - 0.266% with every TopMetal1 pin ideal
     - The chip must feed every TopMetal1 strap (Integration notes).
   * - Clock latency in the models
     - 0.03 ns (latest) to 0.09 ns (earliest) under sign-off's extraction
       at the slow corner, both without the derate
     - The models are written without the derate, on the views' own
       extraction (Integration notes, Clocks).

Release 1.0
-----------

Release 1.0 hands ``cfm`` to chip integration as a hard macro of IHP
SG13G2, 1,713.60 x 2,570.40 um, for four copies abutted west to east. It
is commit ``21f1206``, tagged ``v1.0`` in the repository. Its layout and every figure in this
section come from run rebuild-8, one ``make signoff`` from an empty build
folder at commit ``4ba23cb``, which ran uninterrupted in 4 hours 8 minutes
on eight threads. The release commit adds to ``4ba23cb`` the views that
this run wrote, its records and the documents, and changes none of the
flow's inputs (RTL, constraints, flow settings and scripts). The one
change to the Makefile gives the own clock checks sign-off's extraction of
the last ECO round instead of the flow's own.

The block is not signed off. Sign-off failed on the load of one SRAM
output, and the project's own clock check misses the specification's core
clock insertion delay. Each miss stands in the pending list with its
figure and its cause, after three or more different attempts (see Open
items).

Contents
~~~~~~~~

The views are written by ``make views`` from the fourth ECO round's
database. The abstract and the three timing models are committed in
``views/`` at the release commit as generated files (later commits hold
the views of the next candidate there; take release 1.0's from commit
``21f1206``), and sign-off's ``rebuilt`` check holds
every later ``make signoff`` to them. The other views are rebuilt on
demand and are not committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Committed
   * - ``cfm.lef``
     - abstract, with per-layer antenna figures on every pin
     - ``views/cfm.lef``
   * - ``cfm_slow.lib``, ``cfm_typ.lib``, ``cfm_fast.lib``
     - timing models at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and
       -40 C, with the clock latency of the tree as built
     - ``views/``
   * - ``cfm.gds``
     - layout
     - no
   * - ``cfm.v``, ``cfm_power.v``
     - netlist without and with supplies and physical cells
     - no
   * - ``cfm_func.sdc``, ``cfm_shift.sdc``
     - constraints of each mode, read without the sign-off command
     - no
   * - ``cfm_slow.spef``, ``cfm_typ.spef``, ``cfm_fast.spef``
     - parasitics at the three corners
     - no

How to place, supply, clock and test the copies is in the Integration
notes.

Sign-off
~~~~~~~~

``signoff run signoff/cfm.toml --record`` on the fourth ECO round's
database, both modes at the slow, typical and fast corners, ended in
SIGNOFF FAIL with 28 checks passed and ``electrical`` failed. Its figures
are recorded in ``runs/signoff.csv`` by that run, and its worst paths are
in ``runs/worst_paths.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - pass: worst setup +0.135 ns (functional mode, slow corner), worst
       hold +0.064 ns (fast corner, both modes)
   * - ``electrical``
     - fail: ``u_table0.u_sram.u_macro/A_DOUT[1]`` 69.72 fF against 64 fF
       at the slow corner in both modes; every other pin within its limits
   * - ``clocks``
     - pass: clock slew 43.8 ps, port skew 0.255 ns against 0.5 ns
   * - ``drc``, ``lvs``, ``routing``, ``antenna``
     - pass, with the SRAMs as the kit's black boxes; density is not
       checked
   * - ``ir``, ``power``
     - pass: 0.269% on VSS and 0.072% on VDD at 132.5 mW for the workload
   * - ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``equiv``
     - pass: 8,069 cycles of track latency, 100% lines and branches, 28 of
       30 and 16 of 20 mutants
   * - ``goals``
     - pass: die 4,404,637 um2 against 4,405,000 um2
   * - the other design checks (lock, design, size, structure, crossings,
       placement, macros, grid, corners, parasitics, sdc, constrained,
       exceptions)
     - pass

Own checks
~~~~~~~~~~

The project's own checks ran beside the sign-off in the same ``make
signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-pins``
     - pass: 144 east and west pin pairs equal
   * - ``make check-scan``
     - pass: eight chains of 1,526 or 1,527 flip-flops shifted in the routed
       netlist
   * - ``make check-xsim``
     - pass: no control output unknown after reset, in the synthesized
       netlist
   * - ``make check-outline``, ``make check-floorplan``
     - pass: die 1.5000 times as tall as wide, 53.35% at the floorplan
   * - ``make check-tm2``
     - pass: no TopMetal2 shape
   * - ``make check-model``
     - pass: worst 2.44% (slow), 1.55% (typical), 1.81% (fast) against 3%
   * - ``make check-rejects``
     - pass: each own check fails on its bad input
   * - ``make check-clock``
     - fail: 2.782 ns at the slow corner on the flow's own extraction, as
       the run read it; 2.901 ns on sign-off's extraction of the same
       database, which ``make signoff`` now gives the check; both read
       with the 5% late derate (2.763 ns without it on sign-off's
       extraction)
   * - ``make clock-stages``
     - pass: insertion delay and skew of every stage, in the run record

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause and attempts
   * - SRAM output load (pending row ``electrical``)
     - ``u_table0`` ``A_DOUT[1]``: 69.72 fF against 64 fF (slow corner)
     - The wire read 39.6 fF on the extraction that the third ECO round
       repaired on, under its 70% margin, and grew in that round's full
       reroute. Tried: the margin at 85% and at 70%, and a fifth round on
       sign-off's extraction (eco-26), which left another pin over its
       limit.
   * - Core clock insertion delay (pending row ``clock``)
     - 2.901 ns against 2.7 ns at the slow corner with the 5% late derate
       (2.763 ns without it); skew 0.447 ns (met)
     - The trunk net below ``clktree_2_2`` routes round the table SRAMs.
       Tried: trunk on the top layers only, a wide rule before the global
       route, tree nodes kept out of the table block, the router's
       resistance-aware mode, which crossed the tables (2.134 ns on an
       unfinished route) but did not converge in the detailed route, and
       the trunk routed alone first, whose detailed route stalled.
   * - SRAM metal in the antenna check (pending row ``antenna-sram``)
     - the project's estimate reads at most 149.4 against 200 at SRAM
       inputs
     - Sign-off's antenna check leaves out the SRAMs' own metal behind
       their inputs, so the estimate stands in.
   * - Hold margin
     - +0.064 ns at the fast corner
     - ``pass_in`` to ``u_pass``, with the 50 ps hold uncertainty counted.
   * - IR drop assumption
     - 0.269% with every TopMetal1 pin ideal
     - The chip must feed every TopMetal1 strap (Integration notes).
   * - Clock latency in the models
     - 0.03 ns (latest) to 0.09 ns (earliest) under sign-off's extraction
       at the slow corner, both without the derate
     - The models are written without the derate, on the views' own
       extraction (Integration notes, Clocks).
