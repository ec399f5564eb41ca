# Anteater-IME

Anteater-IME is the lockstep-checked integer motion-estimation partition of a
camera SoC, built in ASAP7 for a 1.125 GHz core clock. Two SAD engines search
a ±32 by ±16 window around every 16x16 macroblock, return the best vector and
cost of nine shapes, and are compared. The top level `anteater_ime` holds
eight copies of the hardened slice `ime_slice` (one reference bank of two
SRAMs and one SAD lane each) and its own crossbar, sequencer, merges,
comparator and registers: 16 SRAMs in all.

![ime_slice routed](runs/ime_slice_routed.png)

The design is **not signed off**. Both levels were built to GDS by the stages
of `make signoff` (run make signoff 4, flow of commit `d3c2a5f`, sign-off on
`30dbb76`). The slice's sign-off ends `SIGNOFF OPEN`: every check passes but
its slews (22 pins at FF, worst 339.7 ps against 320). The top's routing,
lvs, drc, parasitics and macros now pass. It misses setup by 43.3 ps, hold
at FF by 10.4 ps and static IR drop over the slices (1.72% against 1.5%),
and its slews and the clock slews of one gated tree are open.

![anteater_ime routed](runs/anteater_ime_routed.png)

## Targets and results

Each figure names the run that made it (records in `runs/`). Slack through the
SRAMs rests on their typical-only timing view, so it is an estimate, and so
are power and IR drop.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 888.9 ps (1.125 GHz) | met: setup +5.2 ps at SS | ime_slice signoff 4, runs/make_signoff_4.rst |
| Hold, slice | no negative slack | met: +7.6 ps at FF, +15.9 ps at SS | ime_slice signoff 4 |
| Core clock, top | 888.9 ps | setup -43.3 ps at SS, 31 endpoints, from `u_slice_b0/bank_rdata` through the crossbar; flat timing -152.3 ps | anteater_ime signoff 3, own checks 4 |
| Hold, top | no negative slack | -10.4 ps at FF, 35 endpoints, worst from `scan_in[9]` into a slice; flat -20.1 ps at FF | anteater_ime signoff 3, own checks 4 |
| Sustained cycles per macroblock | at most 570 | 544 | bench `test=workload`, both sign-off runs |
| Read latency, every bank | same, at most 8 | 5 from every bank to engine A | own checks 4 |
| Engine B delay | exactly 2 cycles | 7 from every bank to engine B, 2 after A | own checks 4 |
| Slice cells | planned 24,000, bar 72,000 | 35,733 at synthesis, 43,956 routed (taps included) | ime_slice signoff 4 |
| Top cells, own | planned 16,000, bar 48,000 | 40,169 at synthesis, 58,736 routed (taps included) | anteater_ime signoff 3 |
| Slice utilization | 54% (routed) | 54.8% | own checks 4 |
| Outline | 4:3 | 1.3333, and every floorplan target of the routed top | own checks 4 |
| Channels and spine | at most 12 um | widest 11.88 um in both rows | own checks 4 |
| Engine separation, pins | A west, B east; south pin order | pass | own checks 4 |
| Top global-route overflow | 0 | 0 | anteater_ime grt 6 |
| DRC, LVS, routing, slice | clean | pass | ime_slice signoff 4 |
| DRC, LVS, routing, top | clean | pass | anteater_ime signoff 3 |
| SLVT share | at most 32% | 0.5% slice, 1.9% top | final reports of make signoff 4 |
| Static IR drop, slice | 0.5% | 0.24% VDD, 0.38% VSS at 26.3 mW | ime_slice signoff 4 |
| Static IR drop, top | 1.5% | 1.63% VDD, 1.72% VSS at 235.6 mW, worst over the slices | anteater_ime signoff 3, rerun |
| Slews | Liberty's limits | slice 22 pins at FF (worst 339.7 ps), clock pins pass; top 36 pins at SS (worst 518.0 ps), 16 clock pins up to 159.2 ps at TT | both sign-off runs |
| Line and branch coverage | 90% | slice 100% and 100%, top 100% and 98.6% | sign-off `coverage`, both levels |
| Mutants | 26 of 30, 14 of 20 control | slice 30 of 30 and 15 of 20 (5 survivors); top 29 of 30 and 17 of 20 (4 survivors) | sign-off `mutants`; runs/mutants_1.rst, runs/mutants_2.rst |
| Scan shift, every chain | passes | slice 4 chains, flat top 40 chains | own checks 4 |

## Status

Figures below come from the records in `runs/`, each of which names its
commit. The runs named above are in runs/make_signoff_4.rst.

Closed in this state:
- Specification, interface specification and review table (`doc/`).
- Full RTL at N = 4, reference model and testbench. The nine bench runs pass
  under sign-off at both levels with `bench_mb_cycles` 544. The bench checks
  the safety outputs in every cycle against a shadow of ERROR_STATUS, and
  its `reset_short` run applies core resets of 1 to 3 cycles.
- RTL freeze at commit `035657a` (runs/rtl_freeze.rst). Changes since then
  each name their reason in the commit.
- Slice layout: setup, hold, routing, drc, lvs, parasitics, IR drop, clock
  tree, gatesim, equivalence and mutants pass in sign-off (26 checks).
- Top layout: routing, drc, lvs, parasitics, macros, grid, power,
  equivalence and the clock skew at the ports pass in sign-off (24 checks
  in its rerun). The band's IR drop miss of make signoff 3 is gone.
