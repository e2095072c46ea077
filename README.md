# Burgdorf-CFM circular stereo-temporal feature matcher

`cfm` matches image features around a loop of four images of one stereo
camera pair (current left, previous left, previous right, current right) and
sends a track whenever the loop closes on its start feature. It is hardened
as an arrayable macro in IHP SG13G2 at a 118 MHz core clock, with eight
512x64 SRAMs for the feature stores and four 512x16 SRAMs for the match
tables. Four copies abut west to east on the chip, and each carries the
chip's 144-bit frame-buffer write bus through one register.

<img src="doc/images/cfm_final.png" width="240" alt="Layout of release 1.1">

*Layout of release 1.1, run `rebuild-14` (`make picture`, drawn by
`scripts/layout_picture.py`): SRAM column over the full height on the
west, the match tables in the middle, engines 0 to 3 in red, orange,
yellow and green, stores' registers in cyan, crossbar in blue, writer in
teal, tracker in pink, pass-through flops in white.*

Release 1.1 is commit `6ba4208` (tag `v1.1`). It is built by run `rebuild-14`: one `make
signoff` from an empty build folder at commit `adbe12c`, uninterrupted,
in 4 h 33 min on eight threads, through synthesis, the layout, five ECO
rounds, the hand-off views, the whole sign-off in both modes at the slow,
typical and fast corners, and every own check beside it. Sign-off ended
in **SIGNOFF PASS** (30 checks passed), with the rebuild equal to the
abstract and timing models committed in `views/`. **The block is not
signed off**, because the project's own clock check misses: the core
clock's insertion delay is 2.909 ns at the slow corner on sign-off's
extraction, read with the constraints' 5% late derate (2.770 ns without
it), over the specification's 2.7 ns (pending row `clock`). That
target has missed after six different attempts, so the release goes on
from this layout, as `doc/release.rst` says. The release commit adds the
run's records and the documents to `adbe12c` and changes no flow input
or view. Release 1.0 (commit `21f1206`, tag `v1.0`, run `rebuild-8`) is
described in the same file.

## Targets and results

