# Burgdorf-CFM circular stereo-temporal feature matcher

`cfm` matches image features around a loop of four images of one stereo
camera pair (current left, previous left, previous right, current right) and
sends a track whenever the loop closes on its start feature. It is hardened
as an arrayable macro in IHP SG13G2 at a 118 MHz core clock, with eight
512x64 SRAMs for the feature stores and four 512x16 SRAMs for the match
tables. Four copies abut west to east on the chip, and each carries the
chip's 144-bit frame-buffer write bus through one register.

<img src="doc/images/cfm_final.png" width="240" alt="Final layout">

*Layout after the fourth ECO round (antenna diodes), run `eco-14` (`make picture`, drawn by `scripts/layout_picture.py`):
SRAM column over the full height on the west, engines 0 to 3 in red, orange, yellow and green,
stores' registers in cyan, crossbar in blue, writer in teal, tracker in
pink, pass-through flops in white.*

The whole sign-off passes: `signoff run signoff/cfm.toml`, in both modes
at the slow, typical and fast corners, on the fourth ECO round's GDS (run
`eco-14`), ends in **SIGNOFF PASS**, with 29 checks passing, among
them routing, DRC, LVS, antenna, slack (setup +0.275 ns, hold
+0.045 ns), electrical and clocks (clock slew at the registers
80.3 ps against 150 ps). The RTL is frozen. Every one of the
project's own checks passes, the clock check among them: the core clock's
tree, which the flow now builds itself, has 2.488 ns of insertion delay
and 0.439 ns of skew at the slow corner against the plan's 2.7 ns and
0.6 ns. A reading of the kit's antenna deck stricter than sign-off's, which
counts a diffusion only from the layer that joins it, finds no gate of the
block over its limits.
The figures below come from the layout built by commit `2de9758` (runs
`cts-19`, `grt-23`, `route-10` and `eco-11` to `eco-14` in `runs/`),
judged by that sign-off run and by the project's own checks, whose runs
are named in the table.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 8.47 ns | met, worst setup slack +0.275 ns, extracted, 5% OCV, 0.25 ns uncertainty | sign-off on eco-14 |
| Hold, every corner and mode | no negative slack | met, worst +0.045 ns at the fast corner in the shift mode, +0.066 ns in the functional mode | sign-off on eco-14 |
| Track latency, 512 features per image, Q = 4 | 10,000 cycles | 8,069 cycles | bench `test=workload` |
| Pass-through latency | exactly one cycle | one cycle in every cycle of every bench run, through both resets | bench, all runs |
| Cells | about 32,000 | 45,447 logic cells after synthesis; 66,309 placed cells with buffers, clock tree, 2,894 cloned clock gates, diodes and taps, 1.4445 mm2 | sign-off on eco-14 |
| Utilization at start | 53% | 52.97% at the floorplan | place-9 |
| Outline, frozen | 1.5 times as tall as wide | die 1,717.44 x 2,570.40 um (1.4966), core 1,707.84 x 2,562.84 um (1.5006) | `make check-outline` |
| Core clock insertion delay | 2.7 ns | met: 2.488 ns at the slow corner, 1.272 ns at the fast corner, in both modes | `make check-clock` on eco-14 |
| Core clock skew | 0.6 ns | met: 0.439 ns slow, 0.307 ns fast | `make check-clock` on eco-14 |
| SRAM clock pins | at the early end of the skew window, slew held near 0.2 ns | 2.107 to 2.233 ns against 2.049 to 2.488 ns for the other sinks at the slow corner; slew at most 0.059 ns, sharper than the plan's figure | `make check-clock` on eco-14 |
| Static IR drop | 3% per rail | 0.162% (1.94 mV) on VSS and 0.090% (1.08 mV) on VDD at 128.5 mW on the workload, with every TopMetal1 supply pin taken as ideal | sign-off on eco-14 |
| Layers | Metal1 to TopMetal1 | no TopMetal2 shape in the GDS | `make check-tm2` on eco-14 |
| Pin match, east to west | same offsets and layers | 144 pairs equal | `make check-pins` on eco-14 |
| Liberty models | within 3% of the block's own timing | every figure within 3%: worst 2.51% (slow), 1.65% (typical), 1.98% (fast; the typical and fast models with the clocked outputs centred between earliest and latest) | `make check-model` on eco-14 |
| DRC and LVS | clean | clean, with the SRAMs as the kit's black boxes; sign-off does not check density | sign-off on eco-14 |
| Antennas | the kit's rules | sign-off's antenna check passes; the stricter reading of the kit's deck finds no gate over its limits (six SRAM inputs at 201 to 235 against 200 on eco-13) | by hand on eco-14's GDS (`runs/antenna_diodes.rst`) |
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
| `make signoff` | rebuilds through the fourth ECO round, then runs the whole sign-off and the own checks |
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

