# Baboon-GMAP

Baboon-GMAP is the HDR gamut legalizer of a broadcast frame synchronizer. It takes one 4:4:4 pixel per
clock as 12-bit R'G'B' in BT.2020 primaries, PQ or HLG coded, maps it to PQ, HLG or BT.1886 output in
BT.2020 or BT.709 primaries, and pulls colours that lie outside the target gamut back towards its boundary
in the ICtCp space. It is one flat sky130hd block with ten sky130_sram_1kbyte_1rw1r_32x256_8 macros that
hold the curve and boundary tables, one clock at 90 MHz and a constant latency of 43 cycles. Tables and
settings arrive as CRC-checked packets in vertical blanking.

![Placed layout](runs/images/place.png)

## Targets and results

FIGURES

## Status

STATUS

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
