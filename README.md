# Burgdorf-CFM circular stereo-temporal feature matcher

`cfm` matches image features around a loop of four images of one stereo
camera pair (current left, previous left, previous right, current right) and
sends a track whenever the loop closes on its start feature. It is hardened
as an arrayable macro in IHP SG13G2 at a 118 MHz core clock, with eight
512x64 SRAMs for the feature stores and four 512x16 SRAMs for the match
tables. Four copies abut west to east on the chip, and each carries the
chip's 144-bit frame-buffer write bus through one register.

<img src="doc/images/cfm_final.png" width="240" alt="Layout of release 1.0">

*Layout of release 1.0, run `rebuild-8` (`make picture`, drawn by
`scripts/layout_picture.py`): SRAM column over the full height on the
west, the match tables in the middle, engines 0 to 3 in red, orange,
yellow and green, stores' registers in cyan, crossbar in blue, writer in
teal, tracker in pink, pass-through flops in white.*

Release 1.0 is commit `21f1206` (tag `v1.0`). It is built by run
`rebuild-8`: one `make signoff` from an empty build folder at commit
`4ba23cb`, uninterrupted, in 4 h 8 min on eight threads, through synthesis, the layout, four ECO rounds, the
hand-off views, the whole sign-off in both modes at the slow, typical and
fast corners, and every own check beside it. **The block is not signed
off.** Sign-off ended in SIGNOFF FAIL with 28 checks passing and one
failing: one SRAM output, `u_table0.u_sram.u_macro/A_DOUT[1]`, drives
69.72 fF against its 64 fF limit at the slow corner (pending row
`electrical`). The own clock check reads the core clock's insertion delay
at 2.901 ns at the slow corner on sign-off's extraction, over the
specification's 2.7 ns (pending row `clock`). Each target has missed
after three or more different attempts, so the release goes on from this
layout, as `doc/release.rst` says, with the abstract and the timing models
committed in `views/`. The release commit changes no flow input from
`4ba23cb`.

Release 1.0's abstract and timing models are in `views/` at its commit
`21f1206`; since commit `18f6753`, `views/` holds those of `eco-28`, the
candidate for the next release (below).

