# Anteater-IME

Anteater-IME is the lockstep-checked integer motion-estimation partition of a
camera SoC, built in ASAP7 for a 1.125 GHz core clock. Two SAD engines search
a ±32 by ±16 window around every 16x16 macroblock, return the best vector and
cost of nine shapes, and are compared. The top level `anteater_ime` holds
eight copies of the hardened slice `ime_slice` (one reference bank of two
SRAMs and one SAD lane each) and its own crossbar, sequencer, merges,
comparator and registers: 16 SRAMs in all.

The design is **not signed off**, although both levels end `SIGNOFF PASS`.
`make flat-timing` fails on the slice port budgets, and no single `make
signoff` from a clean checkout has yet given these results. The layout is
that of make signoff 12 (build inputs of commit `41d1a15`,
runs/make_signoff_12.rst) with the top's ECO stage of commit `3b2f376`,
which sets a repeater on a long wire of a setup path and delay cells on
hold paths after the threshold swaps (run anteater_ime eco 10,
runs/anteater_ime_eco_9.rst). The slice's sign-off
(run ime_slice signoff 12) ends `SIGNOFF PASS`, 27 checks, and the top's
(run anteater_ime signoff 13) `SIGNOFF PASS`, 29 checks: setup +4.2 ps at
SS and hold +8.0 ps at FF, in both modes. Flat timing of the top with its
eight slices meets setup and hold at SS and FF (run flat timing 8). Still
open: the slice port budgets of the specification, which 1,826 of 36,384
flat figures miss, a `make signoff` from a clean checkout, and release 1.0,
which is not made.

![ime_slice routed](runs/ime_slice_routed.png)

![anteater_ime routed](runs/anteater_ime_routed.png)

The slice's picture is of make signoff 12 and the top's of run anteater_ime
eco 10, drawn by the final reports
(`flow/report_final.tcl`) and scaled by `flow/shrink_picture.py`.

## Targets and results

Each figure names the run that made it (records in `runs/`). Slack through the
SRAMs rests on their typical-only timing view, so it is an estimate, and so
are power and IR drop.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 888.9 ps (1.125 GHz) | met: setup +7.4 ps at SS | ime_slice signoff 12 |
| Hold, slice | no negative slack | met: +8.0 ps | ime_slice signoff 12 |
| Core clock, top | 888.9 ps | met: setup +4.2 ps at SS | anteater_ime signoff 13 |
| Hold, top | no negative slack | met: +8.0 ps at FF, +10.1 ps at SS, both modes | anteater_ime signoff 13 |
| Sustained cycles per macroblock | at most 570 | 544 | bench `test=workload`, both sign-off runs |
| Read latency, every bank | same, at most 8 | 5 from every bank to engine A, synthesized and routed netlists | anteater_ime eco 10 |
| Engine B delay | exactly 2 cycles | 7 from every bank to engine B, 2 after A | anteater_ime eco 10 |
| Slice cells | planned 24,000, bar 72,000 | 35,733 at synthesis, 42,878 routed (taps included) | ime_slice signoff 12 |
| Top cells, own | planned 16,000, bar 48,000 | 40,100 at synthesis, 54,821 routed (taps included) | anteater_ime signoff 13, anteater_ime eco 10 |
| Slice utilization | 54% (routed) | 53.8% | ime_slice signoff 12 |
| Outline | 4:3, goal at most 141,400 um2 | 432.0 by 324.0 um, 139,968 um2 | anteater_ime signoff 13 |
| Channels and spine | at most 12 um | widest 11.88 um in both rows | own checks 4 |
| Engine separation, pins | A west, B east; south pin order | pass | own checks 4 |
| Top global-route overflow | 0 | 0 | anteater_ime grt 19, make signoff 12 |
| DRC, LVS, routing, slice | clean | pass | ime_slice signoff 12 |
| DRC, LVS, routing, top | clean | pass; router 0 violations after the route and after the ECO route | anteater_ime signoff 13 |
| SLVT share | at most 32% | 0.3% slice, 0.9% top | final reports, make signoff 12 and anteater_ime eco 10 |
| Static IR drop, slice | 0.5% | 0.38% at 26.1 mW | ime_slice signoff 12 |
| Static IR drop, top | 1.5% | 1.04% worst rail, slices' power counted (235.3 mW, estimate) | anteater_ime signoff 13 |
| Slews | Liberty's limits | met at both levels | ime_slice signoff 12, anteater_ime signoff 13 |
| Line and branch coverage | 90% | slice 100% and 100%, top 100% and 98.6% | sign-off `coverage`, both levels |
| Mutants | 26 of 30, 14 of 20 control | slice 30 of 30 and 15 of 20; top 28 of 30 and 17 of 20 | sign-off `mutants`; runs/mutants_1.rst to runs/mutants_4.rst |
| Scan shift, every chain | passes | slice 4 chains, flat top 40 chains | anteater_ime eco 10 |
| Flat timing, top with eight slices | setup and hold met | met: setup +4.2 ps at SS, hold +8.0 ps at SS and +7.1 ps at FF, both modes; top into slices +5.1 ps | flat timing 8, anteater_ime eco 10 |

## Status

Figures below come from the records in `runs/`, each of which names its
commit. The last build is make signoff 12 (runs/make_signoff_12.rst) with
the top's ECO stage run again at commit `3b2f376` (run anteater_ime eco 10,
runs/anteater_ime_eco_9.rst).

Closed in this state:
- Slice: `SIGNOFF PASS`, 27 checks (run ime_slice signoff 12), and its
  routed floorplan check (`CHECK PASS`, 4 chains, longest 976).
