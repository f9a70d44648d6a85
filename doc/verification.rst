Baboon-GMAP verification
========================

The block is verified against a bit-exact reference model in Python (model/). The model reads the same
stimulus that the testbench drives and writes the outputs that it expects, cycle by cycle, as files in
tests/cases/. The self-checking testbench (tb/) drives the stimulus, compares every output in every
cycle that the expected file marks, and runs its own checks of latency, flags, blanking and status.

Case files
----------

Each case NAME has two files in tests/cases/, both read with ``$readmemh``. Each holds one hexadecimal
word per line and per clock cycle, and may begin with ``//`` comment lines.

.. list-table:: NAME.stim, one 48-bit word a cycle
   :header-rows: 1

   * - Bits
     - Content
   * - 47
     - 1 on the line after the last cycle, which ends the case
   * - 41
     - ``rst_n``
   * - 40
     - ``in_valid``
   * - 39:0
     - ``in_data``

.. list-table:: NAME.expect, one 64-bit word a cycle
   :header-rows: 1

   * - Bits
     - Content
   * - 63
     - 1 when this cycle is compared
   * - 60
     - ``out_status_ready``
   * - 59:57
     - ``out_status_error``
   * - 56:49
     - ``out_status_applied``
   * - 48:41
     - ``out_status_dropped``
   * - 40
     - ``out_valid``
   * - 39:0
     - ``out_data``

Line k of NAME.stim is applied to the inputs before rising edge k, counting from 0. Line k of NAME.expect
is the value of the outputs after rising edge k and before edge k + 1. A word on stimulus line k
therefore appears on expected line k + 42, and the receiver samples it at edge k + 43.

Testbench
---------

The testbench gmap_tb instantiates gmap as ``dut`` with its default parameters and drives it from one
case per run. You start it through sign-off, which builds it with Verilator and runs it once for each
run in design.json, or by hand from the repository root with ``+test=NAME`` and, optionally,
``+period_ns=P``. The clock period defaults to 11.111 ns, and sign-off passes the period of ``clk`` from
design.json. ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0 throughout. The table macros are
simulated by the behavioural model in tb/, which registers its inputs on the rising edge, writes
through port 0 with the byte mask at the falling edge, and drives read data after the falling edge.

Line k of NAME.stim is driven at the falling edge before rising edge k. The outputs are sampled at the
falling edge after rising edge k and compared with line k of NAME.expect wherever its bit 63 is set.
After the last line the bench runs 48 more cycles with ``rst_n`` high and ``in_valid`` low, so that
every word in flight can leave. Those cycles are judged by the bench's own checks only.

Own checks
~~~~~~~~~~

Besides the expected file, the bench checks the rules of the interface document by itself, without the
reference model. A cycle counts as in reset when ``rst_n`` was low at that rising edge or at one of the
two before it. Nothing is judged until ``rst_n`` has been low at two rising edges, because the
synchronizer may not see ``rst_n`` fall at power-up.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - out_valid delayed
     - ``out_valid`` sampled at edge n equals ``in_valid`` sampled at edge n - 43
   * - flags unchanged
     - ``out_data[39:36]`` equals the flags of that word, or 0 when it was not valid
   * - output zero after reset
     - ``out_valid`` and ``out_data`` are 0 from a reset edge until the first word accepted after it
       reaches the outputs
   * - status zero in reset
     - every status output is 0 after an edge in reset
   * - outputs known
     - ``out_valid``, ``out_data`` and the status outputs hold no X or Z
   * - blanking code
     - every word that is not active leaves with the same blanking code as the others sampled since a
       packet last could change it, which is 0 after reset
   * - blanking code while not ready
     - an active word leaves with the blanking code when ``out_status_ready`` has been 0 for its whole
       flight
   * - latency
     - every valid word leaves, in order, 43 edges after the edge that sampled it

The bench does not decode packets, so it does not know a blanking code that a settings packet sets.
It learns the code from the first word that carries it and holds every later word to the same code.
Settings can change only while no active word is in flight and a packet has arrived since the last
active word. A word whose flight overlaps such a window is not judged on its blanking code, but its data
is still compared with the expected file. The X and Z check has effect only in a four-state simulator,
because Verilator has two states.

