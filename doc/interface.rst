Interface specification
=======================

The matcher ``cfm`` takes the features of a stereo camera pair, one frame
at a time, and returns the tracks that close the loop from the current left
image through the previous left, previous right and current right images
back to the start feature. It also carries the chip's 144-bit frame-buffer
write bus from its west edge to its east edge through one register. This
page gives everything that is seen at the ports and registers. You can
verify the block from it without reading the RTL.

The sizing parameter ``QUERIES_PER_BATCH`` (Q) changes neither a port nor a
result. It changes only how many cycles a search takes.

Ports
-----

Every signal is active high unless its name ends in ``_n`` or is
``presetn``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 118 MHz
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     -
     - APB clock, 50 MHz, asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``pass_in[143:0]``
     - in
     - clk_core
     - Frame-buffer write bus from the west neighbour
   * - ``pass_out[143:0]``
     - out
     - clk_core
     - Frame-buffer write bus to the east neighbour
   * - ``feat_valid``
     - in
     - clk_core
     - Feature word valid
   * - ``feat_data[135:0]``
     - in
     - clk_core
     - Feature word
   * - ``feat_ready``
     - out
     - clk_core
     - Feature word accepted when high together with ``feat_valid``
   * - ``trk_tvalid``
     - out
     - clk_core
     - AXI4-Stream TVALID
   * - ``trk_tdata[79:0]``
     - out
     - clk_core
     - AXI4-Stream TDATA, one track beat
   * - ``trk_tlast``
     - out
     - clk_core
     - AXI4-Stream TLAST, last beat of a frame
   * - ``trk_tready``
     - in
     - clk_core
     - AXI4-Stream TREADY
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - pclk
     - APB3 control
   * - ``paddr[11:0]``
     - in
     - pclk
     - APB3 byte address
   * - ``pwdata[31:0]``
     - in
     - pclk
     - APB3 write data
   * - ``prdata[31:0]``
     - out
     - pclk
     - APB3 read data
   * - ``pready``
     - out
     - pclk
     - APB3 ready
   * - ``pslverr``
     - out
     - pclk
     - APB3 error response
   * - ``scan_en``
     - in
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     -
     - Test mode, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     -
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - Scan chain outputs, defined only in shift mode

In functional mode ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.
Every output except ``scan_out`` is driven directly by a flip-flop.

Pass-through
------------

``pass_out`` equals ``pass_in`` of the previous rising edge of
``clk_core`` in every cycle. The 144 flip-flops have no reset and an ungated
clock, so the bus keeps running through both resets and through the reset
synchronizers' delays. The bus has no handshake.

Clocks and resets
-----------------

Each reset is asserted and released through a two-stage synchronizer in its
own clock domain. The synchronizer's flip-flops have no reset and sample the
reset pin in every cycle. The domain enters reset on the second or third
rising edge of its clock after the pin falls, and leaves it on the second or
third rising edge after the pin rises. Every flip-flop of the domain except
the reset and crossing synchronizers, the held registers of the settings
and status transfers and the pass-through is reset by the synchronizer's
output. Outputs therefore change only on clock edges,
also when a reset is asserted. In ``test_mode`` the synchronizers are
bypassed and the pins reset their domains directly.

Both clocks must run while either reset is low. Each reset must stay low for
at least 10 cycles of ``pclk`` and 24 cycles of ``clk_core`` (200 ns at the
specified frequencies). This covers the synchronizer in its own domain and
the round trip of the crossing handshakes in the other domain, so that no
request that the other domain has seen before the reset is still on its way
when the reset ends.

While both resets are high, either clock may stop. The block goes on when
it restarts, and the 500 ns figures count only time in which both clocks
run.

