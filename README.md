# Baboon-GMAP

Baboon-GMAP is the HDR gamut legalizer of a broadcast frame synchronizer. It takes one 4:4:4 pixel per
clock as 12-bit R'G'B' in BT.2020 primaries, PQ or HLG coded, maps it to PQ, HLG or BT.1886 output in
BT.2020 or BT.709 primaries, and pulls colours that lie outside the target gamut back towards its boundary
in the ICtCp space. It is one flat sky130hd block with ten sky130_sram_1kbyte_1rw1r_32x256_8 macros that
hold the curve and boundary tables, one clock at 90 MHz and a constant latency of 43 cycles. Tables and
settings arrive as CRC-checked packets in vertical blanking.

![Routed layout of release 1.2's base (runs r21 and r22, the same database): ten table macros in two rows, logic in the street between them, the ECO room at the boundary banks](runs/images/route_r21.png)

## Targets and results

**Release 1.1 (commit 4344c37) is the release that ships**: both revisions are signed off there (run
r18). Release 1.2 removes the 10,078 synthesized cells that served no function and keeps room and a
timing reserve in the base for the rounding ECO. Its base revision is signed off, but its ECO revision
misses setup by 0.144 ns after three attempts in this round (run r21), so by the rule set for this
release, release 1.1 remains the one that ships and the miss stands in signoff/pending.

Figures come from the runs named, at SAMPLE_BITS 12 (runs/). Routed figures are the sign-off command's
own, from parasitics extracted afresh. Macro timing rests on the SRAM's typical-only Liberty with a 10%
derate, so every macro path figure, the power and the IR drop are estimates.

| Target | Specification | Base revision, release 1.2 | ECO revision, release 1.2 (not signed off) | ECO revision, release 1.1 (ships) | Source |
|---|---|---|---|---|---|
| Clock | 11.111 ns (90 MHz) at ss_100C_1v60, 0.33 ns setup uncertainty, 5% OCV | +0.216 ns in mode func, every corner and mode positive | -0.144 ns in mode func (reciprocal and limit endpoints); every other corner and mode positive | +0.060 ns | r21, r22; release 1.1 r17, r18 |
| Hold | at ff_n40C_1v95, 50 ps uncertainty | +0.062 ns | +0.061 ns | +0.067 ns | r21, r22; r17 |
| Scan shift | 25 MHz, eight chains | every corner positive in mode shift; 8 chains of 665 or 666 flops shift clean | six chains of 666 and two of 665 | the same | r22, scripts/scan_shift.py |
| Throughput, latency | one pixel per cycle; constant, at most 44 cycles | 1.0 pixel per cycle, 43 cycles in every run | the same | the same | bench |
| Size | about 38,000 placed cells planned, corrected to the measured size in the specification's Size section | 53,670 synthesized, 67,570 placed after routing (taps and fill aside) | size check passes | 81,091 placed | r21, scripts/size_table.py; r17 |
| ECO change | 60 to 120 gates and one flop, at most 300 cells added or moved | | 100 gates and one flop; 215 of 300 cells added or moved by sign-off's count (the stage lists 157 added, 64 moved or resized, 1 removed) | 214 gates and one flop; 259 of 300 | r21; r17 |
| ECO room | derived in the specification's ECO plan: 2,800 free sites within 10 µm of the 28 reconnected nets | 3,084 (run r19's base: 1,275), scripts/eco_room.tcl | | | r21, r22 |
| ECO reserve | 2.1 ns on the interpolator outputs | 1.42 ns held (reciprocal bank), 1.57 ns (limit bank) | | 1.47 ns | r21; r08 |
| Frozen design | floorplan, macros, grid, clock tree, pins, pin order, outline | | frozen passes with the generated except list | the same | r21, r22 |
| Outline | about 1.5:1, long side west to east; die 5.28 to 5.334 mm² | 2,799.1 by 1,868.6 µm core, 1.50:1, die 5.333 mm², the outline of RTL freeze | the same | the same | lock and goals |
| Starting utilization | 46% | 44.7% in the outline kept from RTL freeze; open | | 45.9% | scripts/measure.py |
| Routing layers | signals on met1 to met4, met5 power only | met5 carries no signal wire | the same | the same | r22 |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 100% of lines, 95.6% of branches; 28 of 30, 19 of 20 | the same | the same | `make bench`, `make eco-bench` |
| DRC, LVS, antennas | clean | clean (density not checked) | clean | clean | r21, r22 |
| Slew, capacitance | 0.75 ns and the cells' limits | no miss | no miss | no miss | r21, r22 |
| Clock skew, insertion | reported | 0.64 ns over registers at ss, 0.23 ns at ff; mean insertion 3.93 ns at ss and 1.44 ns at ff | the same tree | 0.71 and 0.26 ns; 4.12 and 1.52 ns | r21, scripts/clock_report.tcl; r17 |
| Power | reported | 146.8 mW in the workload run (146.5 mW in run r19), estimate | | 150.0 mW, estimate | r21 |
| Static IR drop | at most 3% per rail, SRAMs at 5 mW | 0.66% on VDD, 0.69% on VSS, estimate | | 0.67% and 0.70% | r21 |
| Match with the RTL and the synthesized netlist | register by register | rtl and equiv pass | rtl and equiv pass | pass | r21, r22 |

