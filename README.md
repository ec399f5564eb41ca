# Anteater-IME

Anteater-IME is the lockstep-checked integer motion-estimation partition of a
camera SoC, built in ASAP7 for a 1.125 GHz core clock. Two SAD engines search
a ±32 by ±16 window around every 16x16 macroblock, return the best vector and
cost of nine shapes, and are compared. The top level `anteater_ime` holds
eight copies of the hardened slice `ime_slice` (one reference bank of two
SRAMs and one SAD lane each) and its own crossbar, sequencer, merges,
comparator and registers: 16 SRAMs in all.

![anteater_ime placed](runs/anteater_ime_placed.png)

The design is **not signed off**. It is placed at full size at both levels;
clock trees, routing, GDS and the full sign-off run are open (see Status).

## Targets and results

Figures come from the run named in the last column, at commit `cd3a6a5` unless it says otherwise. Timing at placement uses ideal clocks and the SRAMs' typical-only view, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 888.9 ps (1.125 GHz) | met at placement, both levels | runs/ime_slice_place_1.rst, runs/anteater_ime_place_1.rst |
| Sustained cycles per macroblock | at most 570 | 544 | bench, `test=workload` |
| Read latency, every bank | same, at most 8 | 5 from every bank to engine A, from the synthesized netlists | runs/read_latency_1.rst |
| Engine B delay | exactly 2 cycles | 7 from every bank to engine B, 2 after A | runs/read_latency_1.rst |
| Slice cells | planned 24,000, bar 72,000 | 35,444 (first synthesis) | runs/synthesis_1.rst |
| Top cells, own | planned 16,000, bar 48,000 | 39,751 (first synthesis) | runs/synthesis_1.rst |
| Slice utilization | 54% (routed) | 50.4% placed, sized for 54% after routing growth | runs/ime_slice_place_1.rst |
| Outline | 4:3 | 425.52 x 319.14 um, 4:3 | runs/anteater_ime_place_1.rst |
| Channels and spine | at most 12 um | spine 11.88 um, gaps 2.02 um | runs/anteater_ime_place_1.rst |
| SLVT share | at most 32% | 0% at placement | runs/ime_slice_place_1.rst |
| Static IR drop | 0.5% slice, 1.5% top | not run | |
| Setup WNS at placement, SS | no worse than -44 ps | slice +17.7 ps, top +1.9 ps | runs/ime_slice_place_1.rst, runs/anteater_ime_place_1.rst |
| Top global-route overflow | 0 | 1,351 | runs/anteater_ime_place_1.rst |
| Line and branch coverage | 90% | 100% lines, 98.6% branches | sign-off `coverage` at commit `80065f4` |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | sign-off `mutants` at commit `80065f4` |

## Status

Closed in this state:
- Specification, interface specification and review table (`doc/`).
- Full RTL at N = 4, reference model and testbench. The eight bench runs pass
  under sign-off (`design`, `bench`), with `bench_mb_cycles` 544.
- Both levels placed at full size with non-negative setup slack at SS, scan
  flip-flops, chains and clock gates in. Early sign-off passes at both levels.
- CI: `make ci` passed on a clean clone in 9 min 33 s at commit `cd3a6a5`
  (bench 8 of 8 runs, mutants 28 of 30 and 17 of 20, both gates and the
  early sign-off at both levels).
- Sign-off `size` passes at both levels (35,442 and 39,745 cells as sign-off
  counts them).

Open:
- The top's band is congested at global route (1,351 overflow). The band
  height must be derived again from this demand.
- Hold at the slice's SRAM inputs (-12.7 ps at FF, ideal clocks) waits for the
  clock tree and hold repair.
- Clock trees, routing, GDS, hand-off views from the routed slice, flat
  timing, the scan shift simulation, the four-state simulation on the
  netlists and the full sign-off run at both levels are not built yet. The
  four-state simulation passes on the RTL (runs/fourstate_1.rst). No
  full `signoff run` has been made, so nothing is signed off.
- Cell counts are above plan (slice 35,444 against 24,000, top 39,751 against
  16,000), inside sign-off's bar of 1.5 times the setting.
- Five mutants survive (three always-on clock gates, two register loads that
  the fixed fill order hides). None changes an output that the specification
  defines.
- The top's IR-drop analysis with the slices' power (review R17) is not built.
- The kit's SRAM model ORs each write into the old word. The bench's cases
  never rewrite a searched address with different data, so a rewrite with new
  data is not tested in simulation.
- The slice's `rst_n` is the one slice port that is not registered inside the
  slice, so its budget rests on the top's reset tree.
- The current buffer (about 6,900 cells) and the two merges (about 7,300
  each) are the largest parts of the top and the first candidates if the top
  must shrink.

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
OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, Python 3, GNU make, and the `signoff` command,
which is the project's sign-off. The ASAP7 platform is used where it lies
(`$FLOW_HOME/platforms/asap7`).

## Use

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off `lock`, `design`, `bench` and `mutants` on the top; the slice through placement with the placed-database gate, the floorplan check and early sign-off; the top's early sign-off on its synthesized netlist |
| `make placed` | both levels through placement, with reports under `build/LEVEL/reports` |
| `make abstract` | the slice's LEF and Liberty views for the top |
| `make read-latency` | read latency per bank and engine from the synthesized netlists |
| `make fourstate` | four-state Icarus simulation: no control output unknown after reset |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