Since the release, a second clean rebuild, `rebuild-11` (one `make
signoff` from an empty build folder at commit `9b42981`, 4 h 15 min on
eight threads), took two changes to the ECO rounds and cleared the SRAM
output's capacitance miss, with setup at +0.332 ns and hold at +0.059 ns.
Its sign-off still ended in SIGNOFF FAIL, 28 checks passing: `electrical`
on 8 pins over their slew limit on two nets (worst 2.571 ns against
2.507 ns, moved by the fourth ECO round's reroute), and `rebuilt`, since
the committed views were release 1.0's and its layout differs. A fifth
ECO round that repairs on sign-off's extraction of the fourth and routes
only what it changes, run on rebuild-11's layout in its build folder
(`eco-28`), passed every sign-off check but `rebuilt` (29 passed, setup
+0.314 ns, hold +0.048 ns). That round is in the flow since commit
`562bfc9`, and `eco-28`'s views are committed. The flow at the head
equals `eco-28`'s, and the flow repeats exactly at eight threads
(`rebuild-11` equals `rebuild-8` byte for byte through the detailed
route), so one clean `make signoff` here is expected to end in SIGNOFF
PASS; it has not been run, and **the block is not signed off**. Its own
clock check would still miss: `eco-28` reads 2.909 ns. Four top buffers
in the clock tree (`3aef9c3`) took the routed tree from 2.872 to
2.512 ns before the ECO rounds (`route-20`), but the first ECO round's
detailed route of their clean rebuild (`rebuild-12`) stalled, so they
were taken out again (`05cf4c5`). The table below keeps release 1.0's
figures.

## Targets and results

Every figure is from run `rebuild-8` at commit `4ba23cb`
(`runs/clean_rebuild.rst`), on the fourth ECO round's layout.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, slow corner | 8.47 ns | met, worst setup slack +0.135 ns (functional mode), extracted, 5% OCV, 0.25 ns uncertainty | sign-off `slack` |
| Hold, every corner and mode | no negative slack | met, worst +0.064 ns at the fast corner in both modes | sign-off `slack` |
| Port budgets (pass-through 4.65 ns, feature input 3.8 ns, track output 4.2 ns, APB 8 ns) | met in every mode and corner | met, inside the figures above; port skew 0.255 ns against 0.5 ns | sign-off `slack`, `clocks` |
| Track latency, 512 features per image, Q = 4 | 10,000 cycles | 8,069 cycles | sign-off `bench` (`test=workload`) |
| Pass-through latency | exactly one cycle | one cycle in every cycle of every bench run, through both resets | sign-off `bench` |
| Cells | about 32,000 | 45,447 logic cells after synthesis; 68,792 placed cells with buffers, clock tree, cloned clock gates, diodes and taps, 1.472 mm2 of standard cells | sign-off `size`, `placement` |
| Utilization at start | 53% | 53.35% at the floorplan, scan flip-flops counted at their plain area | `make check-outline` |
| Outline | 1.5 times as tall as wide, at most 4,405,000 um2 | die 1,713.60 x 2,570.40 um (1.5000), 4,404,637 um2 | `make check-outline`, sign-off `goals` |
| Core clock insertion delay | 2.7 ns | **missed**: 2.901 ns at the slow corner, 1.426 ns at the fast corner, in both modes | `make check-clock` on sign-off's extraction |
| Core clock skew | 0.6 ns | met: 0.447 ns slow, 0.324 ns fast | `make check-clock` on sign-off's extraction |
| SRAM clock pins | at the early end of the skew window | 2.456 to 2.635 ns against 2.454 to 2.901 ns for all sinks at the slow corner; slew at most 0.066 ns | `make check-clock` |
| Slew, capacitance and fanout | the kit's limits | **one pin over**: `u_table0` `A_DOUT[1]` at 69.72 fF against 64 fF at the slow corner; every other pin within its limits | sign-off `electrical` |
| Static IR drop | 3% per rail | 0.269% (3.23 mV) on VSS and 0.072% (0.86 mV) on VDD at 132.5 mW on the workload, with every TopMetal1 supply pin taken as ideal | sign-off `ir` |
| Layers | Metal1 to Metal5 and TopMetal1 | no TopMetal2 shape in the GDS | `make check-tm2` |
| Pin match, east to west | same offsets and layers | 144 pairs equal | `make check-pins` |
| Liberty models | within 3% of the block's own extracted timing | worst 2.44% (slow), 1.55% (typical), 1.81% (fast) | `make check-model` |
| DRC and LVS | clean, no waiver | clean, with the SRAMs as the kit's black boxes; sign-off does not check density | sign-off `drc`, `lvs` |
| Antennas | the kit's rules | sign-off's antenna check passes; it leaves out the SRAMs' own metal behind their inputs, where the project's estimate stands in (pending row `antenna-sram`); no input port of the abstract reaches a gate below its diode (612 pins) | sign-off `antenna`, `make views` |
| Coverage | 90% lines and branches | 100% and 100% | sign-off `coverage` |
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
| `make cts`, `make grt`, `make route`, `make eco` to `make eco5` | clock tree, global route, detailed route with fill and GDS, the three repair rounds on the routed database (settings in `flow/eco.mk`, `flow/eco2.mk` and `flow/eco3.mk`), the antenna diode round (`flow/eco4.mk`) and the last repair, which routes only what it changes (`flow/eco5.mk`) |
| `make check-floorplan` | floorplan, pin and scan checks on the placed database |
| `make check-pins`, `check-scan`, `check-xsim`, `check-clock`, `check-outline`, `check-tm2`, `check-model` | the project's own checks beside sign-off (`check-clock` reads sign-off's extraction of the last ECO round when `make signoff` runs it) |
| `make check-rejects` | shows each own check failing on a bad input |
| `make views`, `make check-model` | hand-off views in `build/views`, and each Liberty model against the block's own timing |
| `make clock-stages` | the core clock's insertion delay and skew at every stage of the flow |
| `make signoff` | rebuilds through the fifth ECO round and the views, then runs the whole sign-off (recording its figures) with every own check beside it |
| `make picture` | the layout picture above |