- The repair on each routed database swaps threshold voltages for setup,
  slow pins and hold without touching a wire (`flow/eco_swap.tcl`,
  `flow/eco_apply.tcl`). The slice also repairs and routes again before it.
- Own checks that pass: read latency, four-state, scan shift through every
  chain of both levels, every floorplan target of the routed top and 16 of
  17 of the slice.
- CI: `.ci/run` passed on a clean clone of commit `30dbb76` in 540 s, with
  an empty HOME, run beside the slice's repair.

Open:
- Top setup -43.3 ps at SS on 31 endpoints, from the slices' `bank_rdata`
  through the crossbar to the engine A lane words. The clock tree of this
  build started its repair at -270 ps on the clock-gate enables (-187 ps in
  make signoff 3) and ended at -74.4 ps, and the routed top read -97.8 ps
  before its swaps. Make signoff 3 had -1.3 ps after the same stage.
- Top hold -10.4 ps at FF on 35 endpoints. The repair after routing only
  swaps threshold voltages, and slowing 448 cells gained 7.7 ps.
- Top clock slews: the gated tree of `u_refill.head_clock` has no leaf
  buffers, and 16 of its register clock pins reach up to 159.2 ps at TT
  against 60.
- Data slews over 320 ps: slice 17 pins at TT and 22 at FF (worst
  339.7 ps), top 36 at SS (worst 518.0 ps). Sign-off's extraction sets the
  cut resistances itself (17.2 ohm for V1 to V3), higher than those the
  flow's extraction reads, so the flow saw no slice pin over 300 ps.
- Top static IR drop 1.63% on VDD and 1.72% on VSS against 1.5%, worst over
  the slices, with each slice's own power counted (235.6 mW in all). The
  slices are fed only where an M8 strap crosses one of their M5 straps,
  through stacks that now hold four cuts a layer so as to meet the via
  rules; VSS read 1.57% with the old stacks in make signoff 3.
- The top's `levels` check stays open while the slice's own run is open.
- Flat timing fails: setup -152.3 ps at SS from `rst_n`, where the flat run
  refers the input budget to a mean clock latency of 631.6 ps against
  491.0 ps in the top's own run; hold -20.1 ps at FF from the top's registers
  into the slices. The slice's own hold repair puts two HB2xp67 cells on its
  `rst_n` input (559 ps at SS in make signoff 3), which its input budget of
  0 ps at the mean latency calls for.
- Slice utilization 54.8% against 54%.
- Cell counts are above plan (slice 35,733 against 24,000, top 40,169
  against 16,000), inside sign-off's bar of 1.5 times the setting.
- Four top mutants survive (runs/mutants_1.rst): a reference-row select
  stuck at 1, `read_pending` stuck at 1, the lane's `u_word_gate` enable
  stuck at 1 and a next current-row load inverted. By the analysis in that
  record none can change a top-level output under any input, and a
  per-cycle trace of every output matched with each of them, including 207
  short core resets, but the check could not prove them and no test catches
  them. The analysis of two of them rests on the top's fill and row order,
  so a slice driven by another top would show them at `lane_sum`.
- Five slice mutants survive (runs/mutants_2.rst). Four clock-gate enable
  faults of the lane change `lane_sum` only under slice inputs that the top
  never drives. The slice unit test `tests/unit/slice` catches them, and CI
  runs it, but no sign-off check does. The fifth inverts `reset_n` in the
  read-data gate and changes only values that no specification defines.
- Unit tests run in `make unit`, and all but the top's smoke test in CI
  (runs/unit_tests_1.rst), but in no sign-off check. `tb_registers` had
  stopped at its time limit since the AXI readies began to follow a sampled
  `rst_n`, and it now follows that rule and passes.
- Bench weaknesses: a status bit that rises a few cycles late but before
  its result leaves passes; an injection replaced before it acts keeps its
  bits allowed until the next reset; a flush has no cycle deadline for
  clearing the row retry; the `reset_short` wait times come from a trace of
  the current RTL, so a change in its timing would move the resets without
  notice. The slice unit test checks that `lane_sum` and `bank_rdata` hold
  between results, which neither specification states.
- `res_data` while `res_valid` is low is left open by the interface
  specification, so a fault that changes only that value cannot be caught by
  a test written from it, although the mutants check counts it.
- The kit's SRAM model ORs each write into the old word. The bench's `ring`
  and `reset_short` cases rewrite 448 and 384 addresses with new data, and
  `reset_short` fails with 8 errors on that model. Sign-off simulates the
  SRAM with a model that replaces the word, on which every run passes.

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
| `make signoff` | both levels to GDS, `signoff run` on each level, and the project's own checks below |
| `make check-final-LEVEL` | floorplan, pin, scan and utilization targets on the routed database |
| `make scan` | scan shift through every chain of the routed slice and the flat top |
| `make flat-timing` | setup and hold of the top and its eight slices flat in OpenSTA, both modes at SS and FF, from the routed netlists and SPEF |
| `make read-latency` | read latency per bank and engine from the synthesized and the routed netlists |
| `make pin-table` | the routed top's south pins against `constraints/anteater_ime_south.pins`, written to `doc/south_pins.rst` |
| `make fourstate` | four-state Icarus simulation: no control output unknown after reset |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
