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
sequencing that the table does not list. For Q = 5 or 6 a batch within one
bucket row spans two buckets and reads a union of up to 6 x 3 buckets,
while a batch whose first and last addresses lie in different bucket rows
reads all 16 columns of every row, from the row above its first address to
the row below its last (at Q = 6 the batches at addresses 60-65, 126-131,
252-257, 318-323 and 444-449 of every image), so the time does not fall as
1 / Q. Q leaves 4 only if the bench measures that Q within 40,000 / Q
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

During global placement the last 60 um of each store channel, at its east
mouth, holds fixed placeholder cells, which are taken out again before
legalization, so that the placer leaves those gcells to the wires that
enter the channel while repair and legalization may still use them. On the
1.5 die the placer had filled the mouths with logic, and the global route
ended 27 tracks over there (grt-29); with the placeholders it ended 2
tracks over (grt-32). A soft placement blockage would keep the placer out
as well, but the global placer counted such blockages into the
pass-through register's region and stopped (GPL-0301).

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
The tree builder's H-tree halves the sink region at each level and puts a
buffer at each branching point and every 400 um. In the tree of cts-11 it
took 11 to 13 buffers from the clock pin to a clock gate, and it padded
the ungated registers' tree to the same depth with seven delay buffers at
its root. On eco-10, the routed block of that tree, the insertion delay
was 3.1 ns at the slow corner. The core clock's tree is therefore built by
the flow itself, so that every register has the same number of buffers
above it and each buffer stands at the centre of what it drives. The APB
clock's tree is left to the tree builder.

Synthesis gives each enable one clock gate, whatever the spread of its
registers, and the placer spreads an engine's registers over its store's
channel and the logic column. On cts-5 one gate of engine 2 drove 538
registers over about 1.3 x 1.3 mm, and the leaf nets of the tree builder's
tree below it, eight buffer levels deep, joined registers up to 1.36 mm
apart. Before the tree is built, each gate's registers are halved at the
median of the longer side of their bounding box until every group has at
most 8 registers within a half-perimeter of 120 um, inside one zone. The
gate is cloned for every group, and each clone stands at its group's
centre and drives one leaf buffer. Cloned gates share their enable, test
enable and clock, so the function is unchanged, and the repair that
follows buffers the enables that now fan out to the clones. The split of
cts-8, groups of up to 32 within 200 um, gave 1,676 clones of the 80
gates. A clone then drove up to four leaf buffers, and that stage took up
to 0.43 ns at the slow corner, since the gate cell has one drive strength.
From cts-16 on, the smaller groups give about 2,900 clones.

The leaf buffers are ``sg13g2_buf_8``. The ungated registers and latches
are grouped the same way, and each group's leaf buffer is driven through a
small buffer (``sg13g2_buf_2``) whose delay stands for the clock gate's.
Each SRAM clock pin has a leaf buffer and a small buffer of its own, so the
SRAMs are clocked with the ungated registers, at the early end of the skew
window. On cts-16, where each SRAM's leaf buffer hung on the level above
the gates, the memory column's SRAMs were clocked ahead of every register
on the placement estimate, which widened the skew.

Above the gates and the small buffers stands a tree of ``sg13g2_buf_16``
with a fanout of 4. A buffer beside the clock pin drives its top, which
stands at the core's middle width, 40 um south of the table SRAMs. The top
cuts its sinks at the core's middle height into the memory column's lower
and upper halves and the open core's. Each level below cuts its region
into four parts with equal numbers of sinks, over as many levels as an
average of 32 sinks per region calls for, and each buffer of the last
level drives one buffer for each group of up to 8 of its sinks in one
zone. The kit's fanout limit of 8 binds every net of the tree. The tree's
nets are estimated on Metal5, where global routing puts the trunk.

The top's place and its cut come from two earlier forms of the tree. On
cts-16 the top cut its sinks by count, as the other levels do. The memory
column was then one part of four, and its buffer at the column's edge
drove four buffers over 2 mm of height, through 3.8 mm of routed wire and
a stage of 0.76 ns at the slow corner. On cts-18 the top stood at the
core's centre, and the net from the clock pin's repeater to the top ran
round the crowded corridor between the memory column and the table SRAMs,
2,080 um of route for 726 um between its pins, so that stage took 0.62 ns.

A zone is one channel of the memory column, or the open core east of the
column. On eco-5, clock nets of the tree builder's tree that joined pins in
two channels were routed round the SRAM between them, up to 1.7 mm for a
half-perimeter of 0.6 mm. Every cut therefore keeps the column apart from
the open core and whole channels apart from each other, and a buffer whose
pins lie in a channel and in another zone stands east of the column, so
that its wires run along the channels and the column's edge. No net below
the top joins two channels across an SRAM.

