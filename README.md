# Burgdorf-CFM circular stereo-temporal feature matcher

`cfm` matches image features around a loop of four images of one stereo
camera pair (current left, previous left, previous right, current right) and
sends a track whenever the loop closes on its start feature. It is hardened
as an arrayable macro in IHP SG13G2 at a 118 MHz core clock, with eight
512x64 SRAMs for the feature stores and four 512x16 SRAMs for the match
tables. Four copies abut west to east on the chip, and each carries the
chip's 144-bit frame-buffer write bus through one register.

<img src="doc/images/cfm_final.png" width="240" alt="Final layout">

*Layout after the seventh ECO round, run `eco-10` (`make picture`, drawn by `scripts/layout_picture.py`):
SRAM column over the full height on the west, engines 0 to 3 in red, orange, yellow and green,
stores' registers in cyan, crossbar in blue, writer in teal, tracker in
pink, pass-through flops in white.*

The whole sign-off passes: `signoff run signoff/cfm.toml`, in both modes
at the slow, typical and fast corners, on the seventh ECO round's GDS
(run `eco-10`), ends in **SIGNOFF PASS**, with 29 checks passing, among
them routing, DRC, LVS, antenna, slack (setup +0.285 ns, hold +0.051 ns),
electrical and clocks (clock slew at the registers 93.4 ps against
150 ps). The RTL is frozen. One of the project's own checks still
misses, listed in `signoff/pending` with its figures: the clock insertion
delay and skew exceed the plan's 2.7 ns and 0.6 ns.
The figures below come from the layout built by commit `610202f` (runs
`cts-11`, `grt-19`, `route-6` and `eco-4` to `eco-10` in `runs/`), judged
by that sign-off run (commit `c63e663`, whose only changes from `610202f`
are the pending list and documents) and by the project's own checks; the
hand-off views and the model check come from commit `a612479`, which
changes only how the fast model is written.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 8.47 ns | met, worst setup slack +0.285 ns, extracted, 5% OCV, 0.25 ns uncertainty | sign-off on eco-10 |
| Hold, every corner and mode | no negative slack | met, worst +0.051 ns at the fast corner, in both modes | sign-off on eco-10 |
| Track latency, 512 features per image, Q = 4 | 10,000 cycles | 8,069 cycles | bench `test=workload` |
| Pass-through latency | exactly one cycle | one cycle in every cycle of every bench run, through both resets | bench, all runs |
| Cells | about 32,000 | 45,447 logic cells after synthesis; 68,832 placed cells with buffers, clock tree, 1,676 cloned clock gates, diodes and taps, 1.601 mm2 | sign-off on eco-10 |
| Utilization at start | 53% | 52.97% at the floorplan | place-9 |
| Outline, frozen | 1.5 times as tall as wide | die 1,717.44 x 2,570.40 um (1.4966), core 1,707.84 x 2,562.84 um (1.5006) | `make check-outline` |
| Core clock insertion delay | 2.7 ns | 3.140 ns at the slow corner (missed), 1.644 ns at the fast corner | `make check-clock` on eco-10 |
| Core clock skew | 0.6 ns | 0.963 ns slow, 0.623 ns fast (missed) | `make check-clock` on eco-10 |
| SRAM clock pins | at the early end of the skew window, slew held near 0.2 ns | 2.286 to 2.453 ns against 2.177 to 3.140 ns for the other sinks at the slow corner; slew at most 0.050 ns, sharper than the plan's figure | `make check-clock` on eco-10 |
| Static IR drop | 3% per rail | 0.096% (1.15 mV) on VSS and 0.083% (0.99 mV) on VDD at 153.5 mW on the workload, with every TopMetal1 supply pin taken as ideal | sign-off on eco-10 |
| Layers | Metal1 to TopMetal1 | no TopMetal2 shape in the GDS | `make check-tm2` on eco-10 |
| Pin match, east to west | same offsets and layers | 144 pairs equal | `make check-pins` on eco-10 |
| Liberty models | within 3% of the block's own timing | every figure within 3%: worst 2.44% (slow), 2.92% (typical), 1.74% (fast, with the clocked outputs centred between earliest and latest) | `make check-model` on eco-10 |
| DRC and LVS | clean | clean, with the SRAMs as the kit's black boxes; sign-off does not check density | sign-off on eco-10 |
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
| `make cts`, `make grt`, `make route`, `make eco` to `make eco7` | clock tree, global route, detailed route with fill and GDS, and the ECO rounds on the routed database (settings of the third to seventh in `flow/eco3.mk` to `flow/eco7.mk`) |
| `make check-floorplan` | floorplan, pin and scan checks on the placed database |
| `make check-pins`, `check-scan`, `check-xsim`, `check-clock`, `check-outline`, `check-tm2`, `check-model` | the project's own checks beside sign-off |
| `make check-rejects` | shows each own check failing on a bad input |
| `make views`, `make check-model` | hand-off views in `build/views`, and each Liberty model against the block's own timing |
| `make signoff` | rebuilds through the seventh ECO round, then runs the whole sign-off and the own checks |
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
  see at most 93.4 ps of slew at the typical corner (sign-off on eco-10),
  with the SRAM clock pins at the early end of the skew window, global
  route without
  overflow, a detailed route that converges to no violation, fill, GDS, and
  seven ECO rounds on the routed database that size drivers on their
  extracted load and repair antennas after their route, the second to
  seventh on sign-off's own extraction of the round before and with every
  net routed again; the third to seventh add buffers of at least
  `sg13g2_buf_4`, treat a load over 90% of a cell's limit (85% from the
  sixth) as a miss and repair setup first by sizing alone, the fourth to
  seventh leave the delay cells to hold repair, the fifth to seventh count
  fan-out without the antenna diodes, so that they add no buffer but hold
  buffers, the sixth and seventh repair hold to 0.08 ns, and the seventh
  repairs setup to 0.3 ns and holds each SRAM input's slew to 90% of its
  limit (`runs/clock_gate_split.rst`, `runs/eco_extracted_load.rst`,
  `runs/eco_rounds_three_to_five.rst`, `runs/eco_rounds_six_seven.rst`)
