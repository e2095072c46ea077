Integration notes
=================

You place four copies of ``cfm`` in a row, west to east, one for each camera
pair. Each copy is a flat hard macro with its own clock tree, power grid
and scan chains. This page tells you how to place, connect and constrain
it. The ports, registers and reset rules are in the Interface
specification. Every figure on this page comes from release 1.1, whose
layout and views were built by run rebuild-14, one ``make signoff`` from an
empty build folder at commit ``adbe12c``.

Placement and abutment
----------------------

The block is 1,713.60 x 2,570.40 um (3,570 sites by 680 rows), exactly 1.5
times as tall as wide, with its origin at the lower left corner. Place the
copies in R0 side by side at a pitch of 1,713.60 um, with their south
edges on one line, so that each copy's east edge touches the next copy's
west edge. Do not mirror a copy.

The 144-bit frame-buffer write bus enters on the west edge and leaves on
the east edge of every copy, with one register inside. Every east pin lies
at the same offset from the south edge and on the same layer as its west
pin (``pass_in[71:0]`` and ``pass_out[71:0]`` on Metal3,
``pass_in[143:72]`` and ``pass_out[143:72]`` on Metal5), so abutting
copies join without routing between them. ``make check-pins`` holds the
144 pairs to this. The bus budget is 4.65 ns on each side of the register,
counted from the mean clock arrival at the block's registers, so adjacent
copies must receive ``clk_core`` in phase within the chip's own skew
budget. The bus has no reset and keeps running while a copy is in reset.

Every other pin is on the south edge, on Metal2, under the logic column.
The pitch is the least distance between pins: an input pin that would
stand under a TopMetal1 supply strap, or on the track beside one, moves
east to the next clear track.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pins
     - Count
     - Pitch
     - First pin, x
   * - Scan and test (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``)
     - 18
     - 2.40 um
     - 803.52 um
   * - ``clk_core``
     - 1
     -
     - 856.80 um
   * - Resets and APB clock (``rst_core_n``, ``pclk``, ``presetn``)
     - 3
     - 4.80 um
     - 866.40 um
   * - Feature input (``feat_valid``, ``feat_data``, ``feat_ready``)
     - 138
     - 1.44 um
     - 886.56 um
   * - APB (``psel`` to ``pslverr``)
     - 81
     - 1.44 um
     - 1,131.36 um
   * - Track output (``trk_tvalid``, ``trk_tlast``, ``trk_tready``, ``trk_tdata``)
     - 83
     - 4.32 um
     - 1,306.56 um

Supplies
--------

The supplies are ``VDD`` and ``VSS``. Their pins are the block's vertical
TopMetal1 straps, 4 um wide, one pair every 60 um over the full height of
the block. TopMetal2 belongs to the chip, and the block draws no shape on
it (``make check-tm2``). Run horizontal TopMetal2 straps over the row of
copies and drop vias onto every TopMetal1 strap.

Sign-off measures the static IR drop with every TopMetal1 pin held at the
ideal supply. On that assumption the block's own drop is 0.266% (3.19 mV)
on ``VSS`` and 0.071% (0.86 mV) on ``VDD`` at 132.4 mW for the
sustained workload at the typical corner, against the specification's 3%
per rail, so the block leaves about 2.7% of the supply to the chip's own
grid down to the TopMetal1 pins. A strap that you
do not feed moves current to its neighbours, and the figure holds only if
every strap is fed.

Clocks
------

``clk_core`` (118 MHz) enters at the middle of the south edge and ``pclk``
(50 MHz) just east of it. The block's core clock tree is built by the flow
itself, with the same number of buffers above every register. Its
insertion delay and skew at the block's registers, on sign-off's
extraction of the routed block (``make check-clock``), are given below.
The check reads the mode's constraints, which set a 5% late derate on
every cell and net delay, and takes the late arrival at every sink, the
earliest included. The derate scales every delay of the tree and no slew,
so the figures without it are the derated ones divided by 1.05. Budget
your tree on the figures without derate, and apply your own derate to
them.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Latest, derated (ns)
     - Earliest, derated (ns)
     - Latest without derate (ns)
     - Earliest without derate (ns)
     - Skew, derated (ns)
   * - ``func`` and ``shift``
     - slow (1.08 V, 125 C)
     - 2.909
     - 2.438
     - 2.770
     - 2.322
     - 0.471
   * - ``func`` and ``shift``
     - fast (1.32 V, -40 C)
     - 1.438
     - 1.110
     - 1.370
     - 1.057
     - 0.328

