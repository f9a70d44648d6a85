# Baboon-GMAP

Baboon-GMAP is the HDR gamut legalizer of a broadcast frame synchronizer. It takes one 4:4:4 pixel per
clock as 12-bit R'G'B' in BT.2020 primaries, PQ or HLG coded, maps it to PQ, HLG or BT.1886 output in
BT.2020 or BT.709 primaries, and pulls colours that lie outside the target gamut back towards its boundary
in the ICtCp space. It is one flat sky130hd block with ten sky130_sram_1kbyte_1rw1r_32x256_8 macros that
hold the curve and boundary tables, one clock at 90 MHz and a constant latency of 43 cycles. Tables and
settings arrive as CRC-checked packets in vertical blanking.

![Routed layout of the base of releases 1.3 and 1.3.1 (runs r24 to r26): ten table macros in two rows, logic in the street between them](runs/images/route_r24.png)

## Targets and results

**Release 1.3.1 (commit 058b135) is the release that ships**: both revisions give SIGNOFF PASS in
`signoff run` and `--release` in one `make signoff` from a clean clone (release run r26), with the ECO
revision's frozen item judging the committed except list, which `make eco-frozen` holds to the ECO
stage's change list. Its flow stages have release 1.3's inputs, and its slack, power, ECO change
and clock figures equal release 1.3's. Figures come from runs r25 and r26 at SAMPLE_BITS 12, whose figures equal run r24's. Routed figures are
the sign-off command's own, from parasitics extracted afresh. Macro timing rests on the SRAM's
typical-only Liberty with a 10% derate, so every macro path figure, the power and the IR drop are
estimates.

| Target | Specification | Base revision | ECO revision | Source |
|---|---|---|---|---|
| Clock | 11.111 ns (90 MHz) at ss_100C_1v60, 0.33 ns setup uncertainty, 5% OCV | +0.159 ns in mode func, every corner and mode positive | +0.158 ns | r25, r26 |
| Hold | at ff_n40C_1v95, 50 ps uncertainty | +0.073 ns | +0.073 ns | r25, r26 |
| Scan shift | 25 MHz, eight chains | every corner positive in mode shift; chains of 665 or 666 flops shift clean | six chains of 666 and two of 665 | r25, r26, scripts/scan_shift.py |
| Throughput, latency | one pixel per cycle; constant, at most 44 cycles | 1.0 pixel per cycle, 43 cycles | the same | bench |
| Size | about 38,000 placed cells planned, corrected to the measured size in the specification's Size section | 53,670 synthesized, 66,512 placed after routing (taps and fill aside) | 54,035 synthesized; size check passes | r25, r26, scripts/size_table.py |
| ECO change | 60 to 120 gates and one flop, at most 300 cells added or moved | | 100 gates and one flop; 138 of 300 cells added or moved by sign-off's count | r25, r26 |
| ECO room | 2,800 free sites within 10 µm of the 28 reconnected nets (specification, ECO plan) | scripts/eco_room.tcl passes | | r25, r26 |
| ECO reserve | 2.1 ns on the interpolator outputs | 1.92 ns held (reciprocal bank), 2.12 ns (limit bank) | | r24 |
| Frozen design | floorplan, macros, grid, clock tree, pins, pin order, outline | | frozen passes with the committed except list of 21 cells (the new register, 19 resized gates, one removed buffer); `make eco-frozen` passes: no macro, clock network cell or other register changed, and the list is the one that the change list calls for | r26 |
| Outline | about 1.5:1, long side west to east; die 5.28 to 5.334 mm² | 2,799.1 by 1,868.6 µm core, 1.50:1, die 5.333 mm², the outline of RTL freeze | the same | lock and goals |
| Starting utilization | 46% | 44.7% in the outline kept from RTL freeze; open | | scripts/measure.py |
| Routing layers | signals on met1 to met4, met5 power only | met5 carries no signal wire | the same | r25, r26 |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 100% of lines, 95.6% of branches; 28 of 30, 19 of 20 | the same | `make bench`, `make eco-bench` |
| DRC, LVS, antennas | clean | clean (density not checked) | clean | r25, r26 |
| Clock tree | mean insertion at most 3.0 ns and skew at most 0.40 ns at ss, clock power 15% below release 1.2's 28.26 mW | mean 3.26 ns at ss, 1.22 ns at ff (missed); skew 0.62 and 0.21 ns without the seven early flops (missed); clock network 17.51 mW (met) | the same tree | r24 to r26, scripts/clock_report.tcl |
| Power | reported | 135.9 mW in the workload run, estimate | 136.0 mW | r25, r26 |
| Static IR drop | at most 3% per rail, SRAMs at 5 mW | 0.64% on VDD, 0.66% on VSS, estimate | | r25, r26 |
| Match with the RTL and the synthesized netlist | register by register | rtl and equiv pass | rtl and equiv pass | r25, r26 |

## Status

