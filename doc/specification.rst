Matcher specification
=====================

``cfm`` matches image features around a loop of four images of one stereo
camera pair: the current left, previous left, previous right and current
right images. A feature becomes a track when its match in the previous left
image, that feature's match in the previous right image, that feature's
match in the current right image and that feature's match back in the
current left image lead to the start feature again. Four copies of the
block abut west to east on the chip, one for each camera pair, and each copy
carries the chip's 144-bit frame-buffer write bus through one register.

The block is hardened flat as one level in IHP SG13G2, with a core clock of
118 MHz at the slow corner (1.08 V, 125 C). Flat timing is therefore the
level's own timing. What is seen at the ports and registers is given in the
Interface specification. This page gives the structure, the sizes and the
margins behind it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Module
     - Contents
   * - Pass-through
     - ``cfm_pass``
     - 144 flip-flops from the west pins to the east pins, no reset,
       ungated clock
   * - Feature writer
     - ``cfm_writer``
     - Frame sequencer, bucket slot counters of the two current images,
       drop counters, store clearing after each track assembly and after
       reset
   * - Feature store (4)
     - ``cfm_store``
     - Two 512x64 SRAMs, input registers, port arbiter, registered 128-bit
       read data
   * - Store crossbar
     - ``cfm_xbar``
     - Routes requests and read data between the stores and the units that
       own each store's role this frame
   * - Search engine (4)
     - ``cfm_engine``
     - Batch sequencer, Q query registers, Q SAD lanes, running minima,
       result registers, match writer
   * - SAD lane
     - ``cfm_sad``
     - 16 absolute differences and their sum, pipelined
   * - Match table (4)
     - ``cfm_match_table``
     - One 512x16 SRAM for each engine
   * - Track assembler
     - ``cfm_tracker``
     - Loop chase, output buffer, AXI4-Stream output
   * - Register block
     - ``cfm_apb``
     - APB3 registers on ``pclk`` and the two crossing handshakes
   * - Wrappers
     - ``cfm_sram_512x64``, ``cfm_sram_512x16``, ``cfm_clock_gate``,
       ``cfm_sync``, ``cfm_reset_sync``
     - Kit macros and cells, and the synchronizers

The parameter ``QUERIES_PER_BATCH`` (Q) sets the number of SAD lanes of an
engine, so the block has 4Q lanes. It is accepted from 4 to 6. The chosen
value and the cell counts behind it are recorded in the run table.

Data flow
---------

While a frame is read out of the sensor, the writer puts each feature into
its bucket of the current left or current right store. At the end-of-frame
transfer the four engines start together, one for each leg of the loop,
and each writes its matches into its own match table. When all four are
done, the track assembler follows every current-left feature around the
loop and sends a track beat when the loop closes. The writer then clears
the two oldest stores, which take the next frame.

A record fills all 128 bits of a store word, so the match tables are SRAMs
of their own. Flip-flop tables of 2,048 entries would cost about 0.9 mm2.

Search engine
~~~~~~~~~~~~~

An engine takes its query store in batches of Q consecutive addresses, in
ascending order. It reads the batch into its query registers, skips the
batch when no record is valid, and otherwise reads the union of the
batch's windows as a rectangle of buckets, four slots each, in ascending
address order, one candidate per cycle. The candidate register fans out to
all Q lanes. A lane keeps the lowest SAD and its address, and replaces them
only on a strictly lower SAD, so that a tie goes to the lowest address.
This compare-and-select is a one-cycle loop and is not pipelined. At batch
end each lane copies its result into a result register, from which the
match writer writes the table while the next batch loads. The next batch's
queries are written into the query registers only after the batch's last
candidate has left the lanes' first stage.

A store has one port. A query load has priority over a candidate read of
the same store, which waits for that cycle.

Frame budget
~~~~~~~~~~~~

All tracks of a frame with 512 valid features in every image must be out
within 10,000 cycles of the end-of-frame transfer at Q = 4. The next frame
may start 100 us (11,800 cycles) after the end of frame.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles at Q = 4
   * - Temporal engine candidate reads (1,628 window buckets, 4 slots each)
     - 6,512
   * - Query loads, 128 batches of 4
     - 512
   * - Reads lost to the other engine's query loads
     - 512
   * - Lane drain, 4 cycles for each batch
     - 512
   * - Engines done
     - 8,048
   * - Track assembly and output
     - 530
   * - Tracks delivered
     - about 8,600
   * - Clearing the two oldest stores, 512 addresses in parallel
     - 512