The long nets of the upper levels carry repeaters (``sg13g2_buf_16``).
Each load of a net whose farthest load lies more than 700 um from its
driver gets a chain of evenly spaced repeaters along a path that runs
upright first, then across. Every load of a level gets the number of
repeaters that the level's farthest load needs, so that each path from the
clock pin keeps the same number of buffers. Without repeaters (cts-17),
the net from the clock pin's buffer to the top, 1,369 um between its pins,
was routed over 2,762 um on Metal2 to Metal5 and took 1.01 ns at the slow
corner, and the top's four nets and the column's nets of the next level
took up to 0.5 and 0.6 ns.

Routing moves the branches apart. On the routed block of cts-17 the
buffers of one level spread over 0.53 ns, where the placement estimate
had put them within 0.1 ns. Each ECO round therefore first balances the
tree on sign-off's extraction of the routed block. It delays the early
branches of the tree's last level, which are the buffers that drive the
clock gates and the leaf groups' small buffers, until the earliest register
of each lies within 0.45 ns of the latest register of the whole tree.
Small buffers (``sg13g2_buf_2``) go in front of a branch's input one at a
time, each beside the branch's buffer. A branch is done when it is late
enough, when one more buffer would make one of its registers later than
the latest register, or when six are in. The balance can only delay, so
the latest register sets the insertion delay.

Routing
~~~~~~~

Signals are routed on Metal2 to TopMetal1. The tree's trunk, made of the
clock nets that drive no register, is routed on Metal4 to TopMetal1, and
the leaf nets keep the signal layers. After the global route and before
the detailed route, the nets driven by the tree's own nodes and repeaters
take a rule of twice the width and twice the spacing on Metal4 and Metal5
(``cfm_clock_trunk``). Their routes detour round the memory column by up to
four times their span, and at the minimum width one such net gave 0.55 ns
of wire delay; on one global route the wide rule took the latest
register's clock from 2.838 to 2.541 ns at the slow corner on sign-off's
extraction (route-12, route-13). It does not meet the 2.7 ns limit by
itself: on route-14, with the channel mouths held free, the tree's upper
node ``clktree_2_2`` stood among the table SRAMs, its net detoured on the
wide rule, and the latest register read 2.837 ns. Set before the global route, the rule was
taken off net by net by the global router's congestion rounds wherever
overflow was left (grt-31). Global routing holds back 45% of
Metal2, 20% of Metal3 and 10% of Metal4 for pin access, and nothing on
Metal5 and TopMetal1. On place-8, with 25% on Metal3, these adjustments
routed without overflow (grt-15), while 0.65, 0.5, 0.15 and 0.15 on Metal2
to Metal5 left 184 gcells of overflow after 30 rounds, mostly on Metal5
(grt-16).

The channel mouths of stores 1 and 2 and the table block stay within one
horizontal track of full. On the 1.5 die the overflow there swung from
round to round and ended at 8 to 53 tracks after 30 or 60 rounds (grt-24
to grt-27, rebuild-1), so the global route may end with an overflow of up
to 100 tracks, which the detailed route must clear, and the flow stops
above that. Incremental global routes then run 3 congestion rounds, and
where overflow is left, the antenna repair waits for the ECO rounds,
because its reroutes over the congested routes did not finish.

An SRAM's supply pins run its whole height on Metal4, and its own Metal4
blockages leave gaps between them. The first detailed route (route-1)
took those gaps and stalled at 6,934 violations, 3,751 of them on Metal4
inside the SRAMs, most of them shorts with VDD and VSS. A Metal4 blockage
over each whole SRAM closes the gaps to both routers. Closing Metal5 over
the SRAMs as well (grt-7) overflowed the channel mouths at global route.

After global routing, slew, load and setup are repaired again on the
global routes, because the store buses and the SRAM inputs' delay cells
reach their loads only through the channel mouths, and their routes are
longer than the placement estimate. Hold is left to the ECO rounds. The
detailed route stage runs no antenna repair of its own, because a repair
over the whole clean route stalled on TopMetal1 jogs over the SRAMs.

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
adds one row north and south and six sites east and west, which makes it
exactly 1.5 times as tall as wide, the rectangle that the chip reserves for
each copy. The flow settings hold the frozen core size, so that the
floorplan no longer follows the netlist's area.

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
     - 1,713.60 x 2,570.40 um, 4,404,637 um2, exactly 1.5 times as tall as
       wide (3,570 sites by 680 rows)

ECO rounds
----------

