Baboon-GMAP design review
=========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and
later by a second reading of the plan alone. Each finding below was worked as a concrete case, and the
plan was changed as its fix says. The last column names the test or run that shows the case handled.
Bench runs are the testbench runs of the Baboon-GMAP verification document, named by their case.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-1
     - Linear light held as 14-bit fixed point truncates PQ code 500 (0.56 cd/m², 0.91 LSB of a
       10,000 cd/m² scale) to zero, so every code below about 600 returns as one of two levels.
     - serious
     - Linear light is floating point with a SAMPLE_BITS significand and a 5-bit exponent. Matrices
       align to the largest exponent and the next curve stage normalizes.
     - bench run ramp (PQ codes 0 to 1,000, transparent settings, monotonic and within two codes),
       Accuracy table of the specification
   * - DR-2
     - Five macros of 479.78 µm and four channels of 80 µm leave 3 µm at each core end, while the
       macros' side pins (addr0[7:1], csb0, web0 west, addr1[3:1] east) need routing room there.
     - serious
     - Six vertical channels of at least 60 µm, one at each end, with the pin sides stated.
     - check_floorplan in CI (end channels, pin sides, orientation), first global route with no
       overflow at a macro side
   * - DR-3
     - dout1 on the far edge can drive 27.6 fF, and a route of 550 to 750 µm to the street loads it
       with 50 to 150 fF on 192 nets. addr1[0] on the far edge cannot meet its slew from the street.
     - serious
     - A 50 µm placement strip with rows and taps on each far edge holds the port-1 capture registers
       and the drivers of clk1, addr1[0] and csb1.
     - sign-off electrical check on every dout and address pin at the first routed run, placement report
       of capture-register distance to its pin
   * - DR-4
     - The macro's 0.04 ns transition limit on address and mask pins is not met by any cell (buf_16 gives
       0.046 ns into the bare pin at ss), so repair stops with RSZ-0090.
     - serious
     - Repair uses a run-time Liberty copy without the limit, the SDC sets a realistic maximum
       transition on those pins, each used address pin has a strong driver beside it, and the pins are
       listed as macro pins whose limit no cell meets.
     - first placed run with repair completing, sign-off electrical check with the listed pins
   * - DR-5
     - Gating whole stage groups on the active flag stalls the flags at a line end, and macros on gated
       leaves lose table writes in vertical blanking.
     - serious
     - Only sample-data registers are gated. Valid, flags, packet path, load bus, settings and the macro
       clock pins stay on ungated leaves.
     - bench runs flags and loads, clock-tree report of the macro clock pins
   * - DR-6
     - Two packets right after the last active word: the second refills the buffer while the first waits,
       and both pass their CRC, so the first table gets the second's data.
     - serious
     - A header that arrives while the buffer holds unapplied words is dropped and counted.
     - bench run packets (back-to-back packets)
   * - DR-7
     - A valid-low slot inside a line reaches the OUT read position while active words of the same frame
       follow it, and a table write in that slot changes the curve under the end of the frame.
     - serious
     - Writes and settings apply only once 43 cycles have passed since the last active word.
     - bench run packets (packet right after a line that ends with valid-low gaps)
   * - DR-8
     - Double-buffered settings need two registers for the rounding bit, but the ECO may add one.
     - serious
     - Settings are single registers loaded when no word is in flight, so the ECO adds exactly one.
     - ECO revision's bench run that sets the bit after a frame's last word, ECO run report
   * - DR-9
     - rst_n falling in a table load leaves a mixed table, and an asynchronous reset can move csb0 or
       web0 inside the macro's setup window.
     - serious
     - Only the synchronizer sees rst_n asynchronously. Tables are undefined after reset and the block
       stays out of the ready state until they are reloaded and committed.
     - bench run reset (reset in mid-traffic and in a table load, access in the first cycle after reset)
   * - DR-10
     - clk1 of a north macro lies on the far edge, and a clock wire of about 480 µm from a street leaf
       gives 0.18 ns of slew at typical against the 150 ps limit.
     - serious
     - The clock tree reaches each used clk1 through a buffer in the far-edge strip.
     - sign-off clocks check at the first routed run, clock-tree report of the far-edge buffers
   * - DR-11
     - A boundary word written into both macros overwrites the other hue parity, and a packet whose CRC
       word is the last word of vertical blanking still has writes pending when active video starts.
     - minor
     - Boundary words go only to the macro of their hue parity. The interface document states the least
       gap between a packet and active video, and the outcome of writes cut short.
     - bench runs loads (boundary table probed node by node) and packets (packet too close to video)
   * - DR-12
     - A curve table takes 16 packets. If one fails its CRC, the other 15 are applied and the next frames
       use a table that mixes two curves, with false bands in the mid-tones.
     - serious
     - The first applied table word takes the block out of the ready state, so active words leave with
       the blanking code, until a commit packet whose word counts match every table's applied words.
     - bench run packets (dropped table packet, refused commit)
   * - DR-13
     - With intensity nodes at k/16 and index i from the upper four bits, every pixel at or above 15/16
       of full scale needs node 16, which does not exist, and a four-bit add reads the black node.
     - serious
     - Node k stands at k/15 of full scale and the index comes from I - I/16, formed in the CORDIC
       cycles, so it never exceeds 14.
     - bench run extremes (top intensity), boundary unit test
   * - DR-14
     - A late packet's write reaches the LIN pair in the same cycle as the read of the first active word,
       so either the red and green coefficients are wrong or a word is lost unnoticed.
     - serious
     - At each pair the read of an active word wins, the write is cancelled, and the packet counts as
       cut short, which the commit rule then catches.
     - bench run packets (packet ending too close to active video), control unit test
   * - DR-15
     - The rounding ECO's incrementers, read against the sky130 slow Liberty, cost 1.26 to 1.72 ns for a
       NAND, NOR and XOR of size 1 on the interpolator output, where the tightest bank keeps 1.469 ns, and
       the limit bank's fourth gate, which held the value at 0xFFF, needs 1.9 to 2.7 ns. The rounding
       bit is not a net of the base netlist and arrives with the latest sum bit.
     - serious
     - The limit keeps its truncated value while its bit 15 is 1, which gives the outputs of a rounded
       limit and needs no fourth gate. Runs r12 to r14 did not close the finding: r14's incrementer (an
       AND, a NAND and an XNOR behind the carry copied from the named rounding bit) still missed setup by
       0.353 ns. Run r16 builds the all-ones terms from the adder's propagate and generate terms, so that
       the base carry passes three fast gates before one AOI gate and the XNOR of each bit; it met setup
       and failed slew on one base net, and run r17, with slew repaired for routing, signs off. The
       finding is closed by run r17 for release 1.1. Release 1.2 removes the unread prefix terms that
       run r17's incrementer was built from and gives the base a 2.1 ns reserve, of which it holds
       1.70 ns; the AND, NAND and XNOR incrementer rebuilt on it misses by 0.292 ns at best (run r19,
       three attempts). Release 1.2's second round keeps room for the edit at the centre of each bank,
       which brings the cost of legalizing it from 0.37 to 0.46 ns down to 0.05 ns, but the room takes
       0.28 ns of the reserve (1.42 ns held), and the best of three attempts misses by 0.144 ns (run r21),
       so the finding stays open for release 1.2, and release 1.1 ships.
     - runs r12 to r14 (not closed), r16 (setup met, slew missed), r17 (closed for release 1.1), r19 and
       r21 (open for release 1.2); bench run rounding
   * - DR-16
     - The ECO plan gave the CORDIC angle bits 0.728 ns of base slack, where an AND and an XOR of size 1
       on bit 7 take 0.84 to 0.98 ns.
     - minor
     - The figure was wrong. The base database gives z_q[6] +4.47 ns and z_q[7] +5.69 ns at ss, so the
       two gates fit. The plan's table now holds the measured slack.
     - OpenSTA on the run r08 database, run r14 (bank report of the CORDIC bits, +2.85 ns placed)
   * - DR-17
     - The plan said that the rounded bound reaches 2^S only when every node stands at 0xFFF8 or above,
       but nodes 0xFFFF, 0xFFFF, 0xFFFF and 0 with both fractions at 1 overflow too.
     - minor
     - The condition is the exact interpolation reaching 0xFFF8, and the limit now holds from 0x8000 up,
       which the specification states.
     - bench run rounding (reciprocal probes with every limit node at 0xFFFF)
   * - DR-18
     - No case was thought to reach the top of the limit's range with rounding on, so a design that lets
       the limit carry past 0xFFFF would pass.
     - minor
     - None needed: the reciprocal probes of bench run rounding hold every limit node at 0xFFFF with
       chroma of 600 or more. A first patch whose limit wrapped failed that run with a red output
       mismatch at cycle 4817.
     - bench run rounding
   * - DR-19
     - The clock tree's sizing is one top-down pass, and the tool's last level drives 2 to 19 leaves, so
       register skew at ss stays at 0.65 ns on the routed base against the 0.40 ns aim.
     - major
     - Open. A second sizing pass with the mean that the first left was tried at the clock-tree stage
       and moved the earliest register by 0.017 ns and the latest not at all, so it was not kept. The
       latest registers sit behind clkbuf_16 tree buffers at the east and south ends of the longest
       branches, and the earliest are clkbuf_4 leaves of one to four registers near the centre.
     - scripts/clock_report.tcl on the final database (runs r23, r24), sign-off's clocks item
   * - DR-20
     - The worst register clock slew after the tree is 0.234 ns at ss, above the 0.22 ns that the
       sizing holds, and the flow measures no typical corner.
     - major
     - Sign-off's clocks item passed on the routed base of run r23. A typical-corner slew check in the
       clock-tree stage is open.
     - sign-off clocks item (run r23)
   * - DR-21
     - Port registers are sized towards one mean at ss only, while sign-off holds them within 500 ps of
       the mean at every corner.
     - major
     - Sign-off's clocks item passed on the routed base of run r23. Own leaves for the port registers
       are not built.
     - sign-off clocks item (run r23)
   * - DR-22
     - A gate copy's clock pin arrives about 0.8 ns before the registers that launch its enable, and 617
       copies spread each enable net.
     - major
     - Sign-off's gating slack passed on the routed base of run r23. The cost is not budgeted in the
       plan.
     - sign-off slack item, gating (run r23)
   * - DR-23
     - The ECO's new flop takes the leaf of the nearest register on its clock without checking that the
       leaf is ungated, and one more load raises that leaf's slew.
     - major
     - The neighbours that the stage picks from are the registers that the patched netlist clocks from
       the same net as the new flop, so a flop on ``clk`` lands on an ungated leaf and a gated one on a
       copy of its own gate. In run r24 settings.round_reg went on the leaf buffer clock_leaf_913914,
       and sign-off's clocks item passed with the one more load (136.97 ps at tt).
     - ECO sign-off rtl, equiv, clocks and frozen items (runs r24, r25)
   * - DR-24
     - The tree builder adds 93 dummy loads that the plan's buffer count leaves out, and the 544 gate
       copies switch every cycle.
     - minor
     - Workload power of the routed base fell from 146.8 to 135.9 mW, and the clock network's share
       from 28.26 to 17.51 mW (estimates, run r24).
     - sign-off power item (runs r23, r24)
   * - DR-25
     - The hue select register is clocked 0.46 ns before the mean at ss on purpose. Its hold paths from
       the hue select read register shrink by the same time at ff, its gate copies see their enable
       earlier, and its flops would widen every skew figure.
     - major
     - The paths into it keep about 5 ns of setup slack, the gate copies 8 ns of gating setup and 0.7 ns
       of gating hold at the clock-tree stage, and hold is repaired as on any path. The clock report
       lists the seven flops as a group of their own and gives the skew of the others beside the skew
       of all.
     - scripts/clock_report.tcl and sign-off's slack items on the final database (run r24)

Findings that were checked and held: the latency sum of 43 cycles, the core area, the half-cycle read
budget (about 4.5 ns after the derated clock-to-output), the input and output port budgets (6.4 ns and
5.8 ns left), the boundary table's hue-parity split including the wrap from hue 31 to 0, and the static
IR drop estimate. These rest on estimates until the placed and routed runs confirm them. For the
rounding ECO, the reading of its plan also checked that the patched RTL and model agree on 48,192 edge
and 40,000 random interpolator vectors, that the hue rounding gives hue + 16 modulo 2^16 and takes
0xFFF0 to 0xFFFF to node 0, that round at 0 gives the base results, that settings apply only after 43
idle cycles, and that the new flop brings chain 5 from 665 to 666 flops.
