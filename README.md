# Baboon-GMAP

Baboon-GMAP is the HDR gamut legalizer of a broadcast frame synchronizer. It takes one 4:4:4 pixel per
clock as 12-bit R'G'B' in BT.2020 primaries, PQ or HLG coded, maps it to PQ, HLG or BT.1886 output in
BT.2020 or BT.709 primaries, and pulls colours that lie outside the target gamut back towards its boundary
in the ICtCp space. It is one flat sky130hd block with ten sky130_sram_1kbyte_1rw1r_32x256_8 macros that
hold the curve and boundary tables, one clock at 90 MHz and a constant latency of 43 cycles. Tables and
settings arrive as CRC-checked packets in vertical blanking.

![Routed layout of run r08: ten table macros in two rows, logic in the street between them](runs/images/route_small.png)

## Targets and results

Both revisions ship. The base revision truncates, and the ECO revision rounds the interpolated
boundary fields and the boundary hue while CONTROL bit 2 (round) is 1, with one added register. Figures come from
the runs named, at SAMPLE_BITS 12, on the commit that adds each run record (runs/). Placement figures use
estimated wire parasitics, and routed figures are the sign-off command's own, from parasitics extracted
afresh. Macro timing rests on the SRAM's typical-only Liberty with a 10% derate, so every macro path
figure is an estimate.

| Target | Specification | Base revision | ECO revision | Source |
|---|---|---|---|---|
| Clock | 11.111 ns (90 MHz) at ss_100C_1v60, 0.33 ns setup uncertainty, 5% OCV | +0.188 ns in mode func, every corner and mode positive | **-0.353 ns** in mode func on 17 endpoints of the limit interpolator (TNS -2.834 ns); every other corner and mode positive | base r08, r10, r15; ECO r14, r15 |
| Hold | at ff_n40C_1v95, 50 ps uncertainty | +0.070 ns | +0.069 ns, no delay cell added | r08; r14 |
| Scan shift | 25 MHz, eight chains | every corner positive in mode shift; 8 chains of 665 or 666 flops shift clean | mode shift positive; six chains of 666 and two of 665, shift clean | r08; r14, scripts/scan_shift.py |
| Throughput | one pixel per cycle, no stall | 1.0 pixel per cycle in the workload run | 1.0 | bench, `bench_pixels_per_cycle` |
| Latency | constant, at most 44 cycles | 43 cycles in every run | 43 cycles in every run | bench, `bench_latency_cycles` |
| Size | about 38,000 placed cells planned, corrected to the measured size in the specification's Size section; sign-off's planned size `cells` 76,000 bounds the synthesized count, buffers and ties aside, at 1.5 times (114,000) | 63,748 synthesized (56,074 buffers and ties aside), 80,869 placed after routing (taps and fill aside) | size check passes | r08, scripts/size_table.py; r14 |
| ECO change | 60 to 120 gates and one flop, at most 300 cells added or moved | | 100 gates and one flop in the edit; 129 cells added and 31 moved (160 of 300), 33 resized, 5 removed | r14 |
| Frozen design | floorplan, macros, grid, clock tree, pins, pin order, outline | | outline, pins, pin order, clock tree, placement and met5 unchanged but for the listed cells | r14, frozen |
| Outline | about 1.5:1, long side west to east; die 5.28 to 5.334 mm² | 2,799.1 by 1,868.6 µm core, 1.50:1, die 5.333 mm² | the same | r03, r08, lock and goals on the base database; r14 |
| Starting utilization | 46% | 45.9% | | r08, scripts/measure.py |
| Routing layers | signals on met1 to met4, met5 power only | met5 carries no signal wire | the same | r08; r14 |
| Accuracy (DR-1) | grey ramp of PQ codes 0 to 1,000 monotonic, within two codes | monotonic, worst 2 codes | bench run ramp passes | bench run ramp, `python3 -m model.accuracy` |
| Coverage | 90% of lines and branches | 100% of lines, 95.6% of branches | passes | `make bench`, r08; `make eco-bench`, r14 |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 (the same three equivalent survivors) | r08; r14 |
| DRC, LVS | clean | clean (density not checked) | clean, LVS clean (density not checked) | r08; r14 |
| Antennas | clean | clean | clean | r08; r14 |
| Slew, capacitance | 0.75 ns and the cells' limits | no miss | no miss | r08; r14 |
| Clock-pin slew | 150 ps at typical | no pin over | no pin over | r08; r14 |
| Clock skew, insertion | reported | 0.71 ns over registers at ss (0.85 ns with macro pins), 0.26 ns at ff; mean insertion 4.12 ns at ss and 1.52 ns at ff | the same (0.71, 0.85 and 0.26 ns; 4.12 and 1.52 ns) | r08, r14, scripts/clock_report.tcl |
| Power | reported | 149.9 mW in the workload run, estimate | 150.0 mW, estimate | r08; r14 |
| Static IR drop | at most 3% per rail, SRAMs at 5 mW | 0.67% on VDD, 0.70% on VSS, estimate | 0.67% on VDD, 0.70% on VSS, estimate | r09; r14 |
| Match with the RTL and the synthesized netlist | register by register | rtl and equiv pass | rtl (against the patched RTL) and equiv (against its resynthesis) pass | r08; r14 |

