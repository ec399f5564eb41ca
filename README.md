# Anteater-IME

Anteater-IME is the lockstep-checked integer motion-estimation partition of a
camera SoC, built in ASAP7 for a 1.125 GHz core clock. Two SAD engines search
a ±32 by ±16 window around every 16x16 macroblock, return the best vector and
cost of nine shapes, and are compared. The top level `anteater_ime` holds
eight copies of the hardened slice `ime_slice` (one reference bank of two
SRAMs and one SAD lane each) and its own crossbar, sequencer, merges,
comparator and registers: 16 SRAMs in all.

The design is **not signed off**. Make signoff 10 (commit `ac314fb`,
runs/make_signoff_10.rst) rebuilt the top on slice timing views measured in
the slice's own timing (runs/view_accuracy_1.rst). The slice's sign-off (run
ime_slice signoff 10) ends `SIGNOFF PASS`. The top's timing checks (run
anteater_ime signoff 10, `--only timing`) leave setup -14.1 ps at SS on 5
endpoints, all on the `refill_data` port paths into `refill_code`; hold, the
slew limits, clocks and the constraint checks pass. Flat timing (run flat
timing 5) meets every path between the top and the slices and fails only on
that path. The top's whole sign-off run was not made on this build.

![ime_slice routed](runs/ime_slice_routed.png)

![anteater_ime routed](runs/anteater_ime_routed.png)

The slice's picture is of make signoff 6, the top's of make signoff 10.

## Targets and results

Each figure names the run that made it (records in `runs/`). Slack through the
SRAMs rests on their typical-only timing view, so it is an estimate, and so
are power and IR drop.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 888.9 ps (1.125 GHz) | met: setup +5.6 ps at SS | ime_slice signoff 10, runs/make_signoff_10.rst |
| Hold, slice | no negative slack | met: +7.2 ps at FF | ime_slice signoff 10 |
| Core clock, top | 888.9 ps | setup -14.1 ps at SS, 5 endpoints, `refill_data[55]` to `refill_code[55]`; flat the same, every path between top and slices met (+16.9 ps into the slices) | anteater_ime signoff 10 (timing only), flat timing 5 (make signoff 10) |
| Hold, top | no negative slack | met: +3.8 ps at FF; flat +3.8 ps at FF, +10.2 ps at SS | anteater_ime signoff 10 (timing only), flat timing 5 |
| Sustained cycles per macroblock | at most 570 | 544 | bench `test=workload`, both sign-off runs |
| Read latency, every bank | same, at most 8 | 5 from every bank to engine A, synthesized and routed netlists | make signoff 10 |
| Engine B delay | exactly 2 cycles | 7 from every bank to engine B, 2 after A | make signoff 10 |
| Slice cells | planned 24,000, bar 72,000 | 35,733 at synthesis, 42,878 routed (taps included) | ime_slice signoff 6 |
| Top cells, own | planned 16,000, bar 48,000 | 40,112 at synthesis, 53,252 routed (taps included) | anteater_ime signoff 9 |
| Slice utilization | 54% (routed) | 53.8%, at a setting of 0.54 | make signoff 6, `make check-final-ime_slice` |
| Outline | 4:3, goal at most 141,400 um2 | 434.16 by 325.62 um, 141,371 um2, placed | make signoff 5 |
| Channels and spine | at most 12 um | widest 11.88 um in both rows | own checks 4 |
| Engine separation, pins | A west, B east; south pin order | pass | own checks 4 |
| Top global-route overflow | 0 | 0 | anteater_ime grt 17 |
| DRC, LVS, routing, slice | clean | pass | ime_slice signoff 10 |
| DRC, LVS, routing, top | clean | pass; router 0 violations after 1 h 34 min | anteater_ime signoff 9 |
| SLVT share | at most 32% | 0.3% slice (make signoff 6), 1.8% top (anteater_ime signoff 6) | final reports |
| Static IR drop, slice | 0.5% | 0.38% at 26.1 mW | ime_slice signoff 6 |
| Static IR drop, top | 1.5% | met: 1.04% worst rail, slices' power counted (235.2 mW, estimate) | anteater_ime signoff 9 |
| Slews | Liberty's limits | met at both levels; top's 82 pins of make signoff 9 gone with the 40% margin at global route | ime_slice signoff 10, anteater_ime signoff 10 (timing only) |
| Line and branch coverage | 90% | slice 100% and 100%, top 100% and 98.6% | sign-off `coverage`, both levels |
| Mutants | 26 of 30, 14 of 20 control | slice 30 of 30 and 15 of 20 (5 survivors); top 29 of 30 and 17 of 20 (4 survivors) | sign-off `mutants`; runs/mutants_1.rst to runs/mutants_3.rst |
| Scan shift, every chain | passes | slice 4 chains, flat top 40 chains | make signoff 9 |