## Documents

- `doc/specification.rst`: the plan, with units, budgets, floorplan and clocking
- `doc/interface.rst`: ports, records, registers, resets and ordering rules
- `doc/constraints.rst`: budgets, drivers, loads and timing exceptions
- `doc/integration.rst`: how to place and connect the copies
- `doc/design_review.rst`: the review's findings and what covers them
- `doc/release.rst`: what release 1.0 contains, its sign-off and its open items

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
- One `make signoff` from an empty build folder (`rebuild-8`, commit
  `4ba23cb`, 4 h 8 min on eight threads) rebuilds the block, with every
  detailed route converging; its figures are recorded in
  `runs/signoff.csv` and its worst setup and hold paths in
  `runs/worst_paths.txt`
- Own checks of `rebuild-8` that pass: pins, scan, xsim, outline,
  floorplan, tm2, model, rejects and clock-stages
- A second clean rebuild (`rebuild-11`, commit `9b42981`) repeats
  `rebuild-8`'s databases byte for byte through the detailed route, so
  the flow repeats exactly at eight threads; after its ECO rounds every
  SRAM output is within its limit, and the same own checks pass
- Hand-off views of release 1.0 (`make views`), the abstract and the three
  timing models committed in `views/` at its commit and named in
  `[[rebuilt]]` (at the head, `views/` holds `eco-28`'s), the
  Integration notes with the release's figures, and `doc/release.rst`
- The design review's rows 17 to 21 (findings on the block as built at
  `367c62b`), each with what covers it

Open:

- No clean `make signoff` has passed sign-off. Release 1.0's layout
  (`rebuild-8`) has one SRAM output over its limit:
  `u_table0.u_sram.u_macro/A_DOUT[1]` at 69.72 fF against 64 fF at the
  slow corner. On `rebuild-11` every SRAM output is within its limit, but
  8 pins are over their slew limit at the slow corner (a
  `sg13g2_nor2b_1` driving 195 fF of wire, 2.571 ns against 2.507 ns, and
  `u_table0`'s `A_WEN` after the fourth round's diode, 0.616 ns against
  0.595 ns). The fifth round cleared them on that layout (`eco-28`), in a
  second `make` run; the clean rebuild of the head, which holds the fifth
  round and `eco-28`'s views, is the next run (pending rows `electrical`
  and `rebuilt`, `runs/clean_rebuild.rst`).
- The core clock's insertion delay: 2.909 ns at the slow corner on
  sign-off's extraction of `eco-28` (2.874 ns on `rebuild-11`, 2.901 ns
  on `rebuild-8`), against 2.7 ns (pending row `clock`). On `rebuild-8`
  the top buffer's net to its four quadrants took 0.29 ns of wire and
  `clktree_2_2`'s net, which the global route takes round the table
  SRAMs, 0.25 ns (`runs/clock_trunk_wires.rst`). Six changes to the
  clock's routing or tree were tried and not kept; the sixth, four top
  buffers, brought the routed tree to 2.512 ns before the ECO rounds, but
  the first round's detailed route stalled at 11 violations (`rebuild-12`),
  on signal nets in one spot of the memory column by the west edge, none
  on a clock net; what crowds that spot in that round is not known.
- Hold margin: the worst hold slack is +0.064 ns at the fast corner
  (`pass_in` to `u_pass`) on release 1.0, +0.059 ns on `rebuild-11` and
  +0.048 ns on `eco-28`, with the specification's 50 ps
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
- The six surviving mutants change no port. Each is explained in
  `runs/mutants.rst`.