- A whole sign-off run on the seventh ECO round's GDS (run `eco-10`), in
  both modes at the slow, typical and fast corners: SIGNOFF PASS, with
  these 29 checks passing: lock, design, bench, coverage, mutants,
  gatesim, size, equiv, rtl, structure, crossings, placement, macros,
  grid, routing, antenna, drc, lvs, slack, electrical, clocks, power, ir,
  corners, parasitics, sdc, constrained, exceptions and goals; frozen,
  rebuilt, levels, faults and record do not apply to this run. It wrote
  `runs/signoff.csv` (`--record`), so its record check had nothing to
  compare. Whole runs on the earlier rounds (eco-4 to eco-9) ended OPEN,
  the last two on misses of a few picoseconds or femtofarads that each
  next round repaired with a wider margin (`runs/signoff_runs.rst`).
- The project's own checks, each seen to fail on the bad input that
  `make check-rejects` builds (run on commit `a612479` against eco-10's
  database and views). On eco-10's database the pin
  match, the scan shift through all eight chains, the four-state
  simulation, the TopMetal2 check, the model check (views of commit
  `a612479`) and the outline check on the floorplan pass. The SDC sets no clock slew limit, so no clock slew check of the
  project's own is needed.
- TopMetal2 belongs to the chip, so `make check-tm2` requires that the
  block's GDS holds no TopMetal2 shape. The kit's TopMetal2 spacing rule for
  wide parallel lines then has nothing of the block's to judge.
- Hand-off views (`make views`): GDS, LEF abstract, netlists, SDC of both
  modes, and SPEF and Liberty at the slow, typical and fast corners, each
  model written in a session of its own, from eco-10. A Liberty arc holds
  one clock-to-output value and `write_timing_model` writes the latest;
  at the fast corner, where the earliest was up to 3.28% below it, each
  clocked output arc is moved midway between the two
  (`flow/scripts/views_centre.py`), and the model check passes at every
  corner (`doc/integration.rst`, section Hand-off views).

Open (the first with its figures in `signoff/pending`):

- Clock insertion delay (3.140 ns at the slow corner against 2.7 ns) and
  skew (0.963 ns slow, 0.623 ns fast, against 0.6 ns), on eco-10, in the
  project's own clock check. On eco-5 (3.137 ns), the placement estimate
  of the same tree read 2.386 ns and 0.350 ns: ten tree nets that join
  pins in two channels of the memory column are routed 1.0 to 1.7 mm
  round it, and 220 of the 312 late registers lie behind one of them
  (`runs/clock_detours.rst`). Bypassing delay buffers and repeating those
  nets on the routed tree was weighed and would at best bring the delay
  near the limit; the fix needs the tree built again, with every ECO
  round after it. Trials of the tree step alone with other gate groups
  and buffer spacings gained at most 0.11 ns on the estimate
  (`runs/clock_tree_trials.rst`).
- The IR drop is measured with ideal supplies on every TopMetal1 pin, and
  the grid has no horizontal Metal5 straps over the logic area.
- The die is 1.4966 times as tall as wide and the core 1.5006, both within
  the outline check's 0.5% (design review, row 16).
- The six surviving mutants change no port. Each is explained in
  `runs/mutants.rst`.
- The delivered SDC sources the sign-off command's helper for the port
  budgets, which a chip team without that command cannot read.