The 1,628 window buckets are the 5 x 3 windows of the 128 buckets clipped
at the image edge: 22 row positions times 74 column positions. The stereo
engines read fewer. The margin of about 1,400 cycles covers the per-batch
sequencing that the table does not list. For Q = 5 or 6 a batch spans two
buckets and reads a union of up to 6 x 3 buckets, so the time does not fall
as 1 / Q. Q leaves 4 only if the bench measures that Q within 40,000 / Q
cycles. The measured figure is ``track_latency_cycles`` of the bench's
workload run.

Clocks and resets
-----------------

``clk_core`` runs the whole matcher and the pass-through at 8.47 ns.
``pclk`` runs the register block at 20 ns and is asynchronous to
``clk_core``. Settings cross to the core and status crosses back by
continuous four-phase handshakes on held data, as given in the Interface
specification.

Each reset is asserted and released through a two-stage synchronizer in
its own domain, so that every output and every data path behind it changes
only on a clock edge, also when the reset is asserted. This adds up to three
cycles to the reset's effect. Each reset must stay low for at least 10
``pclk`` cycles and 24 ``clk_core`` cycles (200 ns). That covers the three
cycles of its own synchronizer and the round trip of a crossing handshake
(about three cycles of each clock in each direction), with margin.

Clock gates (``sg13g2_slgcp_1`` behind ``cfm_clock_gate``) stop the query
registers, lanes, writer counters and other idle groups. Their test enable
is ``scan_en``.

Timing budget
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Budget
   * - ``clk_core`` period at the slow corner
     - 8.47 ns, setup uncertainty 0.25 ns, hold 50 ps, 5% OCV
   * - ``pclk`` period
     - 20 ns
   * - Pass-through in and out
     - 4.65 ns each, the neighbour on each side being another copy
   * - Feature input
     - 3.8 ns in and out, the detector sitting beside the array
   * - Track output
     - 4.2 ns, the pose core being across the die
   * - APB
     - 8 ns in and out
   * - Core clock insertion delay and skew
     - at most 2.7 ns and 0.6 ns over every ``clk_core`` sink, SRAM clock
       pins included, at every corner
   * - Scan shift
     - 25 MHz (40 ns) on both clocks

Port budgets count from the mean clock arrival at the registers. The SRAM
read takes up to 6.7 ns at the slow corner, so every read register sits at
the SRAM pins and nothing else lies on that path. The SRAM inputs need 1.02
to 1.16 ns of hold at the slow corner, and an early SRAM clock recovers only
about 0.36 ns of it after OCV. One delay cell on each SRAM input in the
store channels is therefore budgeted, and the SRAM clock slew is held near
0.2 ns.

Floorplan
---------

The outline is a rectangle 1.5 times as tall as wide. Its core area is
(cell area + macro area) / 0.53, measured on the synthesized netlist before
scan, clock tree and repair, and fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - 512x64 SRAM strip
     - 784.48 x 191.34 um, 150,102 um2, eight of them
   * - 512x16 SRAM
     - 236.8 x 191.34 um, 45,309 um2, four of them
   * - Macro area
     - 1.382 mm2
   * - Cell area, planned
     - about 0.55 mm2
   * - Die at 53% utilization, planned
     - about 1,560 x 2,340 um
   * - Memory column
     - the core's height, 8 x 191.34 um of strips and five channels of
       206.42 um

The memories form a column along the west side over the core's full
height, and the logic a column along the east side with a band along its
south end.

- Each store is a pair of 512x64 strips with a channel between them. The
  upper strip stands in R0 and the lower in MX, so that both pin edges face
  the channel. The channel holds the SRAM input registers and the read data
  registers, and opens east toward the crossbar.
- From north to south the column holds store 0, store 2, the pass-through
  channel, store 1 and store 3. The left stores lie next to engines 0 and
  3, which read left candidates, and the right stores next to engines 1
  and 2.
- The strips leave 1,032 um of the core's height, which is shared equally
  by the four store channels and the pass-through channel. Logic that does
  not fit the logic column is placed in the channels, where it reaches the
  logic column through the channel's mouth.
- The crossbar lies along the west edge of the logic column. The engines
  fill the logic column north of the match tables and the spare rows of the
  channels. The channels of stores 1 and 3 open onto the 220 um between the
  memory column and the match tables, which carry their buses north.
