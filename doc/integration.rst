Baboon-GMAP integration
=======================

Baboon-GMAP is a flat hard block in the sky130hd library, 2,821.18 by 1,890.40 µm, with ten
sky130_sram_1kbyte_1rw1r_32x256_8 macros inside. It takes one pixel per clock at 90 MHz on the west
edge and returns it 43 cycles later on the east edge. You place two copies in the chip, one per output
path, and every figure below is for one copy. What the block does at its ports is given in the
Baboon-GMAP interface, and how it is built in the Baboon-GMAP specification.

Figures name the run that made them (runs/). Release 1.3.1 (release run r26, commit 058b135) is the
release that ships. It rebuilds both revisions from a clean checkout with the flow inputs of release
1.3 (release run r25, commit d70421d) and gives the same slack, power and clock figures; it changes only
the ECO revision's frozen check. Its databases of record are that run's build/gmap/final/gmap.odb (base
revision) and build/eco/final/gmap.odb (ECO revision); run r24 built release 1.3's the same way at 8
threads. The sections Release 1.3 and Clock give its
figures. Every other figure below is release 1.1's (runs r08 to r10, r17 and r18), where release 1.3
has the same ports, outline, pins, supply grid, constraints and latency.

Release 1.3
-----------

Release 1.3 drops the 10,078 synthesized cells that served no function (the Baboon-GMAP
specification, section Size), keeps room and a timing reserve for the rounding ECO in the base (section
ECO plan), and builds a new clock tree (section Clock tree). Release 1.2 (commit 4eda3ca) made the
first two changes, but its ECO revision missed setup, so it never shipped. Against release 1.1 this is
what changes for integration:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (runs r08, r17)
     - Release 1.3 (run r25)
   * - Outline, pins, pin order, strap ends
     - as in this guide
     - equal: ``python3 scripts/compare_lef_pins.py`` of release 1.1's pins against release 1.3's base
       and ECO LEF gives 124 pins, 329 shapes, no difference; ``diff`` of the gmap_pins.csv files gives
       none
   * - Netlist, Liberty models, SPEF
     - 63,748 synthesized cells, 80,869 after routing
     - new views: 53,670 synthesized cells, 66,512 after routing; the ports, port budgets and modes are
       the same
   * - ECO room
     - none
     - two blocks of whole rows in the street, at (1,335.8, 821.4) and (1,501.0, 818.7) µm, held by 313
       decap and fill cells; the ECO revision places its cells there
   * - ECO revision
     - 259 cells added or moved, setup +0.060 ns at ss
     - 138 cells added or moved, setup +0.158 ns at ss
   * - Insertion delay at ss, tt and ff (mean over registers)
     - 4.12, 2.31 and 1.52 ns
     - 3.26, 1.84 and 1.22 ns
   * - Skew over registers at ss and ff, the seven early flops aside
     - 0.71 and 0.26 ns
     - 0.62 and 0.21 ns
   * - Block power in the workload run, estimate
     - 149.9 mW, clock network 28.81 mW
     - 135.9 mW, clock network 17.51 mW
   * - Static IR drop of the block, VDD and VSS, estimate
     - 0.67% and 0.70%
     - 0.64% and 0.66%
   * - Scan chains
     - 666 flops in chains 0 to 4, 665 in 5 to 7
     - the same

Revisions
---------

The block ships in two revisions with the same ports, pin positions, outline, supply grid and latency.

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - ECO revision
   * - Boundary hue and interpolator output
     - truncated
     - rounded half up while round is 1, truncated while it is 0
   * - CONTROL (settings register 0) bit 2, round
     - written and ignored
     - stored in settings.round_reg, 0 after reset
   * - Scan chain 5
     - 665 flops
     - 666 flops (run r17)
   * - Sign-off
     - signed off (release runs r25 and r26; release 1.1: runs r08 to r10)
     - signed off (release runs r25 and r26, the second with the frozen check against the committed
       except list; release 1.1: run r17, release run r18)

