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
| Clock | 11.111 ns (90 MHz) at ss_100C_1v60, 0.33 ns setup uncertainty, 5% OCV | +0.188 ns in mode func, every corner and mode positive | +0.060 ns in mode func (limit interpolator), every corner and mode positive | base r08, r10, r18; ECO r17, r18 |
| Hold | at ff_n40C_1v95, 50 ps uncertainty | +0.070 ns | +0.067 ns, no delay cell added | r08; r17 |
| Scan shift | 25 MHz, eight chains | every corner positive in mode shift; 8 chains of 665 or 666 flops shift clean | mode shift positive; six chains of 666 and two of 665, shift clean | r08; r17, scripts/scan_shift.py |
| Throughput | one pixel per cycle, no stall | 1.0 pixel per cycle in the workload run | 1.0 | bench, `bench_pixels_per_cycle` |
| Latency | constant, at most 44 cycles | 43 cycles in every run | 43 cycles in every run | bench, `bench_latency_cycles` |
| Size | about 38,000 placed cells planned, corrected to the measured size in the specification's Size section; sign-off's planned size `cells` 76,000 bounds the synthesized count, buffers and ties aside, at 1.5 times (114,000) | 63,748 synthesized (56,074 buffers and ties aside), 80,869 placed after routing (taps and fill aside) | size check passes; 81,091 placed | r08, scripts/size_table.py; r17 |
| ECO change | 60 to 120 gates and one flop, at most 300 cells added or moved | | 214 gates and one flop in the edit, above the planned 60 to 120 (see Status); 227 cells added and 32 moved (259 of 300), 38 resized (6 of them in place), 5 removed | r17 |
| Frozen design | floorplan, macros, grid, clock tree, pins, pin order, outline | | outline, pins, pin order, clock tree, placement and met5 unchanged but for the listed cells | r17, frozen |
| Outline | about 1.5:1, long side west to east; die 5.28 to 5.334 mm² | 2,799.1 by 1,868.6 µm core, 1.50:1, die 5.333 mm² | the same | r03, r08, lock and goals on the base database; r17 |
| Starting utilization | 46% | 45.9% | | r08, scripts/measure.py |
| Routing layers | signals on met1 to met4, met5 power only | met5 carries no signal wire | the same | r08; r17 |
| Accuracy (DR-1) | grey ramp of PQ codes 0 to 1,000 monotonic, within two codes | monotonic, worst 2 codes | bench run ramp passes | bench run ramp, `python3 -m model.accuracy` |
| Coverage | 90% of lines and branches | 100% of lines, 95.6% of branches | passes | `make bench`, r08; `make eco-bench`, r17 |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 (the same three equivalent survivors) | r08; r17 |
| DRC, LVS | clean | clean (density not checked) | clean, LVS clean (density not checked) | r08; r17 |
| Antennas | clean | clean | clean | r08; r17 |
| Slew, capacitance | 0.75 ns and the cells' limits | no miss | no miss (run r16 missed on eight pins, see Status) | r08; r17 |
| Clock-pin slew | 150 ps at typical | no pin over | no pin over | r08; r17 |
| Clock skew, insertion | reported | 0.71 ns over registers at ss (0.85 ns with macro pins), 0.26 ns at ff; mean insertion 4.12 ns at ss and 1.52 ns at ff | the same (0.71, 0.85 and 0.26 ns; 4.12 and 1.52 ns) | r08, r17, scripts/clock_report.tcl |
| Power | reported | 149.9 mW in the workload run, estimate | 150.0 mW, estimate | r08; r17 |
| Static IR drop | at most 3% per rail, SRAMs at 5 mW | 0.67% on VDD, 0.70% on VSS, estimate | 0.67% on VDD, 0.70% on VSS, estimate | r09; r17 |
| Match with the RTL and the synthesized netlist | register by register | rtl and equiv pass | rtl (against the patched RTL) and equiv (against its resynthesis) pass | r08; r17 |

## Status

Closed: the specification, interface and review documents, the bit-exact reference model, the full
RTL at SAMPLE_BITS 12, the self-checking testbench with ten runs, coverage and mutants in CI, the whole
flow from synthesis to GDS, the sign-off of both revisions, the hand-off views of both revisions with
their read-back (`make views`, `eco-views`), the pin order file that the floorplan reads
(constraints/gmap_pins.csv), the integration guide and the ECO's equivalence proofs (the verification
document). CI (`.ci/run`, which runs `make ci`) passed in 25 minutes from a clean checkout of 4344c37
with an empty HOME, with the release run beside it on the machine. The size target was corrected, because the planned 38,000 placed cells were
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

The ECO revision is signed off. Run r17 (commit 5b99039) gave SIGNOFF PASS on its database, setup
+0.060 ns at ss_100C_1v60, and its own checks pass (four-state on the patched RTL with rounding on,
scan shift through the eight chains, the clock and capture reports). Its fourth and
fifth attempts (runs r16 and r17) read the whole worst path of run r14 and rebuilt the incrementers so
that the base adder's late carry passes three fast gates before one AOI gate and the XNOR of each bit,
with the all-ones terms built from the adder's propagate and generate terms (the specification's ECO
plan). Run r16 met setup but left eight pins of one base net at 0.767 ns of slew. Run r17 repairs slew
20% below the limits and passes. The edit has 214 gates and one flop, more than the 60 to 120 gates
that the requirements expect, because the parallel all-ones terms and the copies of the carry cost
gates. It stays within the locked limit of 300 cells added or moved (259), and signoff/pending lists
the gate count as the project's own item. The earlier attempts are runs r11 to r14 (the last missed
setup by 0.353 ns on eleven limit and six reciprocal endpoints).

Release 1.0 is commit a0b1941: the base revision signed off, the ECO revision with its setup miss
listed (run r15). To build it, check out a0b1941 in a clean clone and run `make signoff`. Release 1.1
is commit 4344c37, with both revisions signed off. From a clean clone of it with an empty HOME and no
build folder, `make signoff THREADS=8` took 2 hours 2 minutes (run r18): 62 minutes to the base GDS,
then the base's sign-off, own checks and release run beside the ECO's layout, sign-off, own checks and
release run. Both revisions gave SIGNOFF PASS in `signoff run` and in `signoff run --release`, lock and
record included, and every own check passed. The rebuilt base netlist and DEF equal those of run r08,
and the rebuilt ECO database equals run r17's. `make eco-views eco-views-check` then rebuilt the ECO
revision's hand-off views and read them back. The figures in the table come from runs r08 to r18, on
commit 4344c37 or earlier; later commits change only documents and signoff/pending.

Open: the ECO edit's 214 gates against the 60 to 120 that the requirements expect (signoff/pending),
and its small setup margin (+0.060 ns at ss on the limit interpolator), so a later change there must be
judged after routing. At 12 bits the worst colour error over random in-gamut colours is 2.1 to 3.0 dE_ITP, and the
compressor leaves colours more than four times beyond the boundary outside it (see the specification's
Accuracy section). Synthesis keeps about 10,000 cells that drive only the adder's kept group terms,
which no logic reads (the specification's Size section). They are part of the frozen base. Since
`flow/config.tcl` names the pin order file, a `make signoff` in a build folder from before commit
47a8309 rebuilds the base from synthesis.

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