Every figure is from run `rebuild-14` at commit `adbe12c`
(`runs/clean_rebuild.rst`), on the fifth ECO round's layout.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, slow corner | 8.47 ns | met, worst setup slack +0.314 ns (functional mode), extracted, 5% OCV, 0.25 ns uncertainty | sign-off `slack` |
| Hold, every corner and mode | no negative slack | met, worst +0.048 ns at the fast corner in both modes | sign-off `slack` |
| Port budgets (pass-through 4.65 ns, feature input 3.8 ns, track output 4.2 ns, APB 8 ns) | met in every mode and corner | met, inside the figures above; port skew 0.253 ns against 0.5 ns | sign-off `slack`, `clocks` |
| Track latency, 512 features per image, Q = 4 | 10,000 cycles | 8,069 cycles | sign-off `bench` (`test=workload`) |
| Pass-through latency | exactly one cycle | one cycle in every cycle of every bench run, through both resets | sign-off `bench` |
| Cells | about 32,000 | 45,447 logic cells after synthesis; 68,609 placed cells with buffers, clock tree, cloned clock gates, diodes and taps, 1.470 mm2 of standard cells | sign-off `size`, `placement` |
| Utilization at start | 53% | 53.35% at the floorplan, scan flip-flops counted at their plain area | `make check-outline` |
| Outline | 1.5 times as tall as wide, at most 4,405,000 um2 | die 1,713.60 x 2,570.40 um (1.5000), 4,404,637 um2 | `make check-outline`, sign-off `goals` |
| Core clock insertion delay | 2.7 ns | **missed**: 2.909 ns at the slow corner, 1.438 ns at the fast corner, in both modes, read with the 5% late derate (2.770 ns and 1.370 ns without it) | `make check-clock` on sign-off's extraction |
| Core clock skew | 0.6 ns | met: 0.471 ns slow, 0.328 ns fast, with the derate | `make check-clock` on sign-off's extraction |
| SRAM clock pins | at the early end of the skew window | 2.468 to 2.640 ns against 2.438 to 2.909 ns for all sinks at the slow corner, with the derate; slew at most 0.065 ns | `make check-clock` |
| Slew, capacitance and fanout | the kit's limits | met: worst slew 2.455 ns against 2.507 ns, worst SRAM output 43.19 fF against 64 fF, at the slow corner | sign-off `electrical` |
| Static IR drop | 3% per rail | 0.266% (3.19 mV) on VSS and 0.071% (0.86 mV) on VDD at 132.4 mW on the workload, with every TopMetal1 supply pin taken as ideal | sign-off `ir` |
| Layers | Metal1 to Metal5 and TopMetal1 | no TopMetal2 shape in the GDS | `make check-tm2` |
| Pin match, east to west | same offsets and layers | 144 pairs equal | `make check-pins` |
| Liberty models | within 3% of the block's own extracted timing | worst 2.45% (slow), 1.56% (typical), 1.81% (fast) | `make check-model` |
| Rebuilt views | equal to the committed abstract and models | equal | sign-off `rebuilt` |
| DRC and LVS | clean, no waiver | clean, with the SRAMs as the kit's black boxes; sign-off does not check density | sign-off `drc`, `lvs` |
| Antennas | the kit's rules | sign-off's antenna check passes; it leaves out the SRAMs' own metal behind their inputs, where the project's estimate stands in (pending row `antenna-sram`); no input port of the abstract reaches a gate below its diode (612 pins) | sign-off `antenna`, `make views` |
| Coverage | 90% lines and branches | 100% and 100%, with one exclusion wider than its reason (pending row `coverage-exclusion`) | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | sign-off `mutants` |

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
lock,design,bench,coverage,mutants` and `make check-exclusions` on that
run's coverage data. Beside it, the flow runs through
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
| `make cts`, `make grt`, `make route`, `make eco` to `make eco5` | clock tree, global route, detailed route with fill and GDS, the three repair rounds on the routed database (settings in `flow/eco.mk`, `flow/eco2.mk` and `flow/eco3.mk`), the antenna diode round (`flow/eco4.mk`) and the last repair, which routes only what it changes (`flow/eco5.mk`) |
| `make eco6` | a trial sixth round for the core clock's insertion delay (`flow/eco6.mk`, `flow/scripts/clock_trim.tcl`); `make signoff LAST_ECO=eco6` signs it off, and its views are not yet those in `views/` |
| `make check-floorplan` | floorplan, pin and scan checks on the placed database |
| `make check-pins`, `check-scan`, `check-xsim`, `check-clock`, `check-outline`, `check-tm2`, `check-model` | the project's own checks beside sign-off (`check-clock` reads sign-off's extraction of the last ECO round when `make signoff` runs it) |
| `make check-exclusions` | holds each coverage exclusion to the case arms that its reason names, on the coverage data of a sign-off run (`COVERAGE_DATA`, by default `make signoff`'s) |
| `make check-rejects` | shows each own check failing on a bad input |
| `make views`, `make check-model` | hand-off views in `build/views`, and each Liberty model against the block's own timing |
| `make clock-stages` | the core clock's insertion delay and skew at every stage of the flow |
| `make signoff` | rebuilds through the fifth ECO round and the views, then runs the whole sign-off (recording its figures) with every own check beside it, and `make check-exclusions` on its coverage data |
| `make picture` | the layout picture above |

## Documents

- `doc/specification.rst`: the plan, with units, budgets, floorplan and clocking
- `doc/interface.rst`: ports, records, registers, resets and ordering rules
- `doc/constraints.rst`: budgets, drivers, loads and timing exceptions
- `doc/integration.rst`: how to place and connect the copies
- `doc/design_review.rst`: the review's findings and what covers them
- `doc/release.rst`: what releases 1.1 and 1.0 contain, their sign-off and their open items

## Status

The RTL is frozen (see the specification, section RTL freeze). An RTL change
now needs a reason from a report, a review finding or a failing test.

Closed:

- Specification, interface specification, reference model and generated
  cases; full-size RTL of every unit at Q = 4, with the bench's seven runs
  passing, 100% line and branch coverage and the mutant bars met
- Constraints for the `func` and `shift` modes, with drivers and loads per
  interface
- Floorplan: the memory column over the core's full height, the die of
  exactly 1.5 times as tall as wide (`make check-outline`, which fails on
  a die eight sites wider, the bad input of `make check-rejects`), pins
  with a pitch for each south interface, inputs clear of the TopMetal1
  straps, and each input's antenna diode and buffer fixed at its pin
  before placement
- Scan replacement and eight balanced chains with lockup latches; the
  core clock's own tree; global and detailed route; three ECO rounds on
  sign-off's extraction, a fourth that puts a diode at each SRAM input
  that the project's estimate of the SRAM's own metal reads at 150 or
  more, and a fifth that repairs on sign-off's extraction of the fourth
  and routes only what it changes
- One `make signoff` from an empty build folder (`rebuild-14`, commit
  `adbe12c`, 4 h 33 min on eight threads) rebuilds the block, with every
  detailed route converging, and ends in SIGNOFF PASS; its figures are
  recorded in `runs/signoff.csv` and its worst setup and hold paths in
  `runs/worst_paths.txt`. Its databases equal those of `rebuild-11` and
  `eco-28` (the flow repeats exactly at eight threads)
- Own checks of `rebuild-14` that pass: pins, scan, xsim, outline,
  floorplan, tm2, model, rejects and clock-stages
- Hand-off views (`make views`), the abstract and the three timing models
  committed in `views/` and named in `[[rebuilt]]`, which `rebuild-14`
  equals; the Integration notes with release 1.1's figures, and
  `doc/release.rst`
- The design review's rows 17 to 21 (findings on the block as built at
  `367c62b`), each with what covers it

Open:

- The block is not signed off: the core clock's insertion delay is
  2.909 ns at the slow corner on sign-off's extraction of `rebuild-14`
  (2.901 ns on `rebuild-8`), against 2.7 ns (pending row `clock`). These
  and the other clock figures here are read as `make check-clock` reads
  them, with the constraints' 5% late derate on every delay; without it
  the latest sink of `rebuild-14` reads 2.770 ns, still over 2.7 ns. The
  routed tree reads 2.872 ns before any ECO round; on `rebuild-8` the top
  buffer's net to its four quadrants took 0.29 ns of wire and
  `clktree_2_2`'s net, which the global route takes round the table
  SRAMs, 0.25 ns (`runs/clock_trunk_wires.rst`). Six changes to the
  clock's routing or tree were tried and not kept; the sixth, four top
  buffers, brought the tree to 2.482 ns at the first ECO round's balance,
  but that round's detailed route stalls at 7 markers on signal nets that
  cross `u_store1`'s upper SRAM on TopMetal1 by the west edge
  (`rebuild-12`), and routing those nets again from the incremental
  global route did not clear them (`eco-29`). The clock balance also
  takes a quadrant's head as a last-level branch and delays the whole
  quadrant (six buffers before `clktree_0` in the first round), which
  leaves the quadrants just under the latest sink after the first round;
  it never moves the latest sink itself. A sixth ECO round that lifts
  the late branch to its grandparent's net and trims the balance
  buffers of late branches is written (`make eco6`), but it has not yet
  run after the fifth round in a build, and no view comes from it
  (`runs/clock_lift_trim.rst`). Closing it takes two clean builds, one
  to make the views and one to confirm them. On the Intel Xeon build
  machine of `rebuild-15` each would take about 11 to 12 hours at eight
  threads, and on a machine like `rebuild-14`'s about 5 hours.
- Hold margin: the worst hold slack is +0.048 ns at the fast corner on
  release 1.1 (+0.064 ns on release 1.0), with the specification's 50 ps
  uncertainty already counted.
- Sign-off's antenna check leaves out the SRAMs' own metal behind their
  inputs (pending row `antenna-sram`, a `tool:` row); the project's
  estimate (`flow/scripts/sram_antenna.tcl`) stands in, leaving out cut
  areas and the cells' own Metal1.
- The IR drop is measured with ideal supplies on every TopMetal1 pin, and
  the grid has no horizontal Metal5 straps over the logic area.
- The ECO rounds' route script means to stop a detailed route after 24
  iterations, but the flow's own `DETAILED_ROUTE_END_ITERATION` (64)
  overrides it (the specification, section ECO rounds); the script's
  comment misstates this and is left as it is until the next change to
  the layout, since holding the limit to 24 would change `rebuild-11`'s
  second round (43 iterations).
- Each of the first three repair rounds routes every net again (40 to 57
  minutes each), since an incremental reroute stopped with DRT-1231 on an
  unchanged cell (`eco-21`, `eco-22`).
- Sign-off's coverage exclusion selects a point by its line's text
  alone, so the one in `cfm_apb`, whose reason names the default arms of
  the settings and status senders, also leaves out the register decode's
  default arm, which reads the same and which every read of an unmapped
  offset takes (pending row `coverage-exclusion`, a `tool:` row). `make
  check-exclusions` stands in: it fails when an exclusion takes a point
  outside the arms that its reason names and no run reached it. It runs
  in `make ci` and after sign-off in `make signoff`.
- The six surviving mutants change no port. Each is explained in
  `runs/mutants.rst`.
