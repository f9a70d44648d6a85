# Baboon-GMAP

Baboon-GMAP is the HDR gamut legalizer of a broadcast frame synchronizer. It takes one 4:4:4 pixel per
clock as 12-bit R'G'B' in BT.2020 primaries, PQ or HLG coded, maps it to PQ, HLG or BT.1886 output in
BT.2020 or BT.709 primaries, and pulls colours that lie outside the target gamut back towards its boundary
in the ICtCp space. It is one flat sky130hd block with ten sky130_sram_1kbyte_1rw1r_32x256_8 macros that
hold the curve and boundary tables, one clock at 90 MHz and a constant latency of 43 cycles. Tables and
settings arrive as CRC-checked packets in vertical blanking.

![Placed layout](runs/images/place.png)

## Targets and results

Figures come from commit 24466f4 and the runs named, at SAMPLE_BITS 12. Figures before routing use
estimated wire parasitics. Macro timing rests on the SRAM's typical-only Liberty with a 10% derate,
so every macro path figure is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 11.111 ns (90 MHz) at ss_100C_1v60, 0.33 ns setup uncertainty, 5% OCV | worst setup slack -0.017 ns at placement, against a flow bound that keeps 1.5 ns on the two rounding paths; +0.053 ns without it | runs r04, r03 |
| Throughput | one pixel per cycle, no stall | 1.0 pixel per cycle in the workload run | bench, `bench_pixels_per_cycle` |
| Latency | constant, at most 44 cycles | 43 cycles in every run | bench, `bench_latency_cycles` |
| Size | about 38,000 placed cells, ceiling 76,000 | 63,728 synthesized, 75,014 placed (no taps) | runs r01, r03 |
| Starting utilization | 46% | 45.9% | run r03, `make check-floorplan` |
| Outline | about 1.5:1, long side west to east | 2,799.1 by 1,868.6 µm core, 1.50:1 | run r03 |
| Rounding reserve | 1.5 ns on hue to boundary address and on the interpolator output | 5.2 ns and 1.48 ns at placement | run r04 |
| Accuracy (DR-1) | grey ramp of PQ codes 0 to 1,000 monotonic, within two codes | monotonic, worst 2 codes | bench run ramp, `python3 -m model.accuracy` |
| Coverage | 90% of lines and branches | 100% of lines, 95.6% of branches | `make bench` |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 18 of 20 | `make bench` |
| Hold | at ff_n40C_1v95, 50 ps uncertainty | not measured yet (clock tree not signed off) | |
| Static IR drop | at most 3% per rail, SRAMs at 5 mW | not measured yet | |
| DRC, LVS, antennas | clean | not measured yet | |

## Status

Closed: the specification, interface and review documents, the bit-exact reference model, the full
RTL at SAMPLE_BITS 12, the self-checking testbench with ten runs, and the flow through placement on
the designed floorplan, which meets the period at the slow corner with estimated parasitics.

Open: scan stitching, the clock tree, routing, the GDS and the full sign-off run, which come next.
Nothing is signed off yet. The design is one flat level, so flat timing across a hierarchy does not
apply. At 12 bits the worst colour error over random in-gamut colours is 2.1 to 3.0 dE_ITP, and the
compressor leaves colours more than four times beyond the boundary outside it (see the specification's
Accuracy section).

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
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | all of the above, as CI runs it |

build/ may be a link to a folder outside the checkout. A stage reruns only when the content of its
inputs changes.

## Documents

- doc/specification.rst: the specification, with the data path, number formats, arithmetic, memories,
  clocking and floorplan.
- doc/interface.rst: ports, packets, settings, status and what happens where requests meet.
- doc/verification.rst: the reference model, the case files and the testbench.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the table of runs and a record of each run that decided something.