With round at 0 the ECO revision gives exactly the results of the base revision. No port, status output
or register read-back shows which revision a block is, and the interface document names no revision
identifier. In operation the revisions differ only in their output samples while compress_enable and
round are both 1, and then only where the rounded limit or reciprocal changes the compressor's gain or
clamp. In scan test, chain 5 of the ECO revision is one flop longer, so a marker shifted through it
arrives one cycle later at ``scan_out[5]``. You must therefore keep track of which views you placed. The
ECO revision's netlist contains the register settings.round_reg, and the base netlist does not.

Views
-----

``make views`` writes the base revision's views to build/gmap/views/, and ``make eco-views`` writes
the ECO revision's to build/eco/views/. Both folders hold the same set.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the whole block with the macros and the standard cells
   * - LEF
     - abstract with the outline, the signal pins and the VDD and VSS pins on the met5 straps
   * - Liberty
     - mode func at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Arcs that run through an SRAM are
       marked as estimates.
   * - Verilog
     - the final netlist, once with supply pins and once without
   * - SPEF
     - one file for each of the three corners
   * - SDC
     - one file for each mode, func and shift

Each folder also holds gmap_pins.csv, the pin order that the floorplan reads (group, edge, layer, place
on the edge from north to south, and pitch), and manifest.sha256 with the hash of every view. The
targets read the final folder as it stands and build nothing, so run ``make gds`` or ``make eco-gds``
first. The SDC files are the mode's constraints read on the final database and written back by
OpenROAD, so each port delay names the register clock pin that stands for the mean clock arrival. The
Liberty models time the block at its pins with the drivers and loads of mode func but no driver on
``clk``, so the port budgets themselves are only in the SDC files. The ``clk`` pin of each model carries
a min_clock_tree_path and a max_clock_tree_path arc, the earliest and the latest arrival at a register
from the pin (see Clock). In release 1.1 both arcs ended at an SRAM clock pin, so every model was marked
as an estimate. In release 1.3 they end at registers, and a model is marked only where one of its port
arcs passes through an SRAM.
``make views-check`` and ``make eco-views-check`` read every view back. OpenROAD reads the LEF, the three
models, both netlists, the SPEF of each corner and the SDC of each mode, and KLayout reads the GDS. Both
passed on the databases of release run r25, as on those of releases 1.1 and 1.2, with no unconstrained
endpoint in either mode.