- The pass-through channel runs from the west edge to the logic column. Its
  pins are split 72 on Metal3 and 72 on Metal5 on both edges, at the same
  offsets, because 144 pins on one layer at the 0.48 um pitch would need
  69 um of edge. The 144 flip-flops sit at the west edge of the logic
  column in the channel's rows, and the Metal5 power straps are kept out of
  the bus band.
- The four match tables stand at the south end of the logic column as two
  rows of two (R0 over MX, pins facing a channel between the rows), between
  the engines and the track assembler. One row of four would be 947 um wide,
  wider than the logic column.
- The south band lies under the logic column and holds the writer beside
  the feature pins, the register block and the track assembler beside the
  track pins. It is twice as tall as its logic needs at the start
  utilization (684 um), because the feature, track and store buses also
  pass through it. ``clk_core`` enters at the middle of the south edge,
  and every south pin lies under the logic column.

A first layout kept the column at 70 um channels and the south band under
the whole width. The writer and engine 2 were then placed under the column,
and their buses to the stores crossed the south strips on TopMetal1, more
of them than its tracks could carry. With no logic under the column,
nothing needs to cross a strip.

Before it places anything, the floorplan script checks that every channel
keeps at least 70 um for its store's registers and that the match tables
fit above the south band in the south half of the core.

Power grid
~~~~~~~~~~

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps, which are the block's power pins over its full height. Each SRAM
gets horizontal Metal5 stripes across its vertical Metal4 supply pins, and
VDDARRAY! joins VDD. Signals use Metal1 to TopMetal1. TopMetal2 belongs to
the chip, so the block draws no shape on it. The static IR drop is held to
3% of the supply on each rail.

Clock tree
~~~~~~~~~~

The north corners of the die are about 3.4 mm of wire from the clock pin.
The core clock's tree is built by the flow itself, so that every register
has the same number of buffers above it. A buffer beside the pin drives
the tree's top, which stands at the core's middle width just south of the
table SRAMs. The top's four branches serve the memory column's lower and
upper halves and the open core's, each level below cuts its region into
four parts with equal numbers of sinks, and the long nets of the upper
levels carry repeaters, the same number on every branch of a level. The
kit's fanout limit of 8 binds every net of the tree. No net below the top
joins two channels of the memory column across an SRAM. The APB clock's
tree is left to the tree builder.

Synthesis gives each enable one clock gate, whatever the spread of its
registers. Before the tree is built, each gate is cloned for every group of
up to 8 of its registers within 120 um, and each clone stands at its
group's centre and drives one leaf buffer. Cloned gates share their
enable, test enable and clock, so the function is unchanged. The ungated
registers' leaf buffers are driven through a small buffer that stands for
the gate's delay. Each SRAM clock pin has a leaf buffer of its own, driven
the same way, and so is clocked with the ungated registers, at the early
end of the skew window.

Routing moves the branches apart, so each ECO round on the routed block
first delays the early branches of the tree's last level until every
register lies within 0.45 ns of the latest, on sign-off's extraction.

Scan
----

Every flip-flop, the pass-through included, is on one of eight balanced
chains. A chain that passes from one clock to the other does so through a
lockup latch, and no chain ends on the first stage of a synchronizer. In
``test_mode`` the reset synchronizers are bypassed and ``scan_en`` enables
the clock gates. The SRAM enables are held off while ``scan_en`` is 1.

RTL freeze
----------

The RTL is frozen. The runs of the first placement, the clock tree and
global route called for no RTL change, since their misses lie in the clock
tree and in hold repair. From here on an RTL change needs a reason from a
report, a review finding or a failing test.

The outline is measured on the frozen netlist by the floorplan script, after
the buffers that ABC leaves are removed and before scan, clock tree and
repair. It sums the area of every standard cell and macro, divides by 0.53,
and takes a core 1.5 times as tall as wide on the site and row grid. The die
adds one row and ten sites on every side. The flow settings hold the frozen
core size, so that the floorplan no longer follows the netlist's area.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Cell area
     - 936,310 um2
   * - Macro area
     - 1,382,057 um2
   * - Core
     - 1,707.84 x 2,562.84 um, 4,376,921 um2, 1.5006 times as tall as wide
   * - Utilization at the floorplan
     - 52.97%
   * - Die
     - 1,717.44 x 2,570.40 um, 4,414,508 um2, 1.4966 times as tall as wide