## Status

Figures below come from the records in `runs/`, each of which names its
commit. The last build is make signoff 10 (runs/make_signoff_10.rst); where
it ran no check, make signoff 9's figures stand (runs/make_signoff_9.rst).

Closed in this state:
- Slice: `SIGNOFF PASS`, 28 checks (run ime_slice signoff 10), gate
  simulation 16 of 16 with the fixed bench.
- Slice timing views: each input's setup and hold and each output's arc are
  measured in the slice's own timing (`f096e06`); with them the top reads
  every boundary path within 2.4 ps of flat timing, setup from the slices
  16.4 ps pessimistic (runs/view_accuracy_1.rst). Flat timing 5 meets every
  path between the top and the slices in both modes at SS and FF.
- Top hold and slews: hold met (+3.8 ps at FF) and no slew, capacitance or
  fanout miss at any corner (run anteater_ime signoff 10, timing checks).
- Specification, interface specification, integration notes and review
  table (`doc/`), with the reset register of the top and its review finding
  R18.
- Full RTL at N = 4, reference model and testbench. The nine bench runs
  pass under sign-off with `bench_mb_cycles` 544. RTL freeze at commit
  `035657a` (runs/rtl_freeze.rst); changes since then name their reason in
  the commit.
- Top reset: the top's core-domain units and the slices take `rst_n`
  through a reset register (`918bfc5`, `7412813`), which removed the reset
  paths from the top's worst setup (-63.2 to -9.6 ps) and the -96.1 ps
  reset path from flat timing.
- Scan enable: a tree in place of the repair's chain of 30 buffers
  (`62d69f0`); flat shift setup went from -634.8 to +1,626.8 ps.
- Top route: 0 violations in 1 h 34 min at 12 threads, global route with no
  overflow and setup and hold met (+0.81 and +5.04 ps, run anteater_ime
  grt 16).
- Top drc, lvs, routing, IR drop (1.04%), grid, power, clocks, bench,
  coverage, mutants and the constraint checks pass (run anteater_ime
  signoff 9).
- Own checks of make signoff 9: both floorplan checks, read latency (5 and
  7 cycles from every bank, synthesized and routed netlists), four-state,
  scan through every chain of both levels, and the seven unit tests pass.
- Hand-off views from one target, `make handoff`; the plain SDC of each
  mode and corner, read back on the hand-off netlist and SPEF, gives
  sign-off's worst slack (make signoff 9: `READBACK PASS`).
- CI: `.ci/run` passed on a clean clone of commit `ac314fb` in 1,072 s,
  with an empty HOME, while the top's detailed route shared the machine
  (837 s on `3b4616e` alone).

Open:
- Top setup -14.1 ps at SS on 5 endpoints (run anteater_ime signoff 10):
  `refill_data[55]` into `refill_code[55]`, whose clock from a copy of the
  `u_refill` head gate arrives 87 ps before the port budgets' reference
  register. Global route ended at +12.0 ps; the route cost 55 ps.
- The top's whole sign-off run (drc, lvs, ir, power, function and project
  checks), four-state, scan, the unit tests and the hand-off views were not
  run on make signoff 10; `runs/signoff.csv` keeps make signoff 9's top
  figures. The top's routed floorplan check (`CHECK PASS`) and read latency
  (5 and 7 cycles from every bank) did run on it.