Release 1.3.1 ships: commit 058b135, release run r26. To build it, check out that commit in a clean
clone and run `make signoff THREADS=8` (2 hours 12 minutes in run r26). It holds the layout of release
1.3 (commit d70421d, release run r25). Release 1.1 is commit 4344c37 and release 1.0 is commit a0b1941;
build them the same way. Release 1.2 (commit 4eda3ca) never shipped, since its ECO revision missed
setup.

What release 1.3 changes against release 1.1:

- Synthesis drops the keep mark on the adders' prefix terms after ABC and purges what then drives
  nothing (10,078 cells, ABC's mapping unchanged master for master, run r19).
- Placement keeps room for the rounding ECO at the centre of each interpolator bank, held by fixed
  decap and fill cells that the ECO stage removes, and scripts/eco_room.tcl holds the final base to it.
- A clock tree planned from the floorplan (the specification's Clock tree section): a buf_16 root at
  the clk pin, the tool's H-tree without sink clustering, every register one gate copy or leaf buffer
  below the tree, no pad cells, sizing towards the mean arrival, and the boundary's hue select register
  clocked one tree level early, which moves 0.7 ns of the banks' clock cost into the ECO reserve (run
  r24).
- The ECO stage keeps the better of its first route and its repair round, both timed on extracted
  parasitics, and times the repair round on the global routes of the nets that it changed.
- The outline, pin order, macro places, power grid and RTL are those of release 1.1.

Closed in release 1.3.1:

- The ECO revision's frozen item judges the committed except list, and `make eco-frozen` (run by
  `make eco-signoff`) holds the build to it: it lists the clock network cells of both databases
  (scripts/clock_cells.tcl) and fails on an ECO change to a macro, a clock network cell or a register
  other than settings.round_reg, and on a change list that calls for another except list than the
  committed one, which no build writes. In run r26 no macro, clock network cell (1,363 in each
  database) or register other than the new one changed, and the list is the one that the change list
  calls for.

Closed in release 1.3:

- Both revisions sign off, and the ECO revision's setup miss of release 1.2 is gone: +0.158 ns with
  138 cells added or moved, on a base that holds 1.92 ns of the 2.1 ns reserve (run r24).
- Clock network power 17.51 mW against 28.26 mW in release 1.2, and the derate cost on the boundary
  banks' worst paths 0.056 and 0.072 ns against 0.081 and 0.133 ns (scripts/clock_report.tcl).
- The views of both revisions are rebuilt and read back, and their LEF pins and pin order equal
  release 1.1's.

Open:

- The clock tree's mean insertion (3.26 ns at ss against 3.0) and skew (0.62 ns against 0.40) aims.
  The tool's tree has six levels, three of them splitting only in two, and the aims need one level
  fewer (specification, Clock tree; doc/design_review.rst, DR-19). The reciprocal bank's derate cost
  fell by 31%, short of half.
- The starting utilization target (44.7% against 46%), since the outline of RTL freeze is kept.
- Unchanged from release 1.1: at 12 bits the worst colour error over random in-gamut colours is 2.1 to
  3.0 dE_ITP, and the compressor leaves colours more than four times beyond the boundary outside it
  (the specification's Accuracy section); DRC density and glitch power are not checked; 6 of 17,364
  rtl compare points rest on random cycles.

Release run r26 (`make signoff THREADS=8` from a clean clone of 058b135, empty HOME, no build folder):
both revisions gave SIGNOFF PASS in `signoff run` and in `--release`, `make eco-frozen` and every own
check passed, and the slack, power, ECO change and clock figures equal run r25's. Release run r25 built the same figures from
d70421d with databases equal to run r24's byte for byte; the views of both revisions were rebuilt from
them and read back, and their LEF pins and pin order equal release 1.1's
(scripts/compare_lef_pins.py). The views were not rebuilt in run r26. CI (`.ci/run`, which runs `make
ci`) passed in 17 min 11 s from a clean clone of 058b135.

Figures come from commits d70421d and 058b135 (runs r24 to r26). Later commits change only documents
and run records.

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
| `make checks` | the project's own checks on the final database, the ECO room among them |
| `make signoff` | both revisions to GDS, then side by side for each revision `signoff run`, its own checks and `signoff run --release`, outside CI; fails when either revision fails any of them |
| `make eco-src`, `eco-bench` | the rounding ECO's patched copy of the sources in build/eco/src, and its bench sign-off |
| `make eco-synth`, `eco`, `eco-gds` | synthesis of the patched copy, the ECO stage on the base database into build/eco/final, and its GDS |
| `make eco-frozen` | holds the ECO stage's change list to the committed frozen except list of signoff/gmap_eco.toml, and fails on a changed macro, clock network cell or register other than the new one (`eco-signoff` runs it first); `make eco-frozen-write` writes the list, to be read and committed |
| `make eco-checks`, `eco-signoff` | the own checks on the ECO revision, and `signoff run signoff/gmap_eco.toml` followed by them |
| `make eco-image` | the picture of the ECO's area with its added and resized cells marked |
| `make eco-route-retry` | the ECO stage's router retry on a small routed block, five cases in a few seconds |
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