- Specification, interface specification, reference model and generated cases
- Full-size RTL of every unit at Q = 4, with the bench's seven runs passing,
  100% line and branch coverage (in CI) and the mutant bars met
- Constraints for the `func` and `shift` modes, with drivers and loads per
  interface
- Floorplan with the memory column over the core's full height, pins,
  power grid, scan replacement and eight balanced chains with lockup
  latches and a buffer at every scan port, placement, clock gates split by
  the places of their registers (2,894 clones, each driving one leaf
  buffer), and a core clock tree that the flow builds itself
  (`flow/scripts/clock_trunk.tcl`): a buffer at the pin drives the tree's
  top south of the table SRAMs, whose four branches serve the memory
  column's and the open core's halves; each level below cuts its region
  into four parts with equal numbers of sinks; repeaters split the upper
  levels' long nets, the same number on each branch of a level; every
  register has the same number of buffers above it; every net stays
  within the kit's fanout limit of 8, and no net below the top joins two
  channels of the memory column across an SRAM. The tree builder builds
  only the APB clock's tree. Global route without overflow, a detailed
  route that converges to no violation, fill, GDS, and three ECO rounds
  on the routed database, each on sign-off's own extraction of the stage
  before, with every net routed again: each first balances the core
  clock's tree, delaying the early branches of its last level until every
  register lies within 0.45 ns of the latest
  (`flow/scripts/clock_balance.tcl`), then sizes drivers on their
  extracted load with a margin of 85% on capacitance and 90% on the SRAM
  inputs' slew, repairs setup to 0.3 ns and hold to 0.08 ns, leaves the
  delay cells to hold repair and repairs antennas after its route; the
  third also buffers every SRAM output over 85% of its capacitance limit
  (`runs/clock_tree_own.rst`; the seven rounds on the tree builder's tree
  that came to these settings are in `runs/clock_gate_split.rst`,
  `runs/eco_extracted_load.rst`, `runs/eco_rounds_three_to_five.rst` and
  `runs/eco_rounds_six_seven.rst`). A fourth round
  (`flow/scripts/eco_diodes.tcl`) adds an antenna diode at each SRAM
  input whose antenna ratio, read layer by layer with the SRAM's own metal
  that the flow's check leaves out (`flow/scripts/sram_antenna.tcl`),
  reaches 150 (31 inputs; worst 234.5 before, 140.8 after), and a second
  diode between each input port whose wiring joins a gate below its port
  diode and that gate (22 ports; 9 still exposed after), and routes those
  nets again (`runs/antenna_diodes.rst`)
- A whole sign-off run on the fourth ECO round's GDS (run `eco-14`), in
  both modes at the slow, typical and fast corners: SIGNOFF PASS, with
  these 29 checks passing: lock, design, bench, coverage, mutants,
  gatesim, size, equiv, rtl, structure, crossings, placement, macros,
  grid, routing, antenna, drc, lvs, slack, electrical, clocks, power, ir,
  corners, parasitics, sdc, constrained, exceptions and goals; frozen,
  rebuilt, levels, faults and record do not apply to this
  run. It wrote `runs/signoff.csv` (`--record`), so its record check had
  nothing to compare. Whole runs on the earlier layout with the tree
  builder's tree ended OPEN on eco-4 to eco-9 and passed on eco-10
  (`runs/signoff_runs.rst`); the first two rounds on the own tree were
  judged by sign-off's slack, electrical, antenna and clocks checks alone,
  which failed electrical on eight SRAM pins (eco-11) and one (eco-12);
  the whole run on the third passed (eco-13).