Runs
~~~~

Every case starts with a reset, and all but flags load their tables and settings in the first vertical
blanking interval. Unless the table says otherwise, the mode is PQ BT.2020 in and out with the
compressor on.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
   * - ``+test=workload``
     - five 2,200-word lines of graded picture content (saturated patches outside BT.709, a specular
       highlight, a dark band and noise) with valid-low gaps that keep the 74.25 MHz pixel rate,
       which gives the figures and the activity for power
   * - ``+test=loads``
     - the OUT table and matrix of the PQ BT.709 mode loaded between frames and used by the next frame,
       then a synthetic boundary table with a hard knee, probed node by node
   * - ``+test=packets``
     - CRC, truncated and bad-header drops, a header in horizontal blanking, back-to-back packets, a
       packet right after a line that ends with valid-low gaps, table packets cut short by active
       video, and a refused commit followed by the packet sent again
   * - ``+test=modes_hlg``
     - HLG BT.2020 in and out
   * - ``+test=modes_sdr``
     - PQ BT.2020 in, BT.1886 SDR BT.709 out
   * - ``+test=modes_mix``
     - HLG in with PQ BT.709 out, then PQ in with HLG BT.2020 out after a full reload between frames
   * - ``+test=extremes``
     - code corners, greys at both ends of the range, the top intensity, saturated primaries and colours
       across the hue wrap from node 31 to node 0, in the SDR BT.709 mode and again in PQ BT.2020
   * - ``+test=reset``
     - reset in the middle of a line with processed words in flight, a word in the first cycle after
       reset, reset in the middle of a table load, then a full reload
   * - ``+test=ramp``
     - grey ramp of PQ codes 0 to 1,000 with the compressor off
   * - ``+test=flags``
     - active words before the tables are loaded, flags through a table load, lines with valid-low gaps
       that carry stale data, and a new blanking code between frames

The ECO revision's copy of the bench (``make eco-src``) adds two runs, and its model writes the ten
cases above unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
   * - ``+test=rounding``
     - tables loaded with round set, colours at hue 0xFFF0 and above, and interpolated values exactly at
       and just below the half
   * - ``+test=round_toggle``
     - round changed right after the last active word of a frame, three times, so that each frame is
       either rounded or truncated whole

Results
~~~~~~~

A mismatch prints the cycle (the line number of the case, counting from 0), the field, and the
expected and actual values, and a failed own check prints its name in the same form. The first ten of
each are printed, followed by their totals. A run passes only if its last line is ``BENCH PASS``. It
prints ``BENCH FAIL`` on any mismatch or failed check, when a case file is missing or has no end
marker, when no line is marked for comparison, when a word never leaves, and when the run outlives its
case by 148 cycles.

The workload run also prints two figures, which sign-off records as ``bench_pixels_per_cycle`` and
``bench_latency_cycles``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Limit
   * - ``pixels_per_cycle``
     - valid words that left over valid words that entered, counted at the ports over the run
     - at least 1.0
   * - ``latency_cycles``
     - rising edges from the edge that samples a word to the edge at which the receiver samples it
     - at most 44

Mutants
-------

Sign-off's mutants item draws 30 mutants over the whole RTL and 20 more in its control logic, runs the ten
bench runs on each, and counts a mutant as caught when a run fails or hangs. It prints every survivor as a
note and lists all mutants with their verdicts in mutants/mutants.csv of its report folder. Run r08 caught
28 of the 30 and 19 of the 20. The same three survivors come back from the sources of that run with the
default seed (``signoff run -j 4 signoff/gmap.toml --only lock,design,bench,mutants``).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
     - Place
   * - 2
     - all
     - ``packet_open`` stuck at 1
     - rtl/gmap_packet.v, line 144
   * - 11
     - all
     - ``flag_word[STAGE_COMPRESS][0] & ~flag_word[STAGE_COMPRESS][3]`` stuck at 1 in ``active_compress``
     - rtl/gmap.v, line 97
   * - 91
     - control
     - ``cancel`` stuck at 0 in ``word_active | cancel``, which drives ``stop``
     - rtl/gmap_packet.v, line 229

