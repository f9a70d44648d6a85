# Baboon-GMAP

Baboon-GMAP is the HDR gamut legalizer of a broadcast frame synchronizer. It takes one 4:4:4 pixel per
clock as 12-bit R'G'B' in BT.2020 primaries, PQ or HLG coded, maps it to PQ, HLG or BT.1886 output in
BT.2020 or BT.709 primaries, and pulls colours that lie outside the target gamut back towards its boundary
in the ICtCp space. It is one flat sky130hd block with ten sky130_sram_1kbyte_1rw1r_32x256_8 macros that
hold the curve and boundary tables, one clock at 90 MHz and a constant latency of 43 cycles. Tables and
settings arrive as CRC-checked packets in vertical blanking.

![Routed layout of run r08: ten table macros in two rows, logic in the street between them](runs/images/route_small.png)

## Targets and results

Two releases stand. **Release 1.1 (commit 4344c37) is the release that ships**: both revisions are
signed off there (run r18). Release 1.2 removes the 10,078 synthesized cells that served no function
and gives the ECO a reserve derived from its edit. Its base revision is signed off (runs r19 and r20),
but its ECO revision, rebuilt on the new base with 100 gates and one flop, missed setup and slew in
three recorded attempts (best -0.292 ns at sign-off, run r19), so by the rule set for this release,
release 1.1 remains the one that ships, and the miss stands in signoff/pending. The table gives release 1.2's figures, with
release 1.1's ECO revision for comparison.

Figures come from the runs named, at SAMPLE_BITS 12 (runs/). Placement figures use estimated wire
parasitics, and routed figures are the sign-off command's own, from parasitics extracted afresh. Macro
timing rests on the SRAM's typical-only Liberty with a 10% derate, so every macro path figure, the
power and the IR drop are estimates.

| Target | Specification | Base revision, release 1.2 | ECO revision, release 1.2 (not signed off) | ECO revision, release 1.1 (ships) | Source |
|---|---|---|---|---|---|
| Clock | 11.111 ns (90 MHz) at ss_100C_1v60, 0.33 ns setup uncertainty, 5% OCV | +0.235 ns in mode func, every corner and mode positive | -0.292 ns in mode func (16 reciprocal and limit endpoints), third attempt; every other corner and mode positive | +0.060 ns | base r19, r20; ECO r19; release 1.1 r17, r18 |
| Hold | at ff_n40C_1v95, 50 ps uncertainty | +0.080 ns | +0.080 ns | +0.067 ns | r19; r17 |
| Scan shift | 25 MHz, eight chains | every corner positive in mode shift; 8 chains of 665 or 666 flops shift clean | six chains of 666 and two of 665, shift clean | six chains of 666 and two of 665, shift clean | r19, r20, scripts/scan_shift.py; r17 |
| Throughput | one pixel per cycle, no stall | 1.0 pixel per cycle in the workload run | 1.0 | 1.0 | bench, `bench_pixels_per_cycle` |
| Latency | constant, at most 44 cycles | 43 cycles in every run | 43 | 43 | bench, `bench_latency_cycles` |
| Size | about 38,000 placed cells planned, corrected to the measured size in the specification's Size section; sign-off's planned size `cells` 76,000 bounds the synthesized count, buffers and ties aside, at 1.5 times (114,000) | 53,670 synthesized (50,994 buffers and ties aside), 67,365 placed after routing (taps and fill aside); no cell drives only unread kept wires | size check passes | 81,091 placed | r19, scripts/size_table.py; r17 |
| ECO change | 60 to 120 gates and one flop, at most 300 cells added or moved | | 100 gates and one flop; 153 cells added and 51 moved (204 of 300), 55 resized (4 in place), 1 removed | 214 gates and one flop; 227 added and 32 moved (259 of 300) | r19; r17 |
| Frozen design | floorplan, macros, grid, clock tree, pins, pin order, outline | | unchanged but for the listed cells (frozen passes with the generated list) | unchanged but for the listed cells | r19; r17 |
| Outline | about 1.5:1, long side west to east; die 5.28 to 5.334 mm² | 2,799.1 by 1,868.6 µm core, 1.50:1, die 5.333 mm², the outline of RTL freeze | the same | the same | r19, lock and goals |
| Starting utilization | 46% | 44.7% in the outline kept from RTL freeze (45.9% in releases 1.0 and 1.1); open, see Status | | | r19, scripts/measure.py |
| Routing layers | signals on met1 to met4, met5 power only | met5 carries no signal wire | the same | the same | r19; r17 |
| Accuracy (DR-1) | grey ramp of PQ codes 0 to 1,000 monotonic, within two codes | monotonic, worst 2 codes | bench run ramp passes | passes | bench run ramp, `python3 -m model.accuracy` |
| Coverage | 90% of lines and branches | 100% of lines, 95.6% of branches | passes | passes | `make bench`, r19; `make eco-bench` |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | r19; r17 |
| DRC, LVS | clean | clean (density not checked) | clean, LVS clean | clean | r19; r17 |
| Antennas | clean | clean | clean | clean | r19; r17 |
| Slew, capacitance | 0.75 ns and the cells' limits | no miss | 3 pins of one base net at 0.790 ns (pending) | no miss | r19; r17 |
| Clock-pin slew | 150 ps at typical | no pin over | no pin over | no pin over | r19; r17 |
| Clock skew, insertion | reported | 0.64 ns over registers at ss, 0.24 ns at ff; mean insertion 3.94 ns at ss and 1.44 ns at ff | the same tree | 0.71 and 0.26 ns; 4.12 and 1.52 ns | r19, scripts/clock_report.tcl; r17 |
| Power | reported | 146.5 mW in the workload run (149.9 mW in release 1.1), estimate | 146.6 mW, estimate | 150.0 mW, estimate | r19; r17 |
| Static IR drop | at most 3% per rail, SRAMs at 5 mW | 0.66% on VDD, 0.69% on VSS, estimate | 0.66% and 0.69%, estimate | 0.67% and 0.70%, estimate | r19; r17 |
| Match with the RTL and the synthesized netlist | register by register | rtl and equiv pass | rtl and equiv pass | pass | r19; r17 |

