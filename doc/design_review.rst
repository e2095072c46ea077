Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each row below is a case that broke the
plan, the change that followed and what covers it now. Rows 11 and 12 come
from a second reading of the plan and the requirements. Row 13 comes from
the first detailed routes, which changed the floorplan, rows 14 to 16
from a review of the changed floorplan against the requirements, and rows
17 to 21 from a review of the block as built at commit 367c62b. Bench runs are named
by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The SRAMs power up with random records, about half marked valid, so
       the first two frames match against them and send false tracks. A
       core reset during a search skipped that frame's clearing, so stale
       records survived into the next frame.
     - high
     - Every core reset clears all four stores (512 cycles, bit mask) with
       ``feat_ready`` low, and the parity restarts at 0. SRAM enables are
       off in shift.
     - ``test=phases``, started from random SRAM contents with a core reset in each phase, and ``test=settings`` and ``test=resets`` from random starts
   * - 2
     - The pass-through flops were reset with the core, so a core reset of
       one copy zeroed the chip's bus for the copies east of it.
     - high
     - The pass-through flops have no reset and an ungated clock, and stay
       on the scan chains.
     - The pass-through monitor of every bench run, which checks
       ``pass_out`` in every cycle through both resets
   * - 3
     - ``presetn`` just before the core captured a new threshold cleared the
       held word inside the capture window. A core reset alone put the
       core's copy back to its default while the register still read the
       written value.
     - medium
     - Held data registers have no reset and change only while no request
       is open. The transfers run continuously, so the whole settings word
       reaches the core again after either reset. The core accepts no
       feature until it holds a settings word.
     - ``test=settings``, each reset alone and both together at 48 offsets across a transfer, then a read-back and a probe frame
   * - 4
     - A core reset during the track output dropped ``trk_tvalid`` in the
       middle of a frame without TLAST, so the receiver merged two frames.
     - medium
     - Bit 79 marks a beat without a track. Every frame ends with such a
       closing beat carrying TLAST, and the first beat after a core reset is
       one too.
     - ``test=output``, a core reset before each beat with ``trk_tready`` held low and after each beat while streaming
   * - 5
     - The query registers were reloaded while the last candidates of a
       batch were still in the lanes, so those candidates were scored
       against the next batch and the match writer saw its valid bits.
     - medium
     - Each lane copies its result at batch end. Queries load only after the
       last candidate has left the lanes' first stage.
     - ``test=buckets``, and the model comparison of every track
   * - 6
     - With the threshold at its maximum, a query whose window held no valid
       record of its class was marked found with a stale address, and a
       loop could close by accident.
     - medium
     - A match is found only if the lane considered at least one candidate.
       The threshold register is 11 bits.
     - ``test=buckets``, an isolated start feature with the threshold at 0x7FF
   * - 7
     - Four match tables in one row are 947 um wide, wider than the logic
       column (774 um), and two facing rows do not fit the south band under
       the memory column.
     - high
     - The tables stand at the south end of the logic column as two rows of
       two. The floorplan script checks the stacked heights against the
       derived outline.
     - The floorplan stage of the flow, and ``make check-floorplan``
   * - 8
     - 144 pass-through pins on Metal5 need 69 um of edge at the 0.48 um
       pitch, more than a 50 um channel.
     - medium
     - The channel is 70 um, and the pins are split 72 on Metal3 and 72 on
       Metal5 at the same offsets on both edges, with the Metal5 straps out
       of the bus band.
     - ``make check-floorplan`` on the placed layout
   * - 9
     - SRAM input hold at the slow corner is 1.02 to 1.16 ns. An early SRAM
       clock recovers only about 0.36 ns after OCV, leaving about -0.5 ns on
       every SRAM input.
     - medium
     - One delay cell per SRAM input is budgeted in the store channels, and
       the SRAM clock slew is held near 0.2 ns.
     - Hold in the whole sign-off runs on the ECO rounds' layouts: every
       SRAM input meets it at every corner and mode (eco-7 to eco-10 and
       eco-13 and eco-14), and on rebuild-14 every endpoint meets it (worst
       +0.048 ns). The SRAM clock slew is at most 0.065 ns at the slow
       corner on rebuild-14, sharper than planned (``make check-clock``)
   * - 10
     - The outline was taken from the Q = 4 netlist, but Q may rise to 5 or
       6 later, which puts the start utilization at about 56 or 59%. The
       union windows keep Q = 5 and 6 above 40,000 / Q.
     - low
     - The outline is sized on the chosen Q's netlist. Q leaves 4 only if
       the bench measures that Q within 40,000 / Q.
     - Cell count and ``track_latency_cycles`` in the run table
   * - 11
     - A frame in which the detector finds no feature could not be ended,
       since every word was a feature and the end of frame rode on the last
       one. A filler word would have been stored and matched.
     - medium
     - Class 7 marks a word without a feature. It is never stored or
       counted, and with bit 135 set it ends the frame.
     - ``test=buckets``, a frame of one class 7 word with bit 135, and class 7 fillers inside a frame
   * - 12
     - The resets were asserted asynchronously. A core reset falling late
       in a cycle cleared ``feat_ready`` after the detector's sampling
       window, and the data input of the ``trk_tvalid`` register changed
       asynchronously too, so neighbours could disagree or go metastable.
       Static timing does not time that path.
     - medium
     - Both edges of each reset pass the two-stage synchronizer of its
       domain, and every functional reset comes from its output, bypassed
       only in ``test_mode``. The minimum reset length covers the extra
       cycles.
     - The monitor of every bench run that fails when a core or APB output changes away from its clock edge, with resets at their minimum length in ``test=settings`` and ``test=resets``, and recovery and removal timing of the synchronized
       resets
   * - 13
     - With 70 um channels and the south band under the whole width, the
       writer and engine 2 were placed under the memory column. Their buses
       to the stores crossed the south strips on TopMetal1, the only free
       vertical layer over an SRAM, where 156 nets met about 146 usable
       tracks, and the detailed route stalled at 8,582 violations.
     - high
     - The memory column spans the core's height with five channels of
       206.42 um, and the south band lies under the logic column only. The
       TopMetal1 tracks lie at the layer's 3.28 um wire pitch, so that the
       global router counts only wires that fit.
     - The flow's global route without overflow, and the detailed route and
       DRC of the whole sign-off run
   * - 14
     - Channels 1 and 3 open beside the match tables, so a table block
       against the memory column would close their mouths to Metal1 to
       Metal4, and the engines that read stores 1 and 3 cannot stand beside
       those channels.
     - medium
     - The table block is centred in the logic column, 220 um east of the
       memory column. The specification no longer places the engines
       beside their stores.
     - ``make check-floorplan`` holds the tables at least 100 um east of
       the column
   * - 15
     - The clock pin is about 3.4 mm of wire from the north corners, not
       3.1 mm. With the platform's wire figures a repeated trunk takes about
       0.45 ns a mm and the tree misses 2.7 ns.
     - medium
     - The flow builds the core clock's tree itself, with the same number
       of buffers on every path, repeaters on the upper levels' long nets
       and its top south of the table SRAMs, and each ECO round balances
       it on sign-off's extraction.
     - ``make check-clock`` on the final layout: on the old die 2.488 ns
       and 0.439 ns at the slow corner (eco-14); on the 1.5 die
       2.909 ns and 0.471 ns at the slow corner, 1.438 ns and
       0.328 ns at the fast corner (rebuild-14), so the insertion delay
       is not met (row 21).
   * - 16
     - The die is 2,570.40 / 1,717.44 = 1.4966 times as tall as wide, while
       the core is 1.5006. The requirement names the outline.
     - low
     - Closed by row 17.
     - ``make check-outline``
   * - 17
     - The die is 1,717.44 x 2,570.40 um (1.4966), while the chip reserves
       a rectangle 1.5 times as tall as wide for each copy, and the four
       copies abut on it.
     - high
     - The die margin east and west is six sites, so the frozen core sits
       in a die of 1,713.60 x 2,570.40 um, exactly 1.5 (3,570 sites by 680
       rows), 4,404,637 um2 against the specification's 4,405,000 um2.
     - ``make check-outline`` holds the die's width to its height over 1.5
       within one site and fails on a die eight sites wider, the bad input
       of ``make check-rejects``; sign-off's ``die_area_um2`` goal
       (4,404,637 um2 on rebuild-14)
   * - 18
     - On nine inputs the block's wiring reached a gate on a lower layer
       than any diode, and a top's antenna checker that reads the LEF's
       largest figure would not see it. The pins stood at 1.44 um, and the
       placer filled the south rows with each input's buffer, diode and
       delay cell, so later diodes landed off the wire.
     - high
     - Each input's diode and buffer are fixed at its pin before global
       placement, the diode nearest the edge, and nothing may size, move or
       buffer them or the port's net. Each south interface names its pin
       pitch. The second-diode round is gone.
     - The abstract's antenna figures in ``make views``, which fail on an
       input whose gate is reached below its diode. On the routed layouts
       route-12 and route-13 (no ECO round), 611 of the 612 pins pass and
       ``feat_data[102]`` fails: its buffer's gate is reached on Metal2 and
       its diode on Metal3, round a supply strap's via pad on the pin's
       track. With input pins clear of the straps, the views of rebuild-8
       and rebuild-14 show none (612 pins)
   * - 19
     - The stricter antenna reading ran an edited copy of the kit's antenna
       deck by hand, outside sign-off.
     - medium
     - The reading is gone from the results and the flow. Sign-off's
       antenna check is the antenna sign-off. It leaves out the SRAMs' own
       metal behind their inputs, which stands as a ``tool:`` row in the
       pending list, and the project's estimate of that metal decides the
       diodes at SRAM inputs as a design margin.
     - Sign-off's ``antenna`` check, and the fourth ECO round's report of
       the estimate
   * - 20
     - Nothing on record showed what limits the clock on the signed-off
       layout.
     - medium
     - The five worst setup paths (slow corner) and hold paths (fast
       corner) of each mode are kept from the final sign-off, with the
       units that they pass through.
     - ``runs/worst_paths.txt``, from rebuild-14's whole sign-off by
       ``scripts/worst_paths.py``, and what a faster speed grade must change
       first in the record of rebuild-14
   * - 21
     - The tree's insertion delay (2.488 ns against 2.7 ns) rested on a
       balance done on the placement estimate, with 0.21 ns left.
     - medium
     - Insertion delay and skew are reported at every stage of the flow,
       on sign-off's extraction where a round has one.
     - ``make clock-stages`` in ``make signoff`` (rebuild-14's table in its
       record). The rounds balance the tree on the routed extraction: on
       rebuild-14 the skew went from 1.123 ns after the detailed route
       to 0.471 ns after the rounds at the slow corner, while the
       insertion delay stayed over 2.7 ns (2.909 ns), behind a trunk
       net that routes round the table SRAMs; not met (open, pending row
       ``clock``)

The north corners of the die are about 3.4 mm of wire from the clock pin,
and a stock tree may come close to the 2.7 ns insertion limit. The tree
builder's tree missed it (3.140 ns on eco-10). The flow's own tree met it
on the old die (2.488 ns on eco-14) and misses it on the 1.5 die
(2.909 ns on rebuild-14).