Outline and keep-outs
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (the block's outline)
     - 2,821.18 by 1,890.40 µm
   * - Core
     - 2,799.10 by 1,868.64 µm, 11.04 µm inside the west and east edges and 10.88 µm inside the north
       and south edges
   * - Orientation
     - long side west to east, inputs west, outputs east
   * - Signal layers used inside
     - met1 to met4
   * - met5
     - VDD and VSS straps from the west edge to the east edge over the whole block

The block's signals use met1 to met4 and its straps cover met5 from edge to edge, so the top cannot
route across it. The keep-outs inside the block (a 5 µm hard halo round each macro and soft blockages
over the channels between the macro columns, given in the Baboon-GMAP specification, section Keep-outs
and macro pins) lie within the outline and ask nothing of you. The block's flow puts no halo outside the
die. The north and south edges carry no pins, and the west and east edges carry the pins and the strap
ends, so leave room there for the wires that join them.

Ports
-----

All signal pins are met3 rectangles of 1.6 by 0.3 µm at the die edge, 5.44 µm (eight met3 tracks)
apart, in the order of the Baboon-GMAP specification, section Pins. In run r08 the west pins run from
``in_data[0]`` at y = 803.42 µm to ``clk`` at y = 1,086.98 µm, and the east pins from ``scan_out[0]``
at y = 759.90 µm to ``out_valid`` at y = 1,130.50 µm. The LEF gives every position.

Port budgets count from the mean arrival of the clock at the block's registers (see Clock). An input
budget is the time that the outside may use after that edge, and an output budget is the time that the
outside needs before the next one. The minimum of every budget is 0 ns. The block was timed with the
drivers and loads below, so a weaker driver or a larger load needs the port timed again with the
Liberty view.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Mode func
     - Mode shift
     - Driver or load
   * - ``clk``
     - in
     - west
     - 11.111 ns period
     - 40 ns period
     - sky130_fd_sc_hd__clkbuf_8
   * - ``rst_n``
     - in
     - west
     - asynchronous, held to 11.111 ns inside, no hold check
     - held to 40 ns inside, no hold check
     - sky130_fd_sc_hd__buf_2
   * - ``test_mode``, ``scan_en``
     - in
     - west
     - held at 0
     - held at 1
     - sky130_fd_sc_hd__buf_2
   * - ``scan_in[7:0]``
     - in
     - west
     - 4.4 ns
     - 10.0 ns
     - sky130_fd_sc_hd__buf_2
   * - ``in_valid``, ``in_data[39:0]``
     - in
     - west
     - 4.4 ns
     - 4.4 ns
     - sky130_fd_sc_hd__buf_2
   * - ``out_valid``, ``out_data[39:0]``, ``out_status_*``
     - out
     - east
     - 5.0 ns
     - 5.0 ns
     - 15 fF
   * - ``scan_out[7:0]``
     - out
     - east
     - 5.0 ns
     - 10.0 ns
     - 15 fF

Every output is driven from a register. ``test_mode`` and ``scan_en`` are constants in both timed
modes, so no path from them is timed, and they must settle well before the clock edges that use them.

Clock
-----

``clk`` is the only clock. It runs at 90 MHz in operation and at 25 MHz in scan shift, never both at
once. The pin is the northernmost on the west edge and drives one sky130_fd_sc_hd__buf_16 at the pin,
the root of the block's tree. The block's timing already holds 0.33 ns of setup uncertainty, 50 ps of
hold uncertainty and 5% on-chip variation.

To balance the chip's clock, deliver the edge to the ``clk`` pin earlier than to the neighbours'
registers by the block's insertion delay, which is the mean arrival at its registers. The seven flops of
the boundary's hue select register are clocked about 0.5 ns early on purpose (the Baboon-GMAP
specification, section Clock tree). They have no path to or from a port, so they do not concern the
chip, but they set the min_clock_tree_path arc of the Liberty models.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay (mean)
     - Skew over registers, early flops aside
     - Liberty arcs on ``clk``, min and max (rise)
   * - ss_100C_1v60
     - 3.26 ns
     - 0.62 ns
     - 2.65 and 3.51 ns
   * - tt_025C_1v80
     - 1.84 ns
     - not reported
     - 1.49 and 1.98 ns
   * - ff_n40C_1v95
     - 1.22 ns
     - 0.21 ns
     - 0.99 and 1.31 ns

The insertion delays at ss and ff and the skew come from scripts/clock_report.tcl without derates, and
the typical insertion delay from sign-off's clock figure, all on the base database of run r25. The
Liberty arcs run from the ``clk`` pin without the chip's driver, which the clock report counts, so they
read about 0.08 ns less at ss. Sign-off holds the registers on port paths within 0.28 ns of the mean at
ss, 0.15 ns at tt and 0.09 ns at ff.

Reset
-----

``rst_n`` is active low and is the only reset. It clears the two stages of the reset synchronizer at
once, and the synchronizer resets every other register synchronously, so ``clk`` must run while
``rst_n`` is low. The block leaves reset on the second rising edge after ``rst_n`` rises, and the
first word that it accepts is the one sampled at the third. No word is accepted during reset.

A reset alone does the following:

* Words in flight are lost. ``out_valid`` and ``out_data`` stay 0 until the first accepted word
  leaves, 43 cycles after it was sampled.
* The status outputs are 0 during reset, and the counters start again from 0.
* Every setting returns to its default, so output_enable is 0 and the block is not ready.
* The packet buffer is emptied, and a packet cut by reset is lost without being counted.
* The tables become undefined, because a load may have been cut short.