The slow corner's insertion delay is over the specification's 2.7 ns
either way (see the release notes' open items), so budget the chip's tree
on these figures and not on the specification's. The SRAMs' clock pins
stand at the early end of the window (2.468 to 2.640 ns at the slow
corner, against 2.438 to 2.909 ns for all sinks, both with the derate).

The Liberty models carry the tree's latency without the derate, on the
views' own extraction (see Hand-off views):

.. list-table::
   :header-rows: 1

   * - Model
     - ``clk_core`` latency, earliest to latest (ns)
   * - ``cfm_slow.lib``
     - 2.236 to 2.743
   * - ``cfm_typ.lib``
     - 1.452 to 1.862
   * - ``cfm_fast.lib``
     - 1.005 to 1.346

Like for like, against sign-off's extraction without its derate, the
models read the tree 0.03 ns (latest) to 0.09 ns (earliest) earlier at
the slow corner, and 0.02 ns to 0.05 ns earlier at the fast corner.
Apply your own derate to the models' latency as to any other block's. If
a path that starts at the block's outputs or ends at its inputs has less
margin than that difference, time it at the top with the block's netlist
and SPEF.

Every copy is built from the same database, so the copies differ only by
the chip's own clock skew between their ``clk_core`` pins. Keep that spread
within the chip's skew budget, since the write bus is timed from copy to
copy. ``pclk``'s tree is left to the tree builder and reaches the APB
registers at 0.643 ns (mean, slow corner).

Resets
------

Hold each reset low for at least 10 ``pclk`` cycles and 24 ``clk_core``
cycles (200 ns at the specified frequencies), with both clocks running. Each reset is asserted and released through a
two-stage synchronizer in its own domain. A core reset takes about 515
cycles to complete, because all four stores are cleared after it, and the
copy then sends one closing beat on its track output before any frame.
Tell the pose core to expect that empty frame.

Feature and track ports
-----------------------

The detector sends one stream of left and right features for each pair,
with the end-of-frame bit on the frame's last word. A frame without features
ends with a single word of class 7 with bit 135 set. Keep the detector's
next frame at least 100 us after the end of frame, or let it wait on
``feat_ready``.

The track output is an AXI4-Stream master. Holding ``trk_tready`` low
pauses the block and, once its output buffer is full, delays ``feat_ready``
for the next frame.

Scan
----

The block has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``,
1,526 or 1,527 flip-flops long, with a lockup latch where a chain passes from
one clock to the other. Shift at 25 MHz in shift mode, with ``scan_en``
and ``test_mode`` at 1 and both clocks in phase; ``make check-scan``
shifts a pattern through every chain of the routed netlist. Tie
``scan_en`` and ``test_mode`` to 0 in functional mode.

Antennas
--------

Every input pin joins an antenna diode (``sg13g2_antennanp``, 2.02 um2 of
diffusion) and then one buffer, both fixed at the pin in the row nearest
the edge, before any other gate of the block. The abstract's pins carry
antenna figures, which ``write_abstract_lef`` leaves out and ``make views``
adds from the routed database: for each routing layer from the pin's own
up to TopMetal1, the gate area (``ANTENNAGATEAREA``), the diffusion area
(``ANTENNADIFFAREA``) and the block's own metal on that layer
(``ANTENNAPARTIALMETALAREA``) that the pin reaches through the block's
wiring on that layer and the layers below, as they stand when that layer is
made. Cut areas are not given. ``make views`` fails when an input's gate is
reached on a lower layer than its diode, so a top's wire on the pin's
layer always meets the diode first. In release 1.1 no input pin reaches
a gate below its diode (612 pins). The 23 unused APB inputs
(``paddr[1:0]``, ``pwdata[31:11]``) reach their diode and no gate. A layer
without a figure on an output pin reaches no diffusion: a top's wire ending
on an output pin is joined to the driver's diffusion from that layer up.

In the array, each ``pass_in`` abuts a neighbour's ``pass_out`` with no
wire of the top between them, so the two pins' partial metal areas are the
wire that the gate sees on each layer.

Timing models and hold
----------------------

The SRAMs' fast Liberty is characterised at -55 C, not -40 C, and the fast
model rests on it. A Liberty arc holds one clock-to-output value, and the
block's earliest and latest clock-to-output differ by the spread of the
clock's early and late arrivals. The slow model carries the latest, which
setup needs. In the typical and fast models each clocked output arc lies
midway between the two, so that a hold check at the top reads up to half
that spread more than the earliest clock-to-output. The fast model's
clocked outputs are moved down by up to 27.2 ps from the latest, and
the typical model's by up to 29.4 ps, so the fast model reads up to
27.2 ps more than the earliest clock-to-output. Allow that much in
your hold margin on paths that start at the block's outputs, or
time hold at the top with the block's netlist and SPEF.

The delivered SDC files count the port budgets from the mean clock arrival
at the block's registers. Each names, as ``-reference_pin``, the register
clock pin nearest that mean on the final layout, sets the clocks
propagated and sources nothing, so it reads in any STA tool session.

Hand-off views
--------------

``make views`` writes the views to ``build/views`` from the fifth ECO
round's database. The abstract and the three timing models are also
committed in ``views/``, and every ``make signoff`` requires its rebuild to
equal them (sign-off's ``rebuilt`` check). Every view of release 1.1 was
built by run rebuild-14 at commit ``adbe12c``, which equalled the
committed abstract and models (they were first written by run eco-28, on
the same layout, and committed at ``18f6753``). Release 1.0's views, from
run rebuild-8, are committed at its commit ``21f1206``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Committed
   * - ``cfm.gds``, ``cfm.lef``
     - layout and abstract, with antenna figures
     - ``views/cfm.lef``
   * - ``cfm.v``, ``cfm_power.v``
     - netlist without and with supplies and physical cells
     - no
   * - ``cfm_func.sdc``, ``cfm_shift.sdc``
     - constraints of each mode
     - no
   * - ``cfm_slow.spef``, ``cfm_typ.spef``, ``cfm_fast.spef``
     - parasitics at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C) corners, extracted with the platform's rules and
       scaled to the corner
     - no
   * - ``cfm_slow.lib``, ``cfm_typ.lib``, ``cfm_fast.lib``
     - timing models, each written with only its corner loaded, with the
       clock latency of the tree as built
     - ``views/``

``make check-model`` finds each model within 2.45% (slow),
1.56% (typical) and 1.81% (fast) of the block's own
extracted timing at its corner, against 3%.