No input sequence after a reset tells any of the three apart from the design at the ports, so no test can
catch them, and the RTL is left as it is. The arguments below rest on reading the RTL. No formal proof of
them has been run.

CRC preset
~~~~~~~~~~

The CRC register (rtl/gmap_packet.v, lines 146 to 154) takes the next CRC on a good header or a payload
word. Otherwise it is preset to FFFFFFFF when no packet is open or the word is valid. Mutant 2 removes the
first condition, so the register is preset on valid words only and holds its value through idle cycles in
RECEIVE_HEADER and RECEIVE_SKIP.

That value is already FFFFFFFF. The receiver enters these two states only at reset or on a valid word that
is neither a good header nor a payload word (a plain word, a dropped header, a CRC word or the last word of
a skipped packet), and that word presets the CRC at the same edge. While the receiver stays in them, every
valid word presets it again. The preset that the mutant removes therefore writes the value that the
register already holds.

Cancel during issue
~~~~~~~~~~~~~~~~~~~

Mutant 91 takes ``cancel`` out of ``stop``, so a cancel no longer ends the issue of a packet in
APPLY_ISSUE (lines 231 and 239). A cancel in APPLY_SETTLE still counts (lines 240 and 242).

A table unit sets ``load_cancel`` one edge after a write meets the read of an active word
(rtl/gmap_curve.v, line 149, and rtl/gmap_boundary.v, line 114). The last such read is made at the output
encode stage, stage 38. The applier enters APPLY_ISSUE only from APPLY_WAIT through ``start``, which needs
``quiet`` (line 96). By then 43 edges have passed since the last active word was in the input register,
so all of its reads and cancels are over. During the issue, the next active word sets ``word_active`` at
the edge at which it enters the input register, and the issue stops at that edge. Its first read, at the
linearize stage, can raise a cancel only one edge later, when the applier is already in APPLY_SETTLE.
``cancel`` is therefore 0 in every cycle in APPLY_ISSUE.

Compressor clock enable
~~~~~~~~~~~~~~~~~~~~~~~

``active_compress`` opens the clock gate of the first compressor stage and, through ``active_ratio`` to
``active_scale``, those of the four stages after it (rtl/gmap_compress.v). Mutant 11 leaves only the packet
term, so the gates also open for idle and blanking words. These extra loads fill the compressor's registers
with the data of inactive words, and nothing reads it.

An active word reloads each stage from the stage before it at the edge at which it passes, and ``gain`` and
``compress_enable`` are the same in the design and the mutant, so the values that the word carries do not
depend on what was loaded in between. The ICtCp-to-LMS matrix samples ``ct_compressed`` and
``cp_compressed`` only when ``active_ictcp_to_lms`` is set. That flag is taken at STAGE_ICTCP_TO_LMS, five
edges after STAGE_COMPRESS and thus one edge after the same word loaded the compressor's output registers.
An inactive word leaves with the blanking code whatever its data (rtl/gmap_output.v, line 49). The mutant
changes only the power that the gating saves.

Equivalence of the ECO revision
-------------------------------

The ECO revision is judged against its own sources, the copy of the frozen tree that ``make eco-src``
patches with eco/round.patch. Three proofs stand behind it, and their files stay in the build folder.
Release 1.1 built the edit on the base of run r08 (run r17); release 1.2 built it on the base
without the unread cells (run r19) and again on the base with the ECO room (run r21, attempt 3, which
the release run r22 repeats). Release 1.3 builds it on the base with the new clock tree (run r24, which
the release run r25 repeats), where all three proofs give exactly the figures of the column of run r21
below, and where the revision is signed off. The ECO revision of release 1.2 missed setup, so its proofs
showed the function, not a signed-off revision.

