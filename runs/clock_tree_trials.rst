Clock tree trials
=================

Trials of the tree step alone, made after eco-10 to find which settings
shorten the clock's insertion delay, for a later rebuild of the tree. Each
trial reran ORFS's ``do-4_1_cts`` on cts-11's placed database
(``3_place.odb`` of the base variant) in a work folder of its own, with a
copy of the repository that changed one setting; none of them is part of
the flow, and none was routed. Each tree was then measured by the
project's clock check (``scripts/check_clock.py``) on its own database,
with the parasitics estimated from placement and the platform's wire
figures, as the check does where no SPEF is given.

The same measure on cts-11's tree (``4_cts.odb``) reads 3.157 ns of
insertion delay and 0.666 ns of skew at the slow corner; the routed and
extracted tree of eco-10 reads 3.140 ns and 0.963 ns with the flow's
extraction. The figures below compare the trials with each other only.
How this estimate relates to the routed tree was not settled: on eco-5's
database a placement estimate read 2.386 ns (see "Clock nets routed round
the memory column"), and the two readings were not reconciled.

=====================================  ======  ==========  =========  =========  =========
Trial                                  Gate    Macro-tree  Slow max   Slow skew  Fast skew
                                       clones  sinks       (ns)       (ns)       (ns)
=====================================  ======  ==========  =========  =========  =========
groups of 16 within 120 um             2,725   2,817       3.251      0.760      0.543
cts-11, groups of 32 within 200 um     1,676   1,768       3.157      0.666      0.521
groups of 64 within 300 um             1,049   1,141       3.402      0.737      0.612
groups of 128 within 400 um            723     815         3.707      0.956      0.694
buffers 800 um apart, branches 200 um  1,676   1,768       3.047      0.641      0.534
=====================================  ======  ==========  =========  =========  =========

The last trial changed ``CTS_BUF_DISTANCE`` and CTS_ARGS' distances from
400 and 100 um to 800 and 200 um; its longest path has 10 buffers above
the gates against cts-11's 11.

Larger gate groups make the tree slower and less balanced: each gate then
drives a deeper tree of its own, behind a gate cell that has one drive
strength (``sg13g2_slgcp_1``). Spacing the upper-layer buffers further
apart saves one level and 0.11 ns, a quarter of what is needed. Smaller
groups (16 within 120 um) give more gates for the macro tree to reach, up
to 12 buffers above them, and a slower tree as well: cts-11's groups are
the best of the three sizes tried.

No trial reaches 2.7 ns. What is left to try, with the tree built again:
a register tree that is not padded to the gated tree's depth by seven
delay buffers at its root, fewer levels between the root and the gates
(for example a trunk of our own on TopMetal1 to a few taps, with the
tree builder run below them), and a leaf level that keeps each tree net
inside one channel of the memory column (see "Clock nets routed round the
memory column").