- Slice budgets: derived from flat timing 5 with a margin of 10 ps
  (runs/flat_timing_5_budgets.rst), not yet in the slice's SDC, and the
  slice not built against them.
- The top's hand-off Liberty is still written by `write_timing_model` alone,
  with the scalar checks and single output arcs that runs/view_accuracy_1.rst
  measures on the slice's views.
- The interface specification gives no outcome for a slice read driven in
  the cycle `rst_n` falls: the design drops it after a one-cycle reset and
  delivers it after a longer one (runs/mutants_3.rst). The top never uses
  such a word.
- Mutant survivors: top draws of mutants 1 and 3 leave four survivors each,
  none of which can change a top output by the analyses in
  runs/mutants_1.rst and runs/mutants_3.rst; the slice unit test catches
  two of this draw's (21 and 95), no sign-off check does. Two (90 and 93)
  change only values that no specification defines.
- Bench weaknesses: a status bit that rises a few cycles late but before
  its result leaves passes; an injection replaced before it acts keeps its
  bits allowed until the next reset; a flush has no cycle deadline for
  clearing the row retry; the `reset_short` wait times come from a trace of
  the RTL. The slice unit test checks that `lane_sum` holds between
  results, which neither specification states. `res_data` while
  `res_valid` is low is left open by the interface specification.
- The kit's SRAM model ORs each write into the old word, on which the
  bench's `reset_short` fails. Sign-off simulates the SRAM with a model that
  replaces the word, on which every run passes.
- Cell counts are above plan (slice 35,733 against 24,000, top 40,112
  against 16,000), inside sign-off's bar.
- Release 1.0 is not made.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | hand-written SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated test inputs and expected results |
| `tests/unit/` | short unit tests of single units |
| `constraints/` | SDC by level and mode, south-edge pin order |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `designs/`, `signoff/` | design descriptions and sign-off configuration per level |
| `doc/` | design specification, interface specification, review table |
| `runs/` | run table and records |

## Tools

The build needs the installed tools of the machine: Yosys (with `read_slang`),
OpenROAD, OpenSTA, KLayout, Verilator 5, Icarus Verilog, Python 3, GNU make, and the `signoff` command,
which is the project's sign-off. The ASAP7 platform is used where it lies
(`$FLOW_HOME/platforms/asap7`).

## Use

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off `lock`, `design`, `bench`, `coverage` and `mutants` on the top; the slice through placement with the placed-database gate, the floorplan check and early sign-off; the top's early sign-off on its synthesized netlist; every unit test but the top's smoke test |
| `make unit` | the seven unit tests under `tests/unit`, each needing its PASS line; fails if any fails |
| `make placed` | both levels through placement, with reports under `build/LEVEL/reports` |
| `make routed` | both levels to GDS (`build/LEVEL/6_final.gds`) with the final reports and pictures |
| `make abstract` | the routed slice's LEF and Liberty views (SS, TT, FF, each in its own session), beside its netlist `6_final.v` and SPEF `6_final.spef` |
| `make signoff` | both levels to GDS, `signoff run` on each level, the project's own checks below, the unit tests and the hand-off views |
| `make check-final-LEVEL` | floorplan, pin, scan and utilization targets on the routed database |
| `make scan` | scan shift through every chain of the routed slice and the flat top |
| `make flat-timing` | setup and hold of the top and its eight slices flat in OpenSTA, both modes at SS and FF, from sign-off's routed netlists and parasitics, with the slice port budgets checked in every instance |
| `make handoff` | hand-off views of both levels in `build/handoff/LEVEL/`: GDS, LEF, Liberty at SS, TT and FF, routed Verilog, sign-off's SPEF and a plain SDC per mode and corner, read back in OpenSTA against sign-off's slack; run after `make signoff`'s sign-off runs (it is part of that target) |
| `make read-latency` | read latency per bank and engine from the synthesized and the routed netlists |
| `make pin-table` | the routed top's south pins against `constraints/anteater_ime_south.pins`, written to `doc/south_pins.rst` |
| `make fourstate` | four-state Icarus simulation: no control output unknown after reset |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
