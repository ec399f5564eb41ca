# Anteater-IME

Anteater-IME is the lockstep-checked integer motion-estimation partition of a
camera SoC, built in ASAP7 for a 1.125 GHz core clock. Two SAD engines search
a ±32 by ±16 window around every 16x16 macroblock, return the best vector and
cost of nine shapes, and are compared. The top level `anteater_ime` holds
eight copies of the hardened slice `ime_slice` (one reference bank of two
SRAMs and one SAD lane each) and its own crossbar, sequencer, merges,
comparator and registers: 16 SRAMs in all.

The design is **not signed off**. The slice `ime_slice` is: its sign-off
ends `SIGNOFF PASS`, 28 checks (run ime_slice signoff 8 of make signoff 8,
at the specification's 0.54, routed 53.8%; runs/make_signoff_8.rst), as in
make signoff 5 to 7. The top `anteater_ime` of make signoff 8 (commit
`76c968f`) routed to 0 violations in 1 h 34 min, where make signoff 6's
route took 5 h 54 min, since its clock nets now use the default rule
(runs/anteater_ime_route_7.rst). Its sign-off (run anteater_ime signoff 8)
ends `SIGNOFF FAIL`: setup -63.2 ps at SS on 29 endpoints from `rst_n` to
clock-gate enables and 58 slews at SS stay open, and two project items
failed (a pending row that nothing fails under, and run figures of record
from make signoff 6), both now mended; hold, clocks, drc, lvs, IR drop,
grid, routing, mutants, levels and the constraint checks pass. Flat
timing has not been run on a repaired top, so the slice budgets are not yet
rederived.

![ime_slice routed](runs/ime_slice_routed.png)

![anteater_ime routed](runs/anteater_ime_routed.png)

The slice's picture is of make signoff 6, the top's of make signoff 8.

## Targets and results

Each figure names the run that made it (records in `runs/`). Slack through the
SRAMs rests on their typical-only timing view, so it is an estimate, and so
are power and IR drop.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 888.9 ps (1.125 GHz) | met: setup +5.6 ps at SS | ime_slice signoff 8, runs/make_signoff_8.rst |
| Hold, slice | no negative slack | met: +7.2 ps at FF | ime_slice signoff 8 |
| Core clock, top | 888.9 ps | setup -63.2 ps at SS, 29 endpoints, `rst_n` to the refill gates' enables; flat timing -42.5 ps on make signoff 4's netlists | anteater_ime signoff 8 (make signoff 8), flat timing 2 |
| Hold, top | no negative slack | met: +2.9 ps at FF; flat -20.1 ps on make signoff 4's netlists | anteater_ime signoff 8, flat timing 2 |
| Sustained cycles per macroblock | at most 570 | 544 | bench `test=workload`, both sign-off runs |
| Read latency, every bank | same, at most 8 | 5 from every bank to engine A | own checks 4 |
| Engine B delay | exactly 2 cycles | 7 from every bank to engine B, 2 after A | own checks 4 |
| Slice cells | planned 24,000, bar 72,000 | 35,733 at synthesis, 42,878 routed (taps included) | ime_slice signoff 6 |
| Top cells, own | planned 16,000, bar 48,000 | 40,169 at synthesis, 55,198 routed (taps included) | anteater_ime signoff 6 |
| Slice utilization | 54% (routed) | 53.8%, at a setting of 0.54 | make signoff 6, `make check-final-ime_slice` |
| Outline | 4:3, goal at most 141,400 um2 | 434.16 by 325.62 um, 141,371 um2, placed | make signoff 5 |
| Channels and spine | at most 12 um | widest 11.88 um in both rows | own checks 4 |
| Engine separation, pins | A west, B east; south pin order | pass | own checks 4 |
| Top global-route overflow | 0 | 0 | anteater_ime grt 6 |
| DRC, LVS, routing, slice | clean | pass | ime_slice signoff 8 |
| DRC, LVS, routing, top | clean | pass; router 0 violations after 1 h 34 min | anteater_ime signoff 8 |
| SLVT share | at most 32% | 0.3% slice (make signoff 6), 1.8% top (anteater_ime signoff 6) | final reports |
| Static IR drop, slice | 0.5% | 0.38% at 26.1 mW | ime_slice signoff 6 |
| Static IR drop, top | 1.5% | met: 1.04% worst rail, slices' power counted (235.2 mW, estimate) | anteater_ime signoff 8 |
| Slews | Liberty's limits | slice: none over the limit; top: 58 pins at SS (worst 453.9 ps), clock pins within limits | ime_slice signoff 8, anteater_ime signoff 8 |
| Line and branch coverage | 90% | slice 100% and 100%, top 100% and 98.6% | sign-off `coverage`, both levels |
| Mutants | 26 of 30, 14 of 20 control | slice 30 of 30 and 15 of 20 (5 survivors); top 29 of 30 and 17 of 20 (4 survivors) | sign-off `mutants`; runs/mutants_1.rst, runs/mutants_2.rst |
| Scan shift, every chain | passes | slice 4 chains, flat top 40 chains | own checks 4 |

## Status

Figures below come from the records in `runs/`, each of which names its
commit. The slice's runs are in runs/make_signoff_5.rst, the top's last
sign-off in runs/anteater_ime_signoff_6.rst.

Closed in this state:
- Specification, interface specification, integration notes and review
  table (`doc/`).
- Full RTL at N = 4, reference model and testbench. The nine bench runs pass
  under sign-off at both levels with `bench_mb_cycles` 544. The bench checks
  the safety outputs in every cycle against a shadow of ERROR_STATUS, and
  its `reset_short` run applies core resets of 1 to 3 cycles.
- RTL freeze at commit `035657a` (runs/rtl_freeze.rst). Changes since then
  each name their reason in the commit.
- Slice signed off: `SIGNOFF PASS`, 28 checks (run ime_slice signoff 5).
  Its slews, the last miss of make signoff 4, came from the repair stages
  reading the SPEF once, which left the FF corner with less wire
  capacitance than the file (runs/extraction_correlation_1.rst). Each
  corner now reads it.
- Top layout of make signoff 5 with threshold swaps only (run anteater_ime
  signoff 6): routing, drc, lvs, parasitics, macros, power, equivalence,
  crossings, bench, gate simulation, mutants and the constraint checks pass
  in sign-off.
- Top clock tree (run anteater_ime cts 8): the repair no longer speeds up
  the clock branch that holds the top's registers to the slices' insertion,
  which had left the slices' registers 190 ps behind the top's in make
  signoff 4; gates under 200 registers are cloned per cluster; setup after
  the tree -0.16 ps and at global route +0.25 ps with no overflow.
- Own checks that pass: read latency on the synthesized and the routed
  netlists, four-state, scan shift through every chain of both levels, the
  south pin order of the routed top (`make pin-table`), every floorplan
  target of the routed top (make signoff 4) and all but the utilization
  setting of the slice (make signoff 5).
- Unit tests run by `make unit`, the short ones in CI.
- Hand-off views from one target, `make handoff` (run handoff 1, on make
  signoff 4's outputs): the plain SDC of each mode and corner, read back on
  the hand-off netlist and SPEF, gives sign-off's worst setup and hold slack
  within 0.05 ps at both levels. The views of a level that is not signed off
  say so in the folder's README.
- CI: `.ci/run` passed on a clean clone of commit `40e0abc` in 529 s, with
  an empty HOME, unit tests included.

Open:
- Make signoff 8 (runs/make_signoff_8.rst): top setup -63.2 ps at SS on 29
  endpoints, `rst_n` to the enables of the refill gates' copies, whose
  clock arrives about 120 ps before the top registers' mean that the port
  budget refers to; the registered reset tree of the closure plan is the
  next step. 58 slews at SS (worst 453.9 ps), which the routed repair with
  slew buffers (`TOP_ECO_ROUTE=1`) addresses at the cost of a second route,
  now about 1.5 h. The delay cell at an endpoint's own pin for the global
  route's hold miss is tried (run anteater_ime grt 14) and not committed.
  The own checks of this build had not ended at this commit.
- Make signoff 7 (runs/make_signoff_7.rst), from an empty build folder on
  a new machine: the slice is rebuilt to make signoff 6's figures and signed
  off again; the top's global route now ends with setup met (+0.1 ps) and
  one hold miss (-2.8 ps, `refill_data[106]` into `u_refill.tail_entry[106]`,
  which the hold repair does not buffer, for a reason not yet found). Its
  detailed route had not ended when this state was committed (1,344
  violations after five passes and 5 h 30 min at 12 threads; nine tenths
  of the violations on M2 to M4, while M7 carries 2% of the wire). A trial
  that reserved more of M2 to M4 at global route did not finish its first
  global route in 50 minutes (run anteater_ime grt 11). The top's route
  takes most of a working session, so the top's sign-off, flat timing and
  the slice budgets wait for a session that begins from a routed top.
- Make signoff 6: the slice is signed off; the top was routed (0
  violations, 5 h 54 min), repaired by threshold swaps and judged by
  sign-off (run anteater_ime signoff 7, runs/make_signoff_6.rst): IR drop
  and grid now pass (0.96% VDD, 1.04% VSS with the paired M8 straps), and
  setup -11.8 ps, hold -3.56 ps, 88 slews and 3 clock slews stay open.
  Its own checks after sign-off had not ended when this state was
  committed.
- Top setup -4.9 ps and hold -1.85 ps (anteater_ime signoff 6). The repair
  with slew buffers, hold delay cells and sizing (`flow/eco_hold.tcl`) now
  reads the routed database's own SPEF (its extraction in the same session
  had dropped the router's min-area patches, which broke make signoff 5's
  route) and routes again every net of a changed cell; in the flow's view of
  make signoff 5's top it gave setup +5.03 ps and hold +4.91 ps. Its
  detailed route, in a session of its own, reworks the whole die as a first
  route does (3 to 5 hours at the top), so it is off by default
  (`TOP_ECO_ROUTE=1`), and the misses are to be met before routing (run
  anteater_ime eco 5).
- Top slews (anteater_ime signoff 6): 456 slice inputs that the placement
  and global-route views gave no limit (now given), and port wires through
  the channel between the slices, whose buffers the placer drew to the band
  (the next build moves them to their pins).
- Top clock slews: 8 pins over 60 ps at TT on registers that the tree
  builder's clusters left 40 to 72 um from their leaf; such registers now
  move to a nearer leaf of the same tree (87 in make signoff 6).
- Top grid: the tree's cells were held before their supplies were
  connected; they are now connected first.
- The top's tree calls for 3,713 hold buffers in make signoff 6, 2,854 of
  them on scan inputs. The next build walks each chain again in clock order
  once the tree is built and moves port buffers to their pins: on make
  signoff 6's placement its tree needed 1,001 hold buffers, and its global
  route met hold (+5.01 ps) with setup at -1.84 ps and no overflow (run
  anteater_ime cts 9, commit `d5b9b77`, not routed).
- Top static IR drop 1.63% on VDD and 1.72% on VSS against 1.5% (make
  signoff 4), worst over the slices, with each slice's own power counted
  (235.6 mW in all). The top's M8 straps now come in pairs around each
  slice row's centre line, where sign-off draws a slice's current; no
  sign-off has judged them yet. With the slice's 0.38%, VSS read 2.10% for
  both levels against 2%.
- Flat timing fails (run flat timing 2, on make signoff 4's routed
  netlists and sign-off's own parasitics). The run now refers the port
  budgets to the top's own registers, as the top's sign-off does, which took
  func SS setup from -152.3 to -42.5 ps (`rst_n` to `bank_addr[49]`). Hold
  -20.1 ps at FF from the top's registers into the slices follows from the
  clock offset of make signoff 4. Shift SS setup -163.7 ps is a path from
  `scan_en` into a slice's clock gate, which only the flat run times: it
  leaves `scan_en` free in shift, where sign-off holds it at 1.
- The slice's port budgets are not yet rederived from flat timing. The
  tools exist (`flow/slice_budgets.py`, checked in `make flat-timing`), and
  their table for make signoff 4 is runs/flat_timing_2_budgets.rst, but
  the specification now sets the margin (10 ps on each side); the
  derivation waits for a flat run on a repaired top.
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
  `rst_n`, and it now follows that rule and passes. It drives every write
  strobe high, and presents no read as `rst_n` falls.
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
| `make signoff` | both levels to GDS, `signoff run` on each level, the project's own checks below, the unit tests and the hand-off views |
| `make check-final-LEVEL` | floorplan, pin, scan and utilization targets on the routed database |
| `make scan` | scan shift through every chain of the routed slice and the flat top |
| `make flat-timing` | setup and hold of the top and its eight slices flat in OpenSTA, both modes at SS and FF, from sign-off's routed netlists and parasitics, with the slice port budgets checked in every instance |
| `make handoff` | hand-off views of both levels in `build/handoff/LEVEL/`: GDS, LEF, Liberty at SS, TT and FF, routed Verilog, sign-off's SPEF and a plain SDC per mode and corner, read back in OpenSTA against sign-off's slack; run after `make signoff`'s sign-off runs (it is part of that target) |
| `make read-latency` | read latency per bank and engine from the synthesized and the routed netlists |
| `make pin-table` | the routed top's south pins against `constraints/anteater_ime_south.pins`, written to `doc/south_pins.rst` |
| `make fourstate` | four-state Icarus simulation: no control output unknown after reset |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