You repair the routed block in ECO rounds, each on sign-off's own
extraction of the stage before. ``make eco`` starts from the routed block,
and ``make eco2`` to ``make eco5`` each start from the round before. The
first round's settings are those that seven rounds on the tree builder's
clock tree came to, and their reasons stand beside them
in the round's settings. The second round repeats them. The first three
rounds begin by balancing the core clock's tree (see Clock tree), and then
read the flow's constraints again, so that the port budgets count from the
mean clock arrival of the balanced tree, as sign-off's do. On eco-23 the
rounds had kept the reference register chosen on the tree as built, and
sign-off, choosing again, found 159 inputs missing hold by up to
0.134 ns at the fast corner.

A round notes every cell before it changes the block. Afterwards it
legalizes the new and resized cells with every other cell locked, routes
what changed and fills the rows again. A new cell that abuts an unchanged
one can take the access point of that cell's pin, and the router then
stops with DRT-1231 at that pin. Cells within three sites of a changed
cell, in its row and the rows above and below, are therefore routed again
as well. The rows above and below count because in the second round of
eco-5 a nand2 under a resized nand3 lost its output's access point. In the
same round the router stopped three times on ``_134886_/Y``, a nand2 that
no repair had touched or neighboured, whose net was routed again among
wires that stayed in place. The rounds therefore route every signal net
again from its guides, since such a route needs no access point that a
kept wire covers; on the 1.5 die an incremental reroute still stopped
with DRT-1231 on an unchanged cell (eco-21, eco-22). The fourth and fifth
rounds, which change a few cells, route only their nets and their
neighbours' again, and with them every net on a non-default rule (the
clock trunk's wide rule): started on wires that it had not drawn, the detailed router
wrote 104 of those nets back with a segment cut to a point (eco-23).

A round's detailed route stops after the flow's limit of iterations, and
the markers of a route that has not converged by then are left to
sign-off. The round's script means to stop it after 24, but the flow
always sets ``DETAILED_ROUTE_END_ITERATION`` (64 by default), which the
script takes instead, so the limit is 64: on rebuild-11 the second
round's route ran to its 43rd iteration, and on rebuild-12 the first
round's to its 53rd before the run was stopped. Holding the script to 24
would change rebuild-11's second round, and so the layout whose views
are committed; it waits for the next change to the layout. Antenna repairs
follow the route, each with a route of its own. They act only on the few
nets that the reroute leaves over the ratio (6 after the second round of
eco-3).

The third round also buffers every SRAM output whose net carries more than
70% of its 64 fF limit. On eco-12, the second round on the core clock's
own tree, sign-off met setup (+0.230 ns) and hold (+0.044 ns) and found
one pin over its limit, ``u_table1.u_sram.u_macro/A_DOUT[3]`` at 69.93 fF
against 64 fF, on a net that the round had left under the limit and then
routed again; with the margin at 85%, on eco-23, the wire on
``u_table0``'s ``A_DOUT[0]`` went from 50.3 to 73.0 fF in the third
round's reroute. The third round also buffers every SRAM output whose
farthest load lies more than 200 um from the pin, whatever its load: on
rebuild-8, ``u_table0``'s ``A_DOUT[1]`` drove a buffer 273 um away, and its
wire went from 35.4 fF, under the margin, to 59.0 fF in the third round's
reroute (69.72 fF at the pin in sign-off). A driver that a round has
buffered keeps its old net's extracted parasitics in the timer until the
net is routed again, so a round leaves such drivers out when it counts
what is still over its limit; the design repair runs only on what is
left. The fourth round adds antenna diodes at SRAM inputs.

A margin cannot cover every move of a full reroute: on rebuild-8,
``u_table0``'s ``A_DOUT[1]`` read 39.6 fF on the extraction that the third
round repaired on, under the margin, and 69.7 fF at sign-off; on
rebuild-11, two nets that the third round had left under their slew
limit were over it after the fourth round's diodes and reroute. The fifth
round therefore repairs on sign-off's extraction of the fourth round's
layout, with the third round's SRAM output margin, its sizing on the
extracted load and its timing repair, and routes again only the nets of
the cells that it changes, their neighbours' and the trunk's wide-rule
nets (910 nets on rebuild-11's layout, eco-28, against 67,374 in the
third round), so far fewer loads move after the repair than in a full
reroute.

Antenna protection
------------------