## Status

Closed: the specification, interface and review documents, the bit-exact reference model, the full
RTL at SAMPLE_BITS 12, the self-checking testbench with ten runs, coverage and mutants in CI, the whole
flow from synthesis to GDS, the base revision's sign-off, the hand-off views of both revisions with
their read-back (`make views`, `eco-views`), the pin order file that the floorplan reads
(constraints/gmap_pins.csv), the integration guide and the ECO's equivalence proofs (the verification
document). CI (`make ci`) took 29 minutes from a clean checkout of 01a2af7, with layout runs beside it
on the machine. The size target was corrected, because the planned 38,000 placed cells were
an estimate from before synthesis and the block at SAMPLE_BITS 12 places to 80,869 (run r08). The
base revision also passes the locked outline goal (die 5,333,159 µm², `signoff run --only
lock,design,bench,placement,goals` on the run r08 database).

`make signoff` ran from a clean checkout of 8b99ff8 (run r08) in 1 hour 41 minutes. Every sign-off
check and the four own checks passed, but record failed, because runs/signoff.csv still held the
figures of run r06 from before RTL freeze. `signoff run --record` on the same database (run r09)
renewed the file. With that commit (3c44578) pulled into the same clone, `make signoff` found every
stage up to date and gave SIGNOFF PASS, lock and record included, and the own checks passed (run
r10). The base revision is therefore signed off. The design is one flat level, so flat timing across a
hierarchy does not apply.

Release 1.0 is commit a0b1941. From a clean clone of it with an empty HOME, `make signoff` rebuilt
both revisions to GDS in 2 hours 19 minutes and gave SIGNOFF PASS for the base and SIGNOFF OPEN for the
ECO, whose only failing item is listed, and every own check of both passed (run r15). The rebuilt base
netlist and DEF equal those of run r08, and the rebuilt ECO database equals run r14's. `signoff run
--release` then passed on the base configuration and failed on the ECO configuration on the listed
setup miss alone. The figures in the table come from runs r08 to r15 on that commit or earlier.

Open: the ECO revision is not signed off. Its third attempt (run r14) misses setup by 0.353 ns at
ss_100C_1v60 on ten bits of the limit interpolator, and that miss stands in signoff/pending. Every other
sign-off item of the ECO configuration passes, with the frozen table and the cell goals, and so do its
own checks (four-state on the patched RTL with rounding on, scan shift through the eight chains, the
clock and capture reports). The attempts are runs r12 (half added at the column registers, -1.87 ns
placed), r13 (incrementer with a computed carry, -1.91 ns routed) and r14. Since `flow/config.tcl` names
the pin order file, a `make signoff` in a build folder from before commit 47a8309 rebuilds the base from
synthesis. At 12 bits the worst colour error over random in-gamut colours is 2.1 to 3.0 dE_ITP, and the
compressor leaves colours more than four times beyond the boundary outside it (see the specification's
Accuracy section). Synthesis keeps about 10,000 cells that drive only the adder's kept group terms,
which no logic reads (the specification's Size section). They are part of the frozen base.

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
| `make signoff` | both revisions to GDS, `signoff run` and the own checks on each, outside CI; fails when either fails (an OPEN verdict, all failures listed, does not) |
| `make eco-src`, `eco-bench` | the rounding ECO's patched copy of the sources in build/eco/src, and its bench sign-off |
| `make eco-synth`, `eco`, `eco-gds` | synthesis of the patched copy, the ECO stage on the base database into build/eco/final, and its GDS |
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