- A reading of the kit's antenna deck that counts a diffusion only from
  the layer that joins it (a copy of the deck made at run time with
  `sed`, outside the project, run by hand with KLayout) found six SRAM
  input gates at 201 to 235 against 200 on eco-13 and none on eco-14
  (`runs/antenna_diodes.rst`).
- The project's own checks, each seen to fail on the bad input that
  `make check-rejects` builds (run on commit `412ecbf` against eco-14's
  database and views). On eco-14's database the pin match, the scan shift
  through all eight chains, the four-state simulation, the clock check
  (insertion delay and skew, both modes, slow and fast corners), the
  TopMetal2 check, the model check and the outline check on the
  floorplan pass. The SDC sets no clock slew limit, so no clock slew
  check of the project's own is needed.
- TopMetal2 belongs to the chip, so `make check-tm2` requires that the
  block's GDS holds no TopMetal2 shape. The kit's TopMetal2 spacing rule for
  wide parallel lines then has nothing of the block's to judge.
- Hand-off views (`make views`): GDS, LEF abstract, netlists, SDC of both
  modes, and SPEF and Liberty at the slow, typical and fast corners, each
  model written in a session of its own, from eco-14. The abstract's pins
  carry antenna figures layer by layer (gate, diffusion and the block's
  own metal that each pin reaches as each layer is made,
  `flow/scripts/views_antenna.tcl`); writing them fails where a pin does
  not reach its whole net, an input has no port diode or an output no
  driver (`doc/integration.rst`, section Antennas). The delivered SDC of
  each mode names the register clock pins that the sign-off command's
  helper chose as the budgets' reference on eco-14, in place of the
  helper, so that it reads without that command; `make views` reads it
  again without the helper and requires the same worst port slacks at
  every corner (`flow/scripts/views_sdc.tcl`). A Liberty arc holds
  one clock-to-output value and `write_timing_model` writes the latest;
  at the typical and fast corners, where the latest was up to 3.1% and
  3.6% above the earliest, each clocked output arc is moved midway between
  the two (`flow/scripts/views_centre.py`), and the model check passes at
  every corner (`doc/integration.rst`, section Hand-off views).

Open:

- The core clock's tree is balanced on the placement estimate, and each
  ECO round can only delay its early branches on the extraction, so a
  router's detour on a late branch would raise the insertion delay; the
  margin is 0.21 ns at the slow corner on eco-14. The top's place and the
  zones are read from this floorplan's macros
  (`runs/clock_tree_own.rst`).
- On nine inputs (`feat_data[15]`, `[19]`, `[20]`, `[25]`, `[134]`,
  `paddr[6]`, `[8]`, `[10]`, `[11]`) the block's wiring still joins a gate
  one or two layers below any diode, since the rows along the south edge
  are full and the round's second diodes landed off the wire. The LEF
  figures show it layer by layer; OpenROAD's antenna checker reads the
  largest figure and does not (`doc/integration.rst`, section Antennas).
- The stricter antenna reading is run by hand, not by `make`, and the
  project's own SRAM reading leaves out cut areas and the cells' own
  Metal1; it agreed with the deck within 1% on five of six gates and
  flagged three that the deck did not.
- The IR drop is measured with ideal supplies on every TopMetal1 pin, and
  the grid has no horizontal Metal5 straps over the logic area.
- The die is 1.4966 times as tall as wide and the core 1.5006, both within
  the outline check's 0.5% (design review, row 16).
- The six surviving mutants change no port. Each is explained in
  `runs/mutants.rst`.