The two resets are independent. Either one can be asserted alone at any
time, and in any order with the other.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - ``rst_core_n`` alone
     - ``presetn`` alone
   * - Pass-through
     - Runs on
     - Runs on
   * - Feature input
     - ``feat_ready`` low in reset. Then stores are cleared (512 cycles)
       and settings are awaited before ``feat_ready`` rises.
     - Runs on, the frame in progress completes
   * - Search and track output
     - Abandoned. ``trk_tvalid`` low in reset. The first beat after the
       reset is a closing beat.
     - Run on, with the threshold sampled at the next end of frame
   * - Frame parity, frame and drop counters
     - Restart at 0
     - Unchanged
   * - Core copy of the settings
     - Lost. The next settings transfer brings the APB value again.
     - Replaced by the reset values of the registers at the next transfer
   * - APB registers
     - Unchanged. ``STATUS`` and ``DROPS`` show the core's reset state after
       the next status transfer.
     - Return to their reset values. ``pready`` low in reset.

Feature input
-------------

A feature word is transferred on a rising edge of ``clk_core`` where
``feat_valid`` and ``feat_ready`` are both high. ``feat_data`` and
``feat_valid`` may change only after a transfer or while ``feat_valid`` is
low. Samples are signed two's complement, saturated by the detector to the
range -64 to 63.

.. list-table:: Feature word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 111:0
     - samples
     - 16 Sobel samples, sample i in bits 7i+6:7i
   * - 121:112
     - u
     - Column, 0 to 1023
   * - 130:122
     - v
     - Row, 0 to 511
   * - 133:131
     - class
     - Feature class 0 to 6. Class 7 marks a word that carries no feature.
   * - 134
     - side
     - 0 for the left image, 1 for the right image
   * - 135
     - end of frame
     - Set on the last word of the frame

Left and right features arrive on the one port, in any order. The bucket of
a feature is (v / 64) x 16 + u / 64, so an image has 8 rows of 16 buckets.
Each bucket takes at most four features of each side, in slots 0 to 3 in
arrival order, and the record address is bucket x 4 + slot. A further
feature of a full bucket is dropped and counted in the drop counter of its
side.

A word of class 7 is never stored or counted, whatever its other fields
hold. With bit 135 set it ends the frame, so a detector that finds no
feature in a frame sends a single class 7 word with bit 135 set. Without bit
135 it is ignored. The end-of-frame bit ends the frame also when its own
feature is dropped.

``feat_ready`` is high while the block accepts the features of a frame. It
falls in the cycle after the end-of-frame word is transferred, and rises
again when the search, the track assembly and the clearing of the two
oldest stores are done, at most 9,200 cycles later at Q = 4 with
``trk_tready`` high. While ``trk_tready`` is held low, the track assembly
goes on until its output buffer is full (16 beats besides the one on the
port), and ``feat_ready`` stays low until the assembly finishes. After a
core reset ``feat_ready`` rises 513 cycles after the core leaves reset,
once all four stores are cleared, or later if the core holds no settings
word by then. A word that the detector holds on the port through a core
reset is then taken as the first word of a new frame, and the frame that
the reset cut short is abandoned.

Frame sequence
--------------

The block holds four feature stores. Stores 0 and 2 hold left images,
stores 1 and 3 right images. A parity bit p, 0 after a core reset, selects
the current stores: the current left image goes to store 2p and the current
right image to store 2p + 1. The other two stores hold the previous frame.

1. Accept. The writer stores the frame's features into the current stores.
2. Search. At the end-of-frame transfer the threshold register is sampled,
   and the four engines search at the same time. Engine k writes match
   table k.
3. Track assembly. Every address of the current left store is followed
   around the loop, and each closed loop is sent as a track beat. A closing
   beat follows the last track beat.
4. Clearing. The valid bit of every record of the two previous stores is
   cleared, and p toggles. The block then accepts the next frame.

The first frame after a core reset finds empty previous stores, so its
output is a closing beat alone.

Matching
--------

Store record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 111:0
     - samples
   * - 117:112
     - u mod 64
   * - 123:118
     - v mod 64
   * - 126:124
     - class
   * - 127
     - valid