Every input port has an antenna diode and a buffer fixed at its pin from
the floorplan on, before anything else is placed. A wire of the top that
ends on an input pin therefore meets the diode first, on the pin's own
layer, and no gate of the block stands on the port's net but the buffer.
Along the south edge the diodes (1.44 um wide) stand side by side in the
row nearest the edge, each over its pin, and the buffers (``sg13g2_buf_2``,
2.4 um wide) stand over their pins in the next two rows, alternately. Each
south interface therefore has its own pin pitch of at least 1.44 um:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Interface
     - Pins
     - Pitch
   * - Scan and test (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``)
     - 18
     - 2.40 um
   * - Resets and APB clock (``rst_core_n``, ``pclk``, ``presetn``)
     - 3
     - 4.80 um
   * - Feature input (``feat_valid``, ``feat_data``, ``feat_ready``)
     - 138
     - 1.44 um
   * - APB (``psel`` to ``pslverr``)
     - 81
     - 1.44 um
   * - Track output (``trk_tvalid``, ``trk_tlast``, ``trk_tready``, ``trk_tdata``)
     - 83
     - 4.32 um

No input pin stands under a TopMetal1 supply strap or on the track beside
one. Each strap reaches the rails through a via stack at every other row,
the first just inside the south edge, and its Metal2 pads close the tracks
under it there. On route-12, route-13 and route-14 the one input pin on a
strap's edge track (``feat_data[102]``) reached its buffer on Metal2 and
its diode only on Metal3, round the pad. A pin that would fall there moves
east track by track, so that each interface's pitch is the least distance
between its pins. Outputs, which have no diode, keep their places.

On the west edge each ``pass_in`` pin's diode and buffer stand in the pin's
own row, packed from the edge inward. The port cells, and the port's net
between pin, diode and buffer, are never sized, moved or buffered by a
later step. A clock port's diode joins its net once the tree is built,
because the tree builders take every load of the clock's net, and the
tree's first buffer stands beside the pin. The outputs are buffered by the
placement step.

The flow's antenna check, like sign-off's, reads an SRAM input's gate area
from the SRAM's LEF, but not the metal that the SRAM's own wiring adds to
that gate (``ANTENNAPARTIALMETALAREA``). For an address pin that metal is
8.9 um2 on Metal2, a ratio of 44 on its own. The flow therefore keeps its
own estimate of each SRAM input's ratio with that metal, which is not a
sign-off check. For each routing layer, the estimate divides the metal on
that layer that reaches the pin through that layer and the ones below, the
SRAM's own partial metal included, by the gate area that it reaches. The
gate counts as nothing once a diffusion over 0.16 um2 (a driver or a
diode) is reached. The cumulative ratio on a layer is the sum up to that
layer, and the net's ratio is the highest cumulative ratio on a layer where
no diffusion is reached yet.

The kit allows a cumulative ratio of 200 where no diode joins the gate. On
eco-13 the estimate found 9 SRAM inputs at or over 200 and 31 at or over
150. The fourth ECO round places an antenna diode (``sg13g2_antennanp``)
at each SRAM input whose estimate reaches 150 and routes its net again.
The diode, a few microns from the pin, joins the net on the lowest layers,
before the long wires that charge the gate. The flow's own antenna check
passes these nets even without it, since that check leaves out the SRAM's
own metal and counts diffusion on a net's whole wiring, so the diodes are
a design margin resting on the estimate. The round writes the ratios
before and after to its report. It also reports every input port whose
wiring joins a gate on a lower layer than its diode, and adds no diode
there. The abstract's antenna figures fail ``make views`` on such a port.

Hand-off views
--------------

You write the hand-off views with ``make views`` from the last ECO round's
database. What they contain is given under Hand-off views and Antennas in
the Integration notes. Three of them differ from what the tools give, and
each difference is checked as it is made.

- The abstract's pins get antenna figures, because ``write_abstract_lef``
  gives none. A top's antenna check would otherwise see no gate behind an
  input pin and no diffusion behind any pin, so a long wire of the top
  could charge the gates inside unjudged. Each pin must reach every piece
  of its net (wires, vias and cell pins) through the block's whole wiring.
  Every input pin must reach a port diode (a diffusion over 0.16 um2), and
  every output pin a driver's diffusion. Unused inputs reach the diode
  alone. An input pin whose gate is reached on a lower layer than its
  diffusion fails too, because a wire of the top on that pin's layer would
  charge the gate before the diode joins it.
- The delivered SDC of each mode names the reference pins that the
  sign-off command's helper chose on the final layout, because a chip team
  without that command cannot read an SDC that sources the helper. The
  ports are timed with both SDC files at every corner, and their worst
  setup and hold slacks must be equal.
- The typical and fast models' clocked output arcs are moved down by half
  the spread between the earliest and latest clock-to-output, since
  ``write_timing_model`` writes only the latest and hold is judged on the
  earliest.