## Status

Release 1.1 ships. It is commit 4344c37, both revisions signed off and rebuilt from a clean clone in run
r18. To build it, check out 4344c37 in a clean clone and run `make signoff THREADS=8` (2 hours 2
minutes in run r18). Release 1.0 is commit a0b1941; build it the same way from that commit.

What release 1.2 changes against release 1.1:

- Synthesis drops the keep mark on the adders' prefix terms after ABC and purges what then drives
  nothing (10,078 cells, ABC's mapping unchanged master for master, run r19).
- Placement keeps room for the rounding ECO: a block of whole rows at the centre of each interpolator
  bank (1,210 and 1,610 sites), held by fixed decap and fill cells named as fill, which the ECO stage
  removes. scripts/eco_room.tcl, run by `make checks`, holds the final base to the 2,800 free sites
  that the edit needs with 40% in hand. The room costs the base 0.28 ns of the ECO reserve.
- The ECO stage runs in two sessions, repairs on the extracted routes without RSZ-0074, sizes again
  after legalization only where legalization costs more than 0.1 ns, and its router retry is parsed
  from the DRT-1231 line and tested on a small block (`make eco-route-retry`).
- The outline, pin order, macro places, power grid, clock plan and RTL are those of release 1.1.

Release 1.2, closed:

- The base revision gives SIGNOFF PASS (run r21 with `--record`, and run r22 below).
- Room for the ECO is designed into the base and measured on the final database: 3,084 free sites
  round the reconnected nets against 2,800 wanted; run r19's base, with no room, fails the same check
  with 1,275. With the room, legalizing the edit costs 0.05 ns, against 0.37 to 0.46 ns in run r19.
- The ECO stage's two faults of run r19 are mended (the specification's ECO plan, run r21).

Release 1.2, open:

- The ECO revision of release 1.2 is not signed off: its best attempt (run r21, attempt 3) misses setup
  by 0.144 ns on the reciprocal and limit banks, with every other check of the ECO stage met. The room
  costs the base 0.28 ns of the reserve (1.42 of 2.1 ns held), and the repair on the extracted routes
  comes out 0.15 to 0.23 ns worse once its changed nets are routed. signoff/pending carries the item.
- The starting utilization target (44.7% against 46%), since the outline of RTL freeze is kept.
- Unchanged from release 1.1: at 12 bits the worst colour error over random in-gamut colours is 2.1 to
  3.0 dE_ITP, and the compressor leaves colours more than four times beyond the boundary outside it
  (the specification's Accuracy section); DRC density and glitch power are not checked; 6 of 17,364
  rtl compare points rest on random cycles.

Release 1.3, in progress (run r23, commit a784675): main now builds a clock tree planned from the
floorplan (the specification's Clock tree section): a root buffer at the clk pin, the tool's H-tree
without sink clustering, every register one gate copy or leaf buffer below the tree, and no pad cells.
Its routed base gives SIGNOFF PASS (setup +0.169 ns, hold +0.071 ns, workload power 136 mW, an
estimate; runs/signoff.csv holds these figures). Mean register insertion at ss fell from 3.93 to
3.25 ns, but it misses the 3.0 ns aim, skew stays at 0.65 ns against 0.40, and the limit bank's derate
cost rose (doc/design_review.rst, DR-19 to DR-24). The ECO stage now keeps the better of its first route
and its repair round and times the repair round on global routes after legalization. On the new base it
comes out at -0.311 ns, so release 1.1 still ships. No release run of release 1.3 has been made. CI
passed in 18 min 22 s from a clean clone of 58303cf.

Release run r22 (`make signoff THREADS=8` from a clean clone of 4eda3ca, empty HOME, no build folder,
1 hour 43 minutes): the base revision gave SIGNOFF PASS in `signoff run` and in `--release`, with every own
check passing; the ECO revision gave SIGNOFF FAIL (slack open, and record failed on run r19's
ECO figures, which `signoff run --record` on the identical database of run r21 renewed afterwards:
SIGNOFF OPEN, slack open), so `make signoff` fails as it should while the ECO misses. The
run rebuilt run r21's databases byte for byte. The hand-off views of both revisions were rebuilt from
them and read back (PASS), and their LEF pins and pin order equal release 1.1's
(scripts/compare_lef_pins.py). CI (`.ci/run`, which runs `make ci`) passed in 15 min 45 s from a clean
clone of 4eda3ca, with the release run beside it.

Figures come from commit 4eda3ca (runs r21 and r22). Later commits change only documents, run records
and runs/signoff.csv.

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
| `make eco-frozen` | writes the frozen except list of signoff/gmap_eco.toml from the ECO stage's change list (`eco-signoff` runs it first) |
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