.. list-table::
   :header-rows: 1

   * - Proof
     - What it compares
     - Release 1.1, run r17
     - Releases 1.2 and 1.3, runs r21, r24 and r25
     - Files
   * - ECO stage, before editing
     - base and patched netlists register by register, then each new function against the patched netlist
       (scripts/eco_cones.py, ABC ``&fraig``)
     - 6,064 endpoints proved unchanged, 30 changed, all 31 new functions (30 endpoints and the new
       register's input) proved equal, among them the values of the adder's propagate, generate and
       carry terms that the incrementers read
     - the same on the base with the room (the netlist is that of run r19): 6,064 endpoints proved
       unchanged, 30 changed (11 of them alike in simulation), 1,437 of the 1,473 cone nets that simulate
       alike proved equal to database nets, and all 31 new functions proved equal, the copied rounding
       carries (11 gates mapped again into 9) among them
     - build/eco/final/eco_endpoints.blif, eco_cones.blif, eco_carry.blif, eco_result.blif and their swept
       copies
   * - sign-off equiv
     - the ECO netlist against the resynthesized patched RTL (build/eco/synth/gmap.v), register by register
     - every compare point proved
     - every compare point proved (61 outputs; next states, clocks and resets of 5,328 registers)
     - build/signoff/gmap_eco/equiv/ (points.txt is empty)
   * - sign-off rtl
     - the ECO netlist against the patched RTL
     - passes; 6 of 17,364 compare points rest on 20,000 random cycles and not on a proof: the square[1]
       registers of the linearize and PQ-decode evaluators of each channel, which are the same in the base
     - passes; the same 6 of 17,364 compare points rest on 20,000 random cycles
     - build/signoff/gmap_eco/rtl/points.txt

Both sign-off items compare with scan_en and test_mode at 0. The scan outputs are not compared, because the
chains are stitched after synthesis, and the scan shift simulation covers them.

Own checks
----------

Sign-off does not trace scan chains, does not simulate in four states, counts only one level of
registers in its clock figures, does not judge the outline, does not count free sites and judges the
frozen except list as it is given. Six short scripts cover these, and a seventh reports how far the
SRAM read data travels. Each check prints its progress, ends with ``CHECK PASS`` or ``CHECK FAIL`` (or
its own PASS or FAIL line) and exits with 1 on a failure. A missing tool, file or report section, a line
that cannot be read, a crash or a time-out fails the script. Work files are written to build/checks/.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Command, from the repository root
   * - scripts/four_state.py
     - no control output is unknown after reset
     - ``python3 scripts/four_state.py``
   * - scripts/scan_shift.py
     - every scan chain shifts a pattern through at its own length
     - ``python3 scripts/scan_shift.py [NETLIST]``
   * - scripts/clock_report.tcl
     - insertion delay and skew over all clock sinks, and the clocking of the macro pins
     - ``CLOCK_DB=DATABASE openroad -no_init -exit scripts/clock_report.tcl``
   * - scripts/measure.py
     - the core outline fixed at RTL freeze, starting utilization and core aspect ratio
     - ``python3 scripts/measure.py``
   * - scripts/capture_report.tcl
     - distance from each SRAM read-data pin to the cells it drives (a report, with no verdict)
     - ``STAGE_DIR=build/checks CAPTURE_DB=DATABASE openroad -no_init -exit scripts/capture_report.tcl``
   * - scripts/eco_room.tcl
     - free sites for the rounding ECO round the 28 nets that it reconnects, on the final base database
       (ends with ``eco_room: PASS`` or ``eco_room: FAIL``)
     - ``ROOM_DB=DATABASE openroad -no_init -exit scripts/eco_room.tcl``
   * - scripts/eco_frozen.py, with scripts/clock_cells.tcl
     - the ECO stage's change list against the committed frozen except list of the ECO revision's sign-off
       configuration: fails on a change to a macro, to a cell of the clock network of the base or the ECO
       database (clock_cells.tcl walks from the clk port to the register and macro clock pins and lists
       every cell on the way), on a removed register, on an added register other than
       settings.round_reg, and where the list that the change list calls for differs
       from the committed one (ends with ``eco_frozen: PASS`` or ``eco_frozen: FAIL``). It writes the
       configuration only when asked.
     - ``make eco-frozen``, which ``make eco-signoff`` runs first; ``make eco-frozen-write`` writes the list

Three more scripts serve the hand-off and the run records, and fail in the same way on a missing file or
an unread line: scripts/size_table.py counts cells per unit and per origin and, with ``--before``, holds
two synthesized netlists to the same mapping master for master once the cells that drive only unread
kept wires are set aside; scripts/compare_runs.py writes the before-and-after table of two base runs from
their sign-off reports, route logs and clock reports; and scripts/compare_lef_pins.py holds the pins and
size of a new abstract view to a released one.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

The bench in tests/four_state/ is built with Icarus Verilog (``-g2012``) on the RTL files of design.json,
the kit's Verilog model of sky130_fd_sc_hd__sdlclkp_4 (``-DFUNCTIONAL -DUNIT_DELAY=``) and the table
macro model in tb/. Every register starts at X. The bench holds ``rst_n`` low for four cycles with the
clock running at 11.111 ns and then plays the first 800 lines of the flags case, which hold further
reset cycles, blanking, valid-low gaps, packets and active words, followed by 50 idle cycles.

From the second rising edge with ``rst_n`` low onwards, the outputs are sampled at every falling edge.
``out_valid``, ``out_data[39:36]``, every ``out_status_*`` bit and ``scan_out`` must be 0 or 1, and so
must the whole of ``out_data`` in every cycle in which ``out_status_ready`` is 0. The first 20 unknown
fields are printed with their cycle. The tables are never loaded in this stretch, so the block is never
ready. Use ``--stim`` and ``--lines`` to play another case.

Scan shift
~~~~~~~~~~

The script reads a flat netlist with stitched chains, by default build/gmap/final/gmap.v, and traces
each chain from ``scan_in[k]`` through the ``SCD`` pins of the scan flops to ``scan_out[k]``. Buffers,
inverters and lockup latches are followed, and a chain that splits, loops or ends anywhere else is
reported as broken. Every scan flop must lie on a chain, except the two stages of the reset
synchronizer, which the flow leaves out because ``test_mode`` bypasses them.

The netlist is then simulated in Icarus Verilog with the kit's cell models (``-DFUNCTIONAL
-DUNIT_DELAY=#1``) and the table macro model. The unit delay sits only on the flops and latches of the
models, so the clock tree settles within its time step and no flop takes its neighbour's new value.
``test_mode``, ``scan_en`` and ``rst_n`` are held at 1 and ``clk`` runs at 40 ns. Each ``scan_in[k]``
gets 16 zeros, a walking one, 16 zeros, 32 alternating bits and random bits, twice the longest chain in
all. A chain passes when the walking one reaches ``scan_out[k]`` after exactly the traced number of
flops, and every later bit equals the bit applied that many cycles before. The script prints each
chain's traced and measured length.

Clock tree report
~~~~~~~~~~~~~~~~~

The report runs in OpenROAD on a database after the clock tree (``CLOCK_DB``, by default
build/gmap/cts/gmap.odb). It loads the flow's libraries and constraints and removes the derates, so its
figures are the tree's own delays and not sign-off's. The wires are taken from the parasitics that the
final stage writes beside its database (gmap_slow.spef and gmap_fast.spef), and are estimated from
placement for a database that has none. The report prints the least, mean and largest late arrival of
the rising clock edge, and their spread, at the slow and the fast corner, for the flops (all of them,
those behind a gmap_icg gate and the others), for the 20 macro clock pins, and for flops and macros
together. The flops of the boundary's hue select register, which the tree clocks early on purpose
(specification, Clock tree), are reported as a group of their own, and the spread of the other flops is
given beside the spread of all. The arrival at every sink goes to build/checks/clock/arrivals.txt.

For the 20 worst setup paths into each boundary bank's value registers, the report traces the launch and
capture clock pins back to the last cell that they share and charges the 5% derates on the rest, 0.05
(L - S) + 0.05 (C - S) for launch and capture insertion L and C and shared insertion S. The paths go to
build/checks/clock/bank_paths.txt, and the report fails when a bank pattern matches no register.

For every macro clock pin it lists the leaf buffer and the number of cells back to ``clk``. The report
fails when any cell other than a buffer or an inverter, such as a gmap_icg gate, lies on that path,
because finding DR-5 of the Baboon-GMAP design review keeps the macros on ungated leaves. For every
``clk1`` it gives the distance from the leaf buffer to the pin and fails when the buffer of a used port
does not stand in the far-edge strip (finding DR-10). A port whose ``csb1`` is tied off is listed as
unused and not judged.

Outline
~~~~~~~

The script adds the LEF areas of the cells in the synthesized netlist (build/gmap/synth/gmap.v) and of
its macros, and divides the sum by the core area of the floorplan database
(build/gmap/floorplan/gmap.odb), which it reads through OpenROAD. The core width over its height gives
the aspect ratio, which is held to 1.5 within 0.1. Where flow/config.tcl fixes the core outline
(``core_outline``, the outline that 46% gave at RTL freeze), the core must equal that outline and the
starting utilization must stay at or below 47%, so that the cells still fit it; a figure below 45% is
printed as open, not as passed, because the requirements ask for 46%. Without a fixed outline the
utilization is held to 46% within one point. ``--database``, ``--netlist`` and ``--outline`` select
other inputs. ``make check-floorplan`` judges the outline and the utilization in the same way. The latency is not measured here, because the
sign-off command judges the bench's latency figure against its limit.

Failures on bad inputs
~~~~~~~~~~~~~~~~~~~~~~

Each script was run once on an input with a known fault and failed as shown.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Result
   * - four_state.py
     - ``--bad``, which simulates a copy of gmap_packet, written under build/, whose
       ``status_applied`` register has no reset
     - ``out_status_applied`` unknown in 843 of 852 judged cycles
   * - scan_shift.py
     - ``--cut 3``, which ties the ``SCD`` pin of the middle flop of chain 3 low in a copy of the netlist
       under build/checks/scan/
     - chain 3 broken after 333 flops, the walking one never arrives, 556 bits differ
   * - clock_report.tcl
     - the placed database, before the clock tree
     - six used ``clk1`` pins not fed from the far-edge strip
   * - clock_report.tcl
     - a copy of a clock-tree database with ``clk0`` of the even boundary macro moved behind the
       address gate of the boundary lookup
     - that pin reported as gated
   * - measure.py
     - a missing floorplan database
     - the check fails and names the file
   * - measure.py
     - ``--outline 2700 1868.64``, an outline other than the fixed one
     - the outline reported as missed, ``CHECK FAIL``
   * - check_floorplan.tcl
     - ``FLOORPLAN_SETTINGS=tests/cases/floorplan_bad_outline.tcl``, the same outline change, on the
       placed database of release 1.2
     - ``outline: MISS``, ``check_floorplan: FAIL (outline)``
   * - eco_room.tcl
     - run r19's final base database, which keeps no room
     - 1,275 free sites round the 28 nets against 2,800, ``eco_room: FAIL (1275 of 2800 sites)``
   * - eco_room.tcl
     - a missing database
     - ``eco_room: FAIL (no database ...)``
   * - tests/cases/eco_route_retry.tcl (``make eco-route-retry``)
     - the router retry of the ECO stage as committed before release 1.2's second round
     - four of the five cases fail: a bare ``DRT-1231`` raised for an unparsed line, a SWIG type error on
       an escaped pin name, and three router runs on a pin that has no access point
   * - eco_frozen.py
     - a change list whose line reads ``moved x``
     - the line reported as unparsed, ``eco_frozen: FAIL``, the configuration left as it was
   * - eco_frozen.py
     - the ECO stage's change list with a second added register, the moved clock root buffer, a moved
       SRAM macro, a removed clock leaf buffer, a resized clock gate and a removed register (run r26)
     - six changes reported as not allowed, ``eco_frozen: FAIL``, with and without ``--write``, the
       configuration left as it was
   * - eco_frozen.py
     - the ECO stage's change list without one of its moved gates (run r26)
     - the committed name that the change list does not call for, ``eco_frozen: FAIL``
   * - clock_cells.tcl
     - a missing database
     - ``clock_cells: FAIL``
   * - compare_runs.py
     - a route log given in place of a clock report
     - no passing register figures found, ``compare_runs: FAIL``
   * - compare_lef_pins.py
     - a copy of the base LEF with pin ``scan_in[3]`` renamed ``scan_in[9]``
     - two differences, ``compare_lef_pins: FAIL``
   * - size_table.py ``--before``
     - the patched (ECO) synthesized netlist as the earlier mapping
     - 123 masters differ in count, ``size_table: FAIL``