The full position of a record follows from its address a: the bucket is
a / 4, its row r = bucket / 16 and column c = bucket mod 16, so u = 64c + (u
mod 64) and v = 64r + (v mod 64).

Engines and windows
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 54

   * - Engine
     - Queries from
     - Candidates from
     - Window of a query at (u, v) in bucket row r, column c
   * - 0
     - current left
     - previous left
     - Temporal: candidate bucket row within r - 1 to r + 1 and column
       within c - 2 to c + 2
   * - 1
     - previous left
     - previous right
     - Stereo: candidate v within v - 2 to v + 2, candidate u within
       u - 255 to u
   * - 2
     - previous right
     - current right
     - Temporal, as engine 0
   * - 3
     - current right
     - current left
     - Stereo: candidate v within v - 2 to v + 2, candidate u within u to
       u + 255

A query considers a candidate when both records are valid, their classes
are equal and the candidate lies in the query's window. The SAD of a pair
is the sum over the 16 samples of the absolute difference, at most 2,032.
The best candidate is the one of least SAD, and of equal SADs the one at the
lowest address. The query's match is found when it considered at least one
candidate and the best SAD is at most the threshold that was sampled at the
end of frame.

Match table
~~~~~~~~~~~

Engine k writes the entry of each valid query of its query store into match
table k, at the query's record address. Bits 8:0 hold the best candidate's
address, bit 9 is the found bit, and bits 15:10 are 0. An entry whose found
bit is 0 holds an undefined address. Entries of invalid records are not
written and are never used.

Tracks
~~~~~~

For each address f of the current left store, in ascending order, the
assembler reads a = T0[f], b = T1[a], c = T2[b] and d = T3[c], where Tk is
match table k. The loop closes when record f is valid, the four entries are
found and d = f. Each closed loop gives one track beat.

Track output
------------

The output is an AXI4-Stream master without TKEEP, TSTRB, TID or TUSER. A
beat is transferred on a rising edge of ``clk_core`` where ``trk_tvalid`` and
``trk_tready`` are both high. Once ``trk_tvalid`` is high, it and the beat
stay unchanged until the transfer, except at a core reset.

.. list-table:: Track beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 9:0, 18:10
     - u and v of current left record f
   * - 28:19, 37:29
     - u and v of previous left record a
   * - 47:38, 56:48
     - u and v of previous right record b
   * - 66:57, 75:67
     - u and v of current right record c
   * - 78:76
     - class of record f
   * - 79
     - no track in this beat

Each frame sends its track beats with ``trk_tlast`` low, and then one
closing beat, with bit 79 and ``trk_tlast`` set and bits 78:0 zero. A frame
without tracks therefore sends the closing beat alone, and every frame ends
with exactly one TLAST.

A core reset drops ``trk_tvalid`` on a clock edge and abandons the beats of
the frame in progress. The first beat after every core reset is a closing
beat, offered on the second rising edge of ``clk_core`` after the core
leaves reset, so that a receiver that was in the middle of a frame sees it
ended. A receiver that counts frames sees one empty frame for each core
reset, or one for resets that follow each other before it takes the
closing beat.

While ``trk_tvalid`` is low, ``trk_tdata`` and ``trk_tlast`` keep the last
beat sent, and are zero after a core reset until the first beat.

Registers
---------

The register block is an APB3 slave on ``pclk``. Every transfer takes a
setup cycle and one access cycle: ``pready`` is high whenever the APB
domain is out of reset, and low while it is in reset. ``pslverr`` is valid
in the access cycle of every transfer, and ``prdata`` in the access cycle of
a read. Outside these cycles, and through writes in the case of ``prdata``,
they keep their last value. Both are zero after ``presetn``. The address is
decoded from ``paddr[11:2]``. A transfer that is open while the APB domain
is in reset waits with ``pready`` low and completes normally after the
reset.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Offset
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ``THRESHOLD``
     - RW
     - 0x0000_07FF
     - 10:0 match threshold. Bits 31:11 read 0.
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - 0 core holds a settings word, 1 core accepts features
       (``feat_ready``), 15:2 zero, 31:16 frames ended since the core reset
       (wraps)
   * - 0x008
     - ``DROPS``
     - RO
     - 0
     - 15:0 left and 31:16 right features dropped in the last frame that
       ended, each saturating at 0xFFFF

