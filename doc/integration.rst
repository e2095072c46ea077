Integration notes
=================

You place four copies of ``cfm`` in a row, west to east, one for each camera
pair. Each copy is a flat hard macro with its own clock tree, power grid
and scan chains. This page tells you how to connect and constrain it. The
ports, registers and reset rules are in the Interface specification.

Abutment and the write bus
--------------------------

The 144-bit frame-buffer write bus enters on the west edge and leaves on the
east edge of every copy, with one register inside. Every east pin lies at
the same offset and on the same layer as its west pin (72 bits on Metal3
and 72 on Metal5), so copies abut without routing between them. The bus
budget is 4.65 ns on each side of the register, counted from the mean clock
arrival at the block's registers, so the four copies must receive
``clk_core`` in phase within the chip's own skew budget. The bus has no
reset and keeps running while a copy is in reset.

Clocks
------

``clk_core`` (118 MHz) enters at the middle of the south edge, and ``pclk``
(50 MHz) on the south edge too. The block's core clock tree has at most
2.7 ns of insertion delay and 0.6 ns of skew at every corner. The Liberty
views carry that latency, so you balance the chip's tree to the views.

Resets
------

Hold each reset low for at least 10 ``pclk`` cycles and 24 ``clk_core``
cycles, with both clocks running. A core reset takes about 600 cycles to
complete, because all four stores are cleared after it, and the copy then
sends one closing beat on its track output before any frame. Tell the pose
core to expect that empty frame.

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

Power
-----

The supplies are ``VDD`` and ``VSS``, on vertical TopMetal1 straps over the
full height of the block. Connect them from TopMetal2, which the block
leaves free for the chip. The block's static IR drop is held to 3% of the
supply on each rail. The chip's own drop adds to it.

Scan
----

The block has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``, run
at 25 MHz in shift mode with ``scan_en`` and ``test_mode`` at 1 and both
clocks in phase. Tie ``scan_en`` and ``test_mode`` to 0 in functional mode.

Hand-off views
--------------

The block is handed off as a GDS, a LEF abstract, the netlist, the SDC of
each mode, the SPEF and Liberty models at the slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C) corners, with the clock latency in
the models. ``make views`` writes them to ``build/views``, and ``make
check-model`` compares each model with the block's own timing at its
corner.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cfm.gds``, ``cfm.lef``
     - layout and abstract
   * - ``cfm.v``, ``cfm_power.v``
     - netlist without and with supplies and physical cells
   * - ``cfm_func.sdc``, ``cfm_shift.sdc``
     - constraints of each mode
   * - ``cfm_slow.spef``, ``cfm_typ.spef``, ``cfm_fast.spef``
     - parasitics, extracted with the platform's rules and scaled to the
       corner
   * - ``cfm_slow.lib``, ``cfm_typ.lib``, ``cfm_fast.lib``
     - timing models, each written with only its corner loaded; the
       typical and fast models' clocked outputs centred between earliest
       and latest

The SRAMs' fast Liberty is characterised at -55 C, and the fast model
rests on it. A model holds one clock-to-output value per arc, and the
block's earliest and latest clock-to-output differ by the spread of the
clock's early and late arrivals. The slow model carries the latest, which
setup needs. In the fast model, where hold is judged, and in the typical
model, each clocked output arc lies midway between the two: on eco-13 the
fast model reads up to 31 ps (1.8%) more than the earliest clock-to-output
and up to 31 ps (1.8%) less than the latest. Allow for the first in hold
checks at the top. The SDC files source the sign-off command's helper to
count the port budgets from the mean clock arrival. The current views come
from eco-13, on which the whole sign-off passes and the core clock's
insertion delay and skew meet the plan's 2.7 ns and 0.6 ns (see the
README); the models carry the latencies of the tree as built.
