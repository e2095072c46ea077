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
model, each clocked output arc lies midway between the two: on eco-14 the
fast model's clocked outputs were moved down by up to 30.8 ps from the
latest, so that it reads up to about 31 ps more than the earliest
clock-to-output, and ``make check-model`` finds it within 1.98% of the
block's latest. Allow for the first in hold
checks at the top. The delivered SDC files count the port budgets from
the mean clock arrival, as the project's do through the sign-off command's
helper: each names, as ``-reference_pin``, the register clock pin that the
helper chose on the final layout with the three corners loaded (on eco-14
``u_engine3.g_lane[1].u_sad.difference_q[34]$_DFF_PN0_/CLK`` for
``clk_core``, within 2 ps of the mean at every corner, and
``u_apb.prdata[3]$_DFFE_PN0P_/CLK`` for ``pclk``, within 0.3 ps), sets the
clocks propagated and sources nothing. ``make views`` reads each again in
a session without the helper and requires the worst setup and hold slack
from the inputs and to the outputs at every corner to equal the project
SDC's. The current views come
from eco-14, on which the whole sign-off passes and the core clock's
insertion delay and skew meet the plan's 2.7 ns and 0.6 ns (see the
README); the models carry the latencies of the tree as built.

Antennas
--------

Every input has an antenna diode (``sg13g2_antennanp``, 2.02 um2 of
diffusion) placed beside its pin. The abstract's pins carry antenna
figures, which ``write_abstract_lef`` leaves out and
``flow/scripts/views_antenna.tcl`` adds from the routed database: for each
routing layer from the pin's own up to TopMetal1, the gate area
(``ANTENNAGATEAREA``), the diffusion area (``ANTENNADIFFAREA``) and the
block's own metal on that layer (``ANTENNAPARTIALMETALAREA``) that the pin
reaches through the block's wiring on that layer and the layers below, as
they stand when that layer is made. Cut areas are not given. A layer
without a figure reaches none: a top's wire ending on an output pin is
joined to the driver's diffusion from that layer up. The figures come from
the cells' LEFs and the wiring alone; the 23 unused APB inputs
(``paddr[1:0]``, ``pwdata[31:11]``) reach their diode and no gate.

On 9 inputs the block's wiring joins a gate on a lower layer than any
diode, so that a wire of the top on the pin's layer would charge that gate
before a diode joins it. Each has a second diode between its pin and that
gate (the fourth ECO round, ``make eco4``), which the full rows along the
south edge pushed one or two rows off the wire. Their figures say so
(gate area listed from the lower layer, diffusion only from the higher),
and a checker that reads the layers sees it; OpenROAD's antenna checker
takes the largest figure of any layer and does not. Join these pins from
the diode's layer or above, or give the top's wire its own diode. From
eco-14 (``make views``):

.. list-table::
   :header-rows: 1

   * - Gate reached on
     - Diode reached on
     - Inputs
   * - Metal2
     - Metal3
     - ``feat_data[20]``, ``feat_data[25]``, ``feat_data[134]``,
       ``paddr[6]``, ``paddr[8]``, ``paddr[10]``, ``paddr[11]``
   * - Metal2
     - Metal4
     - ``feat_data[15]``
   * - Metal3
     - Metal4
     - ``feat_data[19]``

The SRAMs' inputs inside the block carry a diode where their wiring with
the SRAM's own metal reached a ratio of 150 (31 inputs); a reading of the
kit's antenna deck that counts a diffusion only from the layer that joins
it finds no gate of the block over its limits (``runs/antenna_diodes.rst``).

In an array, each ``pass_in`` abuts a neighbour's ``pass_out`` with no wire
of the top between them; the two pins' partial metal areas are then the
wire that the gate sees on each layer.
