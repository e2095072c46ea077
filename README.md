# Burgdorf-CFM circular stereo-temporal feature matcher

`cfm` matches image features around a loop of four images of one stereo
camera pair (current left, previous left, previous right, current right) and
sends a track whenever the loop closes on its start feature. It is hardened
as an arrayable macro in IHP SG13G2 at a 118 MHz core clock, with eight
512x64 SRAMs for the feature stores and four 512x16 SRAMs for the match
tables. Four copies abut west to east on the chip, and each carries the
chip's 144-bit frame-buffer write bus through one register.

<img src="doc/images/cfm_final.png" width="240" alt="Final layout">

*Layout of the last signed-off block (old die), run `eco-14` (`make picture`, drawn by `scripts/layout_picture.py`):
SRAM column over the full height on the west, engines 0 to 3 in red, orange, yellow and green,
stores' registers in cyan, crossbar in blue, writer in teal, tracker in
pink, pass-through flops in white.*

**The block is not signed off at this commit.** The flow builds a die of
exactly 1.5 times as tall as wide (1,713.60 x 2,570.40 um) and fixes each
input's antenna diode and buffer at its pin before placement. One `make
signoff` from an empty build folder (rebuild-7, commit `83175d8`) ran
synthesis to the second ECO round in 2 h 22 min, with a global route
free of overflow and every round's detailed route converging; a scout
running the same flow an hour ahead (runs `eco-20`, `eco-23`) took it
through all four ECO rounds, the views, the whole sign-off and the own
checks. That sign-off failed (`runs/clean_rebuild.rst`) on three faults
of the ECO rounds, each now fixed at its cause: the fourth round's
incremental route cut 104 clock trunk nets (LVS, routing, DRC), the
rounds timed the inputs against a stale reference register (hold down to
-0.187 ns), and one SRAM output's wire grew 45% in the third round's
reroute. With the fixes, the scout's third and fourth rounds again
(`eco-25`) passed every design check of a whole sign-off (29 checks;
setup +0.176 ns, hold +0.016 ns), failing only `record`, which compared
it with another scout run's figures. No clean rebuild has yet run on the
fixed flow. The core clock's insertion delay stays over 2.7 ns (2.845 ns
on `eco-25`, pending row `clock`), behind trunk nets that detour round the
table SRAMs (`runs/clock_trunk_wires.rst`). See Status.

The table below gives the last layout that was signed off, built by commit
`2de9758` on the old die of 1,717.44 x 2,570.40 um (runs `cts-19`,
`grt-23`, `route-10` and `eco-11` to `eco-14` in `runs/`), where the whole
sign-off (`signoff run signoff/cfm.toml`, both modes, slow, typical and
fast corners) ended in **SIGNOFF PASS** with 29 checks passing and every
own check passed. Those figures do not describe the layout that this
commit builds.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 8.47 ns | met, worst setup slack +0.275 ns, extracted, 5% OCV, 0.25 ns uncertainty | sign-off on eco-14 |
| Hold, every corner and mode | no negative slack | met, worst +0.045 ns at the fast corner in the shift mode, +0.066 ns in the functional mode | sign-off on eco-14 |
| Track latency, 512 features per image, Q = 4 | 10,000 cycles | 8,069 cycles | bench `test=workload` |
| Pass-through latency | exactly one cycle | one cycle in every cycle of every bench run, through both resets | bench, all runs |
| Cells | about 32,000 | 45,447 logic cells after synthesis; 66,309 placed cells with buffers, clock tree, 2,894 cloned clock gates, diodes and taps, 1.4445 mm2 | sign-off on eco-14 |
| Utilization at start | 53% | 52.97% at the floorplan | place-9 |
| Outline, frozen | 1.5 times as tall as wide | die 1,717.44 x 2,570.40 um (1.4966), core 1,707.84 x 2,562.84 um (1.5006); this commit's floorplan: die 1,713.60 x 2,570.40 um (1.5000), 4,404,637 um2 against the goal of 4,405,000 um2 | `make check-outline` on eco-14; on `place-10` for this commit |
| Core clock insertion delay | 2.7 ns | met: 2.488 ns at the slow corner, 1.272 ns at the fast corner, in both modes | `make check-clock` on eco-14 |
| Core clock skew | 0.6 ns | met: 0.439 ns slow, 0.307 ns fast | `make check-clock` on eco-14 |
| SRAM clock pins | at the early end of the skew window, slew held near 0.2 ns | 2.107 to 2.233 ns against 2.049 to 2.488 ns for the other sinks at the slow corner; slew at most 0.059 ns, sharper than the plan's figure | `make check-clock` on eco-14 |
| Static IR drop | 3% per rail | 0.162% (1.94 mV) on VSS and 0.090% (1.08 mV) on VDD at 128.5 mW on the workload, with every TopMetal1 supply pin taken as ideal | sign-off on eco-14 |
| Layers | Metal1 to TopMetal1 | no TopMetal2 shape in the GDS | `make check-tm2` on eco-14 |
| Pin match, east to west | same offsets and layers | 144 pairs equal | `make check-pins` on eco-14 |
| Liberty models | within 3% of the block's own timing | every figure within 3%: worst 2.51% (slow), 1.65% (typical), 1.98% (fast; the typical and fast models with the clocked outputs centred between earliest and latest) | `make check-model` on eco-14 |
| DRC and LVS | clean | clean, with the SRAMs as the kit's black boxes; sign-off does not check density | sign-off on eco-14 |
| Antennas | the kit's rules | sign-off's antenna check passes; it leaves out the SRAMs' own metal behind their inputs, where the project's estimate stands in (pending row `antenna-sram`) | sign-off on eco-14 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | sign-off |

The block is one level, so its flat timing is the level's own timing, as
sign-off measures it. The run table and the records of decisive runs are
in `runs/`.

## Using the repository

You need the tools installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
its built-in slang front end, OpenROAD, Verilator, Python 3 and the IHP
SG13G2 kit in `$PDK_ROOT`.

The test command, run by continuous integration, is:

    make ci

It runs the model's self-test and compares the committed test cases with
freshly generated ones, then `signoff run signoff/cfm.toml --only
lock,design,bench,coverage,mutants`. Beside it, the flow runs through
placement (`make place`), failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply.
`make check-floorplan` then holds the placed design to the floorplan and
scan targets, and `signoff run --early` judges the constraints on the
placed database.

| Target | What it does |
|---|---|
| `make bench` | builds the bench with Verilator and runs its seven runs |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stages through placement, into `build/flow` |
| `make cts`, `make grt`, `make route`, `make eco`, `make eco2`, `make eco3`, `make eco4` | clock tree, global route, detailed route with fill and GDS, the three repair rounds on the routed database (settings in `flow/eco.mk`, `flow/eco2.mk` and `flow/eco3.mk`) and the antenna diode round (`flow/eco4.mk`) |
| `make check-floorplan` | floorplan, pin and scan checks on the placed database |
| `make check-pins`, `check-scan`, `check-xsim`, `check-clock`, `check-outline`, `check-tm2`, `check-model` | the project's own checks beside sign-off |
| `make check-rejects` | shows each own check failing on a bad input |
| `make views`, `make check-model` | hand-off views in `build/views`, and each Liberty model against the block's own timing |
| `make clock-stages` | the core clock's insertion delay and skew at every stage of the flow |
| `make signoff` | rebuilds through the fourth ECO round and the views, then runs the whole sign-off (recording its figures) with every own check beside it |
| `make picture` | the layout picture above |

## Documents

- `doc/specification.rst`: the plan, with units, budgets, floorplan and clocking
- `doc/interface.rst`: ports, records, registers, resets and ordering rules
- `doc/constraints.rst`: budgets, drivers, loads and timing exceptions
- `doc/integration.rst`: how to place and connect the copies
- `doc/design_review.rst`: the review's findings and what covers them

## Status

The RTL is frozen (see the specification, section RTL freeze). An RTL change
now needs a reason from a report, a review finding or a failing test.

Closed:

- Specification, interface specification, reference model and generated
  cases; full-size RTL of every unit at Q = 4, with the bench's seven runs
  passing, 100% line and branch coverage (in CI) and the mutant bars met
- Constraints for the `func` and `shift` modes, with drivers and loads per
  interface
- Floorplan: the memory column over the core's full height, the die of
  exactly 1.5 times as tall as wide around the frozen core (`make
  check-outline` holds the die's width to its height over 1.5 within one
  site; on a die eight sites wider, the bad input that `make check-rejects`
  builds, it failed when run by hand on `place-10`'s floorplan), pins with a pitch
  for each south interface and inputs clear of the TopMetal1 straps'
  tracks (`place-11`), and each input's antenna diode and buffer fixed
  at its pin before placement (`flow/scripts/port_cells.tcl`, specification
  section Antenna protection)
- Scan replacement and eight balanced chains with lockup latches; the
  core clock's own tree (`flow/scripts/clock_trunk.tcl`); global and
  detailed route; three ECO rounds on sign-off's extraction and a fourth
  that puts a diode at each SRAM input that the project's estimate of the
  SRAM's own metal reads at 150 or more (specification, sections Clock
  tree, Routing, ECO rounds and Antenna protection)
- The store channels' mouths held free during global placement (global
  route overflow 27 to 2 tracks, `grt-32`; the detailed route of `route-14`
  converged in 9 iterations against 14), and the clock trunk's nets on a
  wide rule from the detailed route on (specification, sections Floorplan
  and Routing)
- The last signed-off layout, eco-14 of commit `2de9758` (old die): whole
  sign-off SIGNOFF PASS with 29 checks, every own check passing
  (`runs/signoff_runs.rst`, `runs/antenna_diodes.rst`)
- `make signoff` rebuilds through the fourth ECO round, writes the
  hand-off views, and runs the whole sign-off with `--record` and beside
  it every own check, with `make clock-stages` (insertion delay and skew
  at every stage); `scripts/worst_paths.py` keeps the worst setup and hold
  paths of a sign-off run
- On the new die the four ECO rounds run through on the routed block of
  the clean flow, each repair round's full reroute converging in 8 to 10
  iterations (`eco-20`, `eco-23`), and the own checks pins, scan, xsim,
  outline, floorplan, tm2 and model pass on their result
- Hand-off views (`make views`), with per-layer antenna figures in the
  abstract, which now fail on an input whose gate is reached below its
  diode, and each view starting with a line that names its generator
- The design review's rows 17 to 21 (findings on the block as built at
  `367c62b`), each with what covers it

Open:

- No `make signoff` from an empty build folder has run to its end, so the
  block is not signed off at this commit and release 1.0 is not made.
  Rebuild-7 (commit `83175d8`) was stopped in its third ECO round when
  its scout's whole sign-off (`eco-23`) failed on faults that the rebuild
  would have met as well; those faults are fixed (below), and the next
  rebuild starts on the fixed flow. A clean rebuild takes about 4 h 30 min
  on eight threads: about 50 minutes to the routed block, 40 to 50
  minutes for each of the three repair rounds, which route every net
  again, 20 for the diode round, then the views and the whole sign-off
  (53 minutes) with the own checks beside it.
- The ECO rounds' faults found by `eco-23` and their fixes: the fourth
  round's incremental route cut 104 of the clock trunk's wide-rule nets
  to zero-length points (103 LVS opens, DRC minimum-area violations), and
  now routes every wide-rule net again (`eco-24`: LVS, routing and
  antenna pass); the rounds timed the input ports against the reference
  register chosen on the tree as built, while sign-off chooses on the
  balanced tree (159 inputs missing hold by up to 0.134 ns at the fast
  corner), and now read the constraints again after the balance; the
  third round now buffers SRAM outputs from 70% of their load limit,
  since `u_table0`'s `A_DOUT[0]` went from 50.3 to 73.0 fF of wire in that
  round's reroute. An incremental reroute of only the changed nets still
  stops with DRT-1231 on an unchanged cell (`eco-21`, `eco-22`), so every
  repair round routes all nets again.
- The core clock's insertion delay on the routed extraction: 2.872 ns and
  1.123 ns of skew at the slow corner on `route-15` before any ECO round,
  against 2.7 ns and 0.6 ns; the rounds' balance meets the skew, and
  after all four rounds of the fixed flow (`eco-25`) the own clock check
  reads 2.845 ns (miss) and 0.450 ns at the slow corner, 1.434 ns and
  0.331 ns at the fast corner (pending row `clock`). The
  latest registers hang below `clktree_2_2`, whose net routes 2,699 um
  round the table SRAMs; its global route detours already in the first
  pass and uses almost no TopMetal1, the only vertical layer across the
  SRAMs (`grt-34`). Tried and not kept: trunk on Metal5/TopMetal1 only
  (`grt-30`), wide rule before the global route (`grt-31`), tree nodes
  kept out of the whole table block (`route-16`). A trunk that crosses the
  tables on TopMetal1 has not been tried.
- The abstract's antenna figures after all four ECO rounds show no
  exposed input (`eco-23`'s views); not yet read on a clean rebuild.
- The worst paths of the signed-off layout and the views of a release are
  not yet made from a clean rebuild, so the abstract and the models are
  not committed and `[[rebuilt]]` names none.
- Sign-off's antenna check leaves out the SRAMs' own metal behind their
  inputs (pending row `antenna-sram`, a `tool:` row; tried again with
  signoff 1.6d on `route-13`, where it read 694.1 against the estimate's
  704.5 at one SRAM input); the project's
  estimate (`flow/scripts/sram_antenna.tcl`) stands in, leaving out cut
  areas and the cells' own Metal1.
- The IR drop is measured with ideal supplies on every TopMetal1 pin, and
  the grid has no horizontal Metal5 straps over the logic area.
- The six surviving mutants change no port. Each is explained in
  `runs/mutants.rst`.