- Top: `SIGNOFF PASS`, 29 checks (run anteater_ime signoff 13): setup
  +4.2 ps at SS (`refill_data[34]` into `refill_code[34]`), hold +10.1 ps
  at SS, +11.8 ps at TT and +8.0 ps at FF, in both modes; DRC, LVS,
  routing, grid, IR drop (1.04%), power, clocks, electrical limits, bench
  (15 of 15 runs), coverage, mutants, equivalence, gate simulation and the
  constraint checks.
- The release bars of the sign-off command pass at both levels on the
  same layouts (runs ime_slice release 1 and anteater_ime release 1).
- Flat timing of the top with its eight slices (run flat timing 8,
  `FLAT PASS`): setup +4.2 ps at SS, hold +8.0 ps at SS and +7.1 ps at FF,
  in both modes.
- The top's ECO stage (`flow/eco_hold.tcl`, `flow/eco_route.sh`) sets,
  after the threshold swaps, a repeater on each wire of a setup path that
  costs over 40 ps to its net's only load (one, on `refill_valid`'s wire
  from the spine into the band, which took that path from -9.3 to
  +41.6 ps), and a delay cell on every hold path within 8 ps at either
  corner (60), and routes the new nets (commits `fd70dbb`, `3b2f376`).
- Error reporting: ERROR_STATUS bits 1 and 2 are set once for each error,
  from the lane flags, and no lane flag of a word loaded before a one-cycle
  reset is reported (`95055dd`). The bench runs `error_clear` and
  `reset_inject` fail on the RTL before the mend and pass after it
  (`a52feb4`), and pass in both sign-off runs (ime_slice signoff 12,
  anteater_ime signoff 13). The top's equivalence, RTL comparison, gate
  simulation, coverage and mutants pass on the changed RTL and its netlist
  (run anteater_ime signoff 13).
- The refill port paths of make signoff 10 (`refill_data` into
  `refill_code`, -14.1 ps) are met, with +4.2 ps or more at sign-off (run
  anteater_ime signoff 13), after the refill entry registers' gate copies
  were balanced each on its own and given 30 ps more setup uncertainty at the tree and global
  route (`ff976bc`, `6a0ed57`, `0d9a8b8`).
- Own checks on the layout of run anteater_ime eco 10: both routed floorplan checks
  (`CHECK PASS`), read latency (5 and 7 cycles from every bank), four-state,
  scan shift through every chain of both levels, the south pin table and the
  hand-off views (`READBACK PASS`).
- As-built figures: section 9 of the Design Specification and the
  integration notes give the floorplan, pins, clock arrivals, power, IR
  drop and open items of the layout of run anteater_ime eco 10.
- Unit tests: eight, with `make unit-flags`, which catches the top mutant
  that sign-off's bench cannot reach (runs/mutants_4.rst).
- Specification, interface specification, integration notes and review
  table (`doc/`). RTL freeze at commit `035657a` (runs/rtl_freeze.rst);
  changes since then name their reason in the commit.
- CI: `.ci/run` passed on a clean clone of commit `ad10585` in 550 s, with
  only PATH set and a HOME that does not exist.

Open:
- Slice port budgets: flat timing 8 finds 1,826 of 36,384 figures outside
  the specification's budgets of 60% of the period (worst `bank_rdata[93]`
  of `u_slice_b2`, 675.2 ps against 533.3 ps at SS), so `make flat-timing`
  fails on them.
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
- Mutant survivors: the top's draw leaves five (runs/mutants_4.rst). Mutant
  12 (a lane-2 error flag mask into the comparator) and the slice's 21 and
  95 are caught by unit tests, by no sign-off check. 90 and 93 change only
  values that no specification defines.
- Bench weaknesses: a status bit that rises a few cycles late but before
  its result leaves passes; an injection replaced before it acts keeps its
  bits allowed until the next reset; a flush has no cycle deadline for
  clearing the row retry; the `reset_short` wait times come from a trace of
  the RTL. An uncorrectable word that only engine B sees cannot be made at
  the ports, so the bench does not reach it (the unit tests `registers` and
  `flags` do), and `reset_inject` tries one-cycle resets in compute cycles
  only. The slice unit test checks that `lane_sum` holds between results,
  which neither specification states. `res_data` while `res_valid` is low is
  left open by the interface specification.
- The kit's SRAM model ORs each write into the old word, on which the
  bench's `reset_short` fails. Sign-off simulates the SRAM with a model that
  replaces the word, on which every run passes.
- Cell counts are above plan (slice 35,733 against 24,000, top 40,100
  against 16,000), inside sign-off's bar.
- The top's repair after routing is a stage of the flow
  (`flow/eco_swap.tcl`, `flow/eco_apply.tcl`, `flow/eco_hold.tcl`,
  `flow/eco_route.sh`), rerun from committed files by `make`. One ECO
  script that the layout no longer needs stands outside the build and CI:
  `flow/retired/eco_repair.tcl`, the slew, hold and setup repair that ran
  as `flow/eco_hold.tcl` with `make TOP_ECO_ROUTE=1` at commit `d3b70f8`.
- No `make signoff` has run from a clean checkout since the ECO stage
  changed: make signoff 12 ran at `41d1a15`, and only its ECO stage and
  what follows ran again at `fd70dbb` and `3b2f376`, in its build folder.
  Every stage before the ECO stage has the same inputs at both commits.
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
| `make unit` | the eight unit tests under `tests/unit`, each needing its PASS line; fails if any fails |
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
