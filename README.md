# Burgdorf-CFM circular stereo-temporal feature matcher

`cfm` matches image features around a loop of four images of one stereo
camera pair (current left, previous left, previous right, current right) and
sends a track whenever the loop closes on its start feature. It is hardened
as an arrayable macro in IHP SG13G2 at a 118 MHz core clock, with eight
512x64 SRAMs for the feature stores and four 512x16 SRAMs for the match
tables. Four copies abut west to east on the chip, and each carries the
chip's 144-bit frame-buffer write bus through one register.

<img src="doc/images/cfm_final.png" width="240" alt="Final layout">

*Layout after the second ECO round, run `eco-5` (`make picture`, drawn by `scripts/layout_picture.py`):
SRAM column over the full height on the west, engines 0 to 3 in red, orange, yellow and green,
stores' registers in cyan, crossbar in blue, writer in teal, tracker in
pink, pass-through flops in white.*

The block is **not signed off**. The RTL is frozen, and the layout is
routed clean: the whole sign-off (`signoff run signoff/cfm.toml`, both
modes, slow, typical and fast corners) on the second ECO round's GDS
passes routing, DRC, LVS, antenna, clocks (clock slew at the registers
90.6 ps against 150 ps) and 22 other checks, meets hold, and ends in
SIGNOFF OPEN. Setup (`slack`) and capacitance (`electrical`) stay open in
sign-off, and the clock insertion delay and skew and the fast model's
earliest clock-to-output in the project's own checks, each listed in
`signoff/pending` with its figure. The figures below come from the layout
built by commit `7ca27ae` (runs `cts-11`, `grt-19`, `route-6`, `eco-4` and
`eco-5` in `runs/`), judged by that sign-off run and by the project's own
checks.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 8.47 ns | -1.619 ns worst setup slack (missed, 43 endpoints at the split clock gates' enables), extracted, 5% OCV, 0.25 ns uncertainty | sign-off on eco-5 |
| Hold, every corner and mode | no negative slack | met, worst +0.034 ns on `clk_core` at the fast corner | sign-off on eco-5 |
| Track latency, 512 features per image, Q = 4 | 10,000 cycles | 8,069 cycles | bench `test=workload` |
| Pass-through latency | exactly one cycle | one cycle in every cycle of every bench run, through both resets | bench, all runs |
| Cells | about 32,000 | 45,447 logic cells after synthesis; 68,057 placed cells with buffers, clock tree, 1,676 cloned clock gates, diodes and taps, 1.593 mm2 | sign-off on eco-5 |
| Utilization at start | 53% | 52.97% at the floorplan | place-9 |
| Outline, frozen | 1.5 times as tall as wide | die 1,717.44 x 2,570.40 um (1.4966), core 1,707.84 x 2,562.84 um (1.5006) | `make check-outline` |
| Core clock insertion delay | 2.7 ns | 3.137 ns at the slow corner (missed), 1.638 ns at the fast corner | `make check-clock` on eco-5 |
| Core clock skew | 0.6 ns | 0.959 ns slow, 0.616 ns fast (missed) | `make check-clock` on eco-5 |
| Static IR drop | 3% per rail | 0.096% (1.15 mV) on VSS and 0.094% (1.13 mV) on VDD at 153.6 mW on the workload, with every TopMetal1 supply pin taken as ideal | sign-off on eco-5 |
| Layers | Metal1 to TopMetal1 | no TopMetal2 shape in the GDS | `make check-tm2` on eco-5 |
| Pin match, east to west | same offsets and layers | 144 pairs equal | `make check-pins` on eco-5 |
| Liberty models | within 3% of the block's own timing | every figure at the slow and typical corners within 3%; at the fast corner 20 earliest clock-to-output figures are up to 3.47% off (missed) | `make check-model` on eco-5 |
| DRC and LVS | clean | clean, with the SRAMs as the kit's black boxes | sign-off on eco-5 |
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
| `make cts`, `make grt`, `make route`, `make eco`, `make eco2` | clock tree, global route, detailed route with fill and GDS, and the two ECO rounds on the routed database |
| `make check-floorplan` | floorplan, pin and scan checks on the placed database |
| `make check-pins`, `check-scan`, `check-xsim`, `check-clock`, `check-outline`, `check-tm2`, `check-model` | the project's own checks beside sign-off |
| `make check-rejects` | shows each own check failing on a bad input |
| `make views`, `make check-model` | hand-off views in `build/views`, and each Liberty model against the block's own timing |
| `make signoff` | rebuilds through both ECO rounds, then runs the whole sign-off and the own checks |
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
  the places of their registers (1,676 clones), a clock tree whose drivers
  all stay within the kit's fanout limit of 8 and whose register clock pins
  see at most 90.6 ps of slew at the typical corner, global route without
  overflow, a detailed route that converges to no violation, fill, GDS, and
  two ECO rounds on the routed database that size drivers on their
  extracted load and repair antennas after their route, the second on
  sign-off's own extraction and with every net routed again
  (`runs/clock_gate_split.rst`, `runs/eco_extracted_load.rst`)
- A whole sign-off run on the second ECO round's GDS (run `eco-5`), in both
  modes at the slow, typical and fast corners. It ends in SIGNOFF OPEN,
  with these 27 checks passing: lock, design, bench, coverage, mutants,
  gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
  routing, antenna, drc, lvs, clocks, power, ir, corners, parasitics, sdc,
  constrained, exceptions and goals. The run wrote `runs/signoff.csv`
  (`--record`), so its record check had nothing to compare. A run on the
  first round's GDS (eco-4) ended alike, with hold open too
  (`runs/signoff_runs.rst`).
- The project's own checks, each seen to fail on the bad input that
  `make check-rejects` builds (run on commit `a28c637`; the checks have not
  changed since). On eco-5's database the pin match, the scan shift through
  all eight chains, the four-state simulation and the TopMetal2 check pass;
  the outline check passed on the floorplan that eco-5 shares (commit
  `a28c637`). The SDC sets no clock slew limit,
  so no clock slew check of the project's own is needed.
- TopMetal2 belongs to the chip, so `make check-tm2` requires that the
  block's GDS holds no TopMetal2 shape. The kit's TopMetal2 spacing rule for
  wide parallel lines then has nothing of the block's to judge.
- Hand-off views (`make views`): GDS, LEF abstract, netlists, SDC of both
  modes, and SPEF and Liberty at the slow, typical and fast corners, each
  model written in a session of its own. The block is not signed off, so
  they are for trial integration only.

Open (each with its figure in `signoff/pending`):

- Setup at the slow corner: 43 endpoints, worst -1.619 ns, at the enables
  of the split clock gates. An enable reaches up to 38 clones across its
  engine through `sg13g2_buf_1` fan-out trees that route round the SRAMs,
  and a clone's clock arrives about 0.6 ns ahead of its registers'. The
  second ECO round repaired them on the first round's extraction, then
  routed every net again (its incremental route had stopped with
  DRT-1231), which moved them again. The first round's layout (eco-4)
  missed setup by 1.097 ns and hold by 0.086 ns. eco-3, before the split,
  met setup by 0.0004 ns.
- Capacitance at the slow corner: 16 pins over (worst 354.6 fF against
  300 fF; 1 at the typical corner), on nets that route round the SRAMs.
  No slew miss is left (eco-3 had 73 slew and 243 capacitance misses).
- Clock insertion delay (3.137 ns at the slow corner against 2.7 ns) and
  skew (0.959 ns slow, 0.616 ns fast, against 0.6 ns). The tree has up to
  16 buffer stages ahead of a split clock gate, whose own delay is 0.49 ns
  at the slow corner; the placement estimate had read 2.35 ns
  (`runs/clock_gate_split.rst`).
- The Liberty models hold one clock-to-output value per arc, so 20
  earliest clock-to-output figures (APB read data and pready, scan_out[6])
  are up to 3.47% off at the fast corner.
- The IR drop is measured with ideal supplies on every TopMetal1 pin, and
  the grid has no horizontal Metal5 straps over the logic area.
- The die is 1.4966 times as tall as wide and the core 1.5006, both within
  the outline check's 0.5% (design review, row 16).
- The six surviving mutants change no port. Each is explained in
  `runs/mutants.rst`.
- The delivered SDC sources the sign-off command's helper for the port
  budgets, which a chip team without that command cannot read.