A read of any other offset returns 0 with ``pslverr`` high. A write to
``STATUS``, ``DROPS`` or any other offset changes nothing and ends with
``pslverr`` high. A write to ``THRESHOLD`` keeps bits 10:0 of ``pwdata``.

``STATUS`` and ``DROPS`` are copies of the core's status that are renewed
by the status transfer below, at least every 500 ns while both domains are
out of reset. A frame's drop counts reach ``DROPS`` within 500 ns of its
end-of-frame transfer. The status word is taken in one core cycle. The
frame and drop counts of a frame change two cycles after ``feat_ready``
falls at its end-of-frame transfer.

Settings and status transfers
-----------------------------

Settings cross from ``pclk`` to the core, and status from the core to
``pclk``, each by a four-phase request and acknowledge handshake on a held
data register. The two handshakes run continuously, one transfer after the
other, so that each side receives a fresh copy about every 200 ns without
being told that the other side was reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Step
     - Sending side
     - Receiving side
   * - 1
     - Waits until its synchronized acknowledge is low, then loads the held
       register and raises the request in the next cycle
     -
   * - 2
     -
     - On a synchronized request with acknowledge low, copies the held
       register and raises the acknowledge
   * - 3
     - On the synchronized acknowledge, lowers the request
     -
   * - 4
     -
     - On the synchronized request low, lowers the acknowledge

The held registers have no reset and change only in step 1, while no
request is open. The request and acknowledge flip-flops are reset in their
own domains, and their synchronizers are not. A reset in the middle of a
transfer therefore either lets the transfer finish with the held value, or
abandons it and starts a new one, and the receiving side never copies a
held register that is changing.

The settings word is ``THRESHOLD[10:0]``. The core holds no settings word
after a core reset, and gets one from the first transfer after it. A write
to ``THRESHOLD`` reaches the core within 500 ns, and a search uses the value
that the core holds at its end-of-frame transfer.

The status word holds the ``STATUS`` bits 1:0, the frame count and the two
drop counts of the last frame that ended.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Query load and candidate read on one store in the same cycle
     - The query load is served. The candidate read waits one cycle. Results
       do not depend on the order.
   * - Feature writes and store clearing
     - Never meet, since ``feat_ready`` is low while stores are cleared.
   * - Search and track assembly on stores and match tables
     - Never meet. The assembly starts when the four engines have written
       their last entries.
   * - Track assembly and output backpressure
     - The assembly pauses while its output buffer is full. No beat is
       lost or reordered.
   * - Next frame and a previous frame's unsent beats
     - Features of the next frame may be accepted while beats of the
       previous frame wait in the output buffer. Beats leave in frame order.
   * - APB write to ``THRESHOLD`` and a settings transfer
     - The transfer carries either the old or the new value, and the next
       transfer carries the new value.
   * - APB read of ``STATUS`` or ``DROPS`` and a status transfer
     - The read returns the whole old or the whole new register.
   * - A reset and a transfer of the other domain
     - See Settings and status transfers.
   * - Core reset and a track beat
     - The beat is abandoned, and a closing beat follows the reset.
   * - Feature of a full bucket carrying end of frame
     - The feature is dropped and counted, and the frame ends.

Scan and test
-------------

In shift mode both clocks run at 25 MHz in phase, ``scan_en`` and
``test_mode`` are 1, and eight balanced chains shift from ``scan_in[i]`` to
``scan_out[i]``. The chains hold every flip-flop, the pass-through included.
In ``test_mode`` the reset synchronizers are bypassed, and ``scan_en``
enables every clock gate. The SRAMs are disabled while ``scan_en`` is 1.