After every reset you must load all five tables in full, commit them and set output_enable before
active words carry processed samples again. The Baboon-GMAP interface gives the full rules in its
section Reset.

Only the synchronizer sees ``rst_n`` asynchronously in operation. In ``test_mode`` the synchronizer
is bypassed and ``rst_n`` drives the synchronous reset directly, so the tester controls it. Hold
``rst_n`` at 1 while you shift.

Test
----

Every flop except the two stages of the reset synchronizer lies on one of eight scan chains, which run
from ``scan_in[k]`` on the west edge to ``scan_out[k]`` on the east edge. Shift with ``test_mode`` and
``scan_en`` at 1 and ``clk`` at 25 MHz (mode shift). ``scan_en`` drives the scan enable of every flop
and the test enable of every clock gate, so all gated registers shift. While ``test_mode`` is 1, the
chip selects of the macros are held inactive, so scan never writes a table.

.. list-table::
   :header-rows: 1

   * - Chains
     - Base revision (run r08)
     - ECO revision (run r17)
   * - 0 to 4
     - 666 flops each
     - 666 flops each
   * - 5
     - 665 flops
     - 666 flops
   * - 6 and 7
     - 665 flops each
     - 665 flops each

The chain order is in the final netlist. scripts/scan_shift.py shifted a pattern through every chain
of the base netlist at 25 MHz (run r08) and of the ECO netlist (run r17). No test patterns come with
the block. Only the modes func and shift are timed, so no other setting of ``test_mode`` and
``scan_en`` (capture with ``scan_en`` at 0, for example) has been timed.

Supply
------

VDD and VSS arrive on horizontal met5 straps, 1.6 µm wide, that alternate at a pitch of 54.4 µm per
pair and run from the west edge to the east edge. The block has 34 VDD straps, from y = 51.68 µm to
y = 1,846.88 µm, and 35 VSS straps, from y = 24.48 µm to y = 1,874.08 µm. Connect both ends of every
strap to the chip's grid. The macros join the same nets through their own rings.

The block's static IR drop was judged with the supply ideal at every strap end, the workload activity
and each macro at 5 mW. In run r09 it was 0.67% of 1.80 V (12.0 mV) on VDD and 0.70% (12.5 mV) on
VSS, both estimates, at a block power of 149.9 mW (run r08, an estimate), or about 83 mA.

The specification's limit is 3% per rail. The drops of the chip's grid and of the block add, so the
block takes 0.67% of that limit on VDD and 0.70% on VSS, and leaves 2.33% (42.0 mV) on VDD and 2.30%
(41.5 mV) on VSS for the chip's grid between its supply and the strap ends.

Programming
-----------

Tables and settings reach the block only as CRC-checked packets in ``in_data`` during vertical
blanking. After reset you load the four curve tables (256 words each) and the boundary table
(512 words) in full, send a commit packet with the five word counts, and then write CONTROL with
output_enable at 1. The Baboon-GMAP interface gives the packet format in its section Packets, the
registers in Settings, the commit rule in Table loads and the least gap before active video in Packet
timing. ``out_status_dropped``, ``out_status_error`` and ``out_status_applied`` show whether each
packet was taken. The reference model's module model.tables builds the tables and packets that the
testbench sends.

CONTROL is written as one word, so you must repeat output_enable (bit 0) and compress_enable (bit 1)
whenever you change round (bit 2). The base revision ignores bit 2, so the same packets serve both
revisions. A CONTROL packet sent right after the last active word of a frame, with the least gap kept,
changes the rounding from the next frame on, and every active word of a frame is either rounded or
truncated.

Estimates
---------

The SRAM's only Liberty view is characterized at the typical corner (TT_1p8V_25C) and is used at every
corner with a 10% derate. The timing of every path to or from a macro pin, at every corner, in
sign-off and in the Liberty views, is therefore an estimate, and so is the block power of 149.9 mW
(run r08), whose macro share comes from that view. The static IR drop of 0.67% and 0.70% (run r09) is
an estimate too, because it counts each macro at the 5 mW that the specification gives.