## Status

Release 1.1 ships. It is commit 4344c37: both revisions signed off, rebuilt from a clean clone in run
r18. To build it, check out 4344c37 in a clean clone and run `make signoff THREADS=8` (2 hours 2
minutes in run r18). Release 1.0 is commit a0b1941 (the base signed off, the ECO with a setup miss,
run r15); build it the same way from that commit.

Release 1.2, closed:

- The 10,078 synthesized cells that drove only the adders' unread kept prefix wires are removed at
  their cause: flow/synth.tcl drops the keep mark after ABC and purges what then drives nothing, with
  the reason beside the commands. ABC's mapping is unchanged, master for master
  (`scripts/size_table.py --before`), the RTL and the testbench are unchanged, and equiv, rtl,
  bench, coverage and mutants pass as before. The size table shows 0 such cells (the specification's
  Size section, run r19). The tie cells fell with them from 2,061 to 92.
- The before-and-after table against run r08 is in the record of run r19 (scripts/compare_runs.py):
  13,504 fewer placed cells (-16.7%), 12.4% less cell area, 5.4% less wire, 3.4 mW less power in the
  workload run (combinational logic -2.8 mW, clock network -0.7 mW, registers and macros unchanged,
  estimates), setup +0.235 ns and hold +0.080 ns, clock insertion 3.94 ns at ss (4.12 before).
- The outline, pin order, macro places, power grid and clock plan are kept. At the same outline the
  starting utilization is 44.7%, below the 46% target: the locked die-area goal (5.28 to 5.334 mm²)
  allows no die more than 1% smaller, and a smaller core would change the pins, the strap ends and the
  abstract view that integration places against. scripts/measure.py and `make check-floorplan` hold
  the outline and list the utilization target as open.
