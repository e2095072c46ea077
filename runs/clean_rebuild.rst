Clean rebuilds on the 1.5 die
=============================

Each rebuild is one ``make signoff`` in a fresh clone of the named commit,
with ``build/`` a new, empty folder, on cores 0 to 7 at eight threads. A
scout (runs place-10, cts-20, grt-24 to grt-26, route-11 and eco-15) ran
the same flow about half an hour ahead on cores 8 to 14, so that a stage
that failed there could be fixed before the rebuild reached it.

.. list-table::
   :header-rows: 1

   * - Rebuild
     - Commit
     - Reached
     - Why it stopped
   * - (stopped by hand)
     - ``eea072b``, ``aee2573``, ``a64b038``, ``850bbe1``, ``b95981f``
     - synthesis to placement
     - restarted to take fixes that the scout found: the clock ports'
       diodes and the tree builders, the views' generator line, the bad
       inputs of ``check-rejects``, the Metal3 reserve
   * - rebuild-1
     - ``5671af2``
     - global route
     - GRT-0116 after 60 congestion iterations, 53 tracks over (the scout,
       from a placement with the clock ports' diodes joined, had reached
       none)
   * - rebuild-2
     - ``f71da6b``
     - global route, antenna repair
     - stopped by hand after 33 minutes in the antenna repair's reroutes
       (below); its scout twin (same placement, cores 8 to 14) had spent 45
       minutes there

Stage times of rebuild-2, from its stamps and log: synthesis to
floorplan 1 minute, placement 7 minutes, clock tree 4 minutes, first
global route 585 s, ``repair_design`` on the global routes 487 s.

What the rebuilds showed
------------------------

The global route ends with an overflow that swings from iteration to
iteration at the same few channel mouths (run record: global route on the
1.5 die), so the flow now lets it end with up to 100 tracks of overflow.
Rebuild-2's global route ended with 27 tracks in 27 gcells after 30
iterations. The antenna repair that follows inserted 674 diodes and then
did not return: a stack of the scout twin showed it in FastRoute's maze
routing (``GlobalRouter::repairAntennas``, ``updateDirtyRoutes``,
``FastRouteCore::mazeRouteMSMD``), since an incremental route runs 50
congestion rounds unless told otherwise and the overflow never clears. The
incremental routes of the step and of the ECO rounds now run 3 rounds
(``CFM_GRT_INCREMENTAL_ROUNDS``, commit ``198c9f6``).

The scout's first ECO round stopped with ``RSZ-3003 insertBufferAfterDriver:
Failed to insert buffer after driver for net scan_in_6__port``: the sizing
on the extracted load tried to buffer the output of a port buffer, which is
not to be touched. It now buffers that buffer's loads instead (commit
``e3a22c4``). Rebuild-2 was started before that fix, so its ECO rounds
can stop there too.

Run grt-29 took rebuild-2's placement through the global route with the
antenna repair left to the ECO rounds (commit ``f9dd6a9``): the step took
28 minutes (first route 614 s, ``repair_design`` 608 s) and ended with 27
tracks of overflow. Its detailed route (route-12) converged to no
violation in 14 iterations, against 10 on route-10:

::

   violations by iteration: 40084, 10821, 9342, 483, 172, 124, 121, 61, 41, 41, 14, 4, 4, 0

The ECO rounds on it have not run, so whether their incremental global
routes and antenna repairs finish over the overflow is not known.
