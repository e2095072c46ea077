Global route on the 1.5 die
===========================

Runs place-10, cts-20 and grt-24 to grt-27 built the layout with the die
narrowed to 1,713.60 um (six sites of margin east and west) and each input
port's diode and buffer fixed at its pin before placement. They ran on
cores 8 to 14 beside the clean rebuild, at eight threads.

Placement and clock tree
------------------------

Every port cell stayed where it was fixed: the flow's ``remove_buffers``
before global placement removed none of them (``RSZ-0026 Removed 0
buffers``), and the placement step buffered the 261 outputs only. Scan
stitching found each ``scan_in`` port's buffer and hung its chain on it.

The placement's worst path (-1.701 ns) runs from ``scan_en`` through its
fan-out tree to the scan enables of engine 0's SAD registers. The flow
reads the functional SDC with the test ports free, so it times ``scan_en``
at the core period. Sign-off holds ``scan_en`` at 0 in the functional mode
and times it at 40 ns in shift. The tree now starts at the fixed buffer on
the south edge instead of a buffer that the placer put near its loads. The
repair after the clock tree took setup to -0.040 ns and hold to +0.050 ns
in the flow's own view (cts-19: +0.001 ns and +0.050 ns).

Two tree builders took the clock ports' diodes off the port nets. The core
clock's own tree moved every load of ``clk_core`` into its leaf groups,
and the tree builder for ``pclk`` stopped with ``ODB-0370 Attempt to
disconnect term A of dont_touch instance port_diode_pclk``. The clock
ports' diodes now stand at their pins unjoined until ``clock_repair.tcl``
joins them after the tree.

Global route
------------

::

   [INFO GRT-0096] Final congestion report:
   Metal3          698778        321477           46.01%             1 /  0 /  4
   Metal4          646878        201363           31.13%             0 /  1 /  1
   Metal5         1141250        207772           18.21%             1 /  0 /  7
   Total          3015466        960221           31.84%             2 /  1 / 12
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing gcell was one track over, at the east end of store 2's
channel (x 727 to 792 um, y 1,584 to 1,800 um), at store 1's channel mouth
and over the table block. The total overflow at each report step swung
rather than fell:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow after 10, 15, 20, 25, 30 iterations
     - Result
   * - grt-24
     - as the earlier layouts
     - 33, 74, 53, 16, 8 (12 at the end)
     - GRT-0116
   * - grt-25
     - Metal3 reserve 20% instead of 25%
     - 31, 59, 42, 64, 28 (20 at the end)
     - GRT-0116
   * - grt-26
     - as grt-25, 60 iterations
     - as grt-25, then 7 (35), 7 (40), 5 (45), none by 50
     - no overflow
   * - grt-27
     - as grt-25, core at the old die's place (4.8 um west, 0.96 um east)
     - 11 at the end
     - GRT-0116

The smaller Metal3 reserve did not lift the capacity of the hot gcells
(27 before and after); why was not found. Putting the core back where it stood in the old
die did not help either, so the cause is the new placement's demand at the
channel mouths, not the die's geometry. The earlier layouts needed 12
iterations. The flow now allows 60 congestion iterations
(``GLOBAL_ROUTE_ARGS``) and keeps the 20% Metal3 reserve of grt-26. Its
detailed route and the ECO rounds are judged in the clean rebuild.

Channel mouths held free during global placement
------------------------------------------------

The placement of rebuild-2 (picture of route-12's placement, read by eye)
had logic up to the east end of every store channel, where the overflow
stood. Run grt-32 (cores 7, 13 and 14) placed rebuild-2's synthesis again
with fixed placeholder cells over the last 60 um of each store channel
during global placement (``flow/scripts/mouth_hold.tcl``, 1,290
``sg13g2_buf_16`` placeholders, removed in ``scan_stitch.tcl`` before
legalization), then built the tree and routed globally with the flow's
settings. The global route ended its 30 rounds with 2 tracks of overflow,
against 27 on grt-29:

::

   Metal3          744391        354296           47.60%             0 /  0 /  0
   Metal4          646878        204808           31.66%             0 /  1 /  1
   Metal5         1141250        200141           17.54%             1 /  0 /  1
   Total          3061079        997992           32.60%             1 /  1 /  2

A first try with soft placement blockages over the same areas stopped in
global placement: ``[ERROR GPL-0301] Utilization 256.044 % exceeds
100%``, for the pass-through register's region, into which the placer had
counted the blockages as fixed area (51,209 um2 in a region of 54,432
um2). The placeholders are kept in the flow. Their detailed route and ECO
rounds had not run when this was written.