- The ECO reserve is derived from the edit (the specification's ECO plan): 2.1 ns on the interpolator
  outputs, none on the boundary address. The base holds 1.70 ns of it (reciprocal bank; 1.82 ns on
  the limit bank), 0.13 and 0.36 ns more than run r08; placement and sizing could not hold the whole
  2.1 ns, and no RTL was changed for it.
- The ECO stage finds every base object by simulation and proof (scripts/eco_cones.py), and the
  frozen except list of signoff/gmap_eco.toml is written by scripts/eco_frozen.py from the stage's
  change list; the stage ran on the new base with no base name edited. The edit has 100 gates and
  one flop, within the 60 to 120 that the requirements expect.
- The route stage runs in three sessions, since the incremental global route stopped with GRT-0228,
  and its repair round no longer degrades the database (run r19).
- The base revision of release 1.2 gives SIGNOFF PASS (run r19, `signoff run --record`), and
  `make signoff THREADS=8` from a clean clone of 0f71059 with an empty HOME and no build folder took
  1 hour 55 minutes (run r20): the base gave SIGNOFF PASS in `signoff run` and in `signoff run
  --release`, lock and record included, with every own check passing, and the run rebuilt run r19's
  databases of both revisions byte for byte. The renewed runs/signoff.csv and signoff/pending
  (commits 03343ef and 45e4cb6) were merged into that clone during its route stage, before any
  sign-off; the record of run r20 says so.
- `make views views-check` and `make eco-views eco-views-check` rebuilt the hand-off views of both
  revisions from the run r19 databases (whose netlist, DEF and SDC the release run r20 rebuilt byte for
  byte) and read them back: PASS, with no unconstrained endpoint in either mode. The LEF's size and its
  124 pins with all 329 shapes, and gmap_pins.csv, equal release 1.1's for both revisions
  (`python3 scripts/compare_lef_pins.py` against release 1.1's LEF, `diff` of the pin order files).
- CI (`.ci/run`, which runs `make ci`) passed in 17 minutes (16 min 39 s) from a clean checkout of
  99bff19 with an empty HOME and the machine otherwise idle, and in 18 minutes from 03343ef with the
  release run beside it.

Release 1.2, open:

- The ECO revision of release 1.2 is not signed off. Three recorded attempts missed (run r19); the
  best, attempt 3, misses setup by 0.292 ns (16 endpoints of the reciprocal and limit banks) and
  leaves three pins at 0.790 ns of slew. Legalizing the cells that repair adds or resizes, with
  every other base cell locked, costs 0.37 to 0.46 ns on the crowded street round the boundary banks,
  and the base holds 1.70 ns of the 2.1 ns reserve. By the rule for this release, release 1.1 remains
  the one that ships; signoff/pending lists both items with this figure and cause, and the record of
  run r19 gives the next steps. Attempt 4 (sizing again after legalization, commit 0cd2fe4) and two
  trials that let nearby base cells shift (d89fe00) did not close it within the 300-cell limit.
  In run r20 the ECO revision gave SIGNOFF OPEN in `signoff run` (29 passed, slack and electrical open)
  and SIGNOFF FAIL in `--release`, which admits no open item, so `make signoff` fails as it should.
- The starting utilization target (44.7% against 46%), as above.
- The router's retry step in flow/eco.tcl stopped once with `invalid command name "}"` in a trial at 4
  threads; it was not read further.
- Unchanged from release 1.1: at 12 bits the worst colour error over random in-gamut colours is 2.1 to
  3.0 dE_ITP, and the compressor leaves colours more than four times beyond the boundary outside it
  (the specification's Accuracy section); DRC density and glitch power are not checked; 6 of 17,364
  rtl compare points rest on random cycles.

The figures of release 1.2 come from runs r19 and r20, on commits 0e4aa17 to 0f71059 (the release run
builds 0f71059); later commits change only documents, runs/signoff.csv, signoff/pending and the
generated except list of signoff/gmap_eco.toml, apart from flow/eco.tcl for ECO attempt 4 and two
trials (commits 0cd2fe4 and d89fe00), which no release run includes.


## RTL freeze

RTL freeze is declared at commit f6663fc. From there on an RTL change needs a reason from a report, a
review finding or a failing test, written in its commit message. The last change before freeze
answers sign-off's rtl item of run r06. Coverage runs in CI (`make bench`, from `make ci`).

## Using the repository

Tools that the project needs: `signoff` (the sign-off command of this machine, which judges every
result), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Magic, Netgen and
Python 3.11 with NumPy. The PDK is sky130A in `$PDK_ROOT`, and the flow reads the sky130hd platform
files in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is:

    make ci

| Target | What it does |
|---|---|
| `make cases` | writes the case files in tests/cases/ from the reference model |
| `make bench` | `signoff run signoff/gmap.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `place` | the flow stages, each saving its database under build/gmap/ |
| `make check-floorplan` | stitches the chains on a copy of the placed database and holds it to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | bench, placement, early sign-off and floorplan check, as CI runs it |
| `make cts`, `route`, `final`, `gds` | the back-end stages and the GDS |
| `make checks` | the project's own checks on the final database |
| `make signoff` | both revisions to GDS, then side by side for each revision `signoff run`, its own checks and `signoff run --release`, outside CI; fails when either revision fails any of them |
| `make eco-src`, `eco-bench` | the rounding ECO's patched copy of the sources in build/eco/src, and its bench sign-off |
| `make eco-synth`, `eco`, `eco-gds` | synthesis of the patched copy, the ECO stage on the base database into build/eco/final, and its GDS |
| `make eco-frozen` | writes the frozen except list of signoff/gmap_eco.toml from the ECO stage's change list (`eco-signoff` runs it first) |
| `make eco-checks`, `eco-signoff` | the own checks on the ECO revision, and `signoff run signoff/gmap_eco.toml` followed by them |
| `make eco-image` | the picture of the ECO's area with its added and resized cells marked |
| `make views`, `eco-views` | the hand-off views of each revision (GDS, LEF, Liberty, netlists, SPEF, SDC, pin order) in build/gmap/views and build/eco/views; `views-check` and `eco-views-check` read them back |
| `make images` | the layout picture and the IR drop map for a run record, from the final database and sign-off's reports |

build/ may be a link to a folder outside the checkout. A stage reruns only when the content of its
inputs changes.

## Documents

- doc/specification.rst: the specification, with the data path, number formats, arithmetic, memories,
  clocking and floorplan.
- doc/interface.rst: ports, packets, settings, status and what happens where requests meet.
- doc/verification.rst: the reference model, the case files and the testbench.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/integration.rst: what chip integration needs to place, feed, clock, test and program the block.
- runs/: the table of runs and a record of each run that decided something.
