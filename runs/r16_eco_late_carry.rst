Run 16: the late carry last (ECO attempt 4)
===========================================

Run r14 missed setup by 0.353 ns. This record reads its whole worst path and its failing endpoints, sets
the arrival budget of the new logic, designs the incrementers from that budget, and routes the result.

Reading of run r14
------------------

Sign-off's setup report of run r14 lists 17 failing endpoints at ss_100C_1v60 in mode func: eleven of
the limit interpolator (value bits 5 to 15, worst -0.353 ns on bit 14) and six of the reciprocal
interpolator (bits 8 and 11 to 15, worst -0.108 ns on bit 12). Earlier records named all 17 as limit
endpoints, which was wrong. The worst path, read in full from run r14's database with the stage's own
extraction (OpenSTA, func SDC, slow corner), splits into these stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell delay (ns)
     - Wire delay (ns)
     - Arrival (ns)
   * - Launch clock: port, six tree levels, leaf, delay buffer, clock gate
     - clkbuf_16 x7, clkdlybuf4s25_1, sdlclkp_4
     - 4.150
     - 0.038
     - 4.188
   * - Clock to Q of boundary.hue_select_column[0]_reg
     - sdfxtp_4
     - 0.855
     - 0
     - 5.043
   * - Select fan-out to the column multiplexers
     - buf_12, buf_12, buf_4 (fanouts 5, 8, 5)
     - 0.955
     - 0.017
     - 6.015
   * - Column multiplexer
     - mux2_2
     - 0.785
     - 0.002
     - 6.802
   * - Carry-save tree across hue
     - maj3_4, xnor3_1, xor2_1, xnor2_2, xnor2_1
     - 2.615
     - 0.002
     - 9.419
   * - Prefix adder up to the carry into sum bit 17
     - a211o_1, nor2b_1, and2_1, buf_2, a41o_1, a21oi_4, inv_2, a21oi_4
     - 3.021
     - 0.002
     - 12.442
   * - The change: rounding bit, AND with round, AND of the bits below, NAND, XNOR
     - xor2_2, nor2_2 (a clone), and3_2, nand4_4, xnor2_2
     - 2.309
     - 0.005
     - 14.756
   * - Required at value[14]: capture insertion 3.807 ns, uncertainty -0.330, pessimism removal +0.286,
       setup -0.471
     - sdfxtp_1
     - 
     - 
     - 14.403

Wires cost almost nothing; the time is in cells. The launch flop's clock arrives 0.38 ns after the
capture flop's, through the column clock gate and a delay buffer of the frozen tree. The change itself
took 2.31 ns behind the carry, of which 1.30 ns in the NOR2 clone driving five loads over 77 µm and the
AND3 that received its slow rising edge.

Arrival budget, from the base database of run r08 (sign-off extraction, slow corner):

- the old value bits of the limit bank reach their registers at 12.627 to 12.929 ns (slack 1.469 to
  1.771 ns), those of the reciprocal bank at 12.371 to 12.876 ns (slack 1.565 to 2.039 ns);
- the carry into the rounding bit reaches 12.44 ns (run r14, with the change's load);
- the limit adder's bitwise generate terms (the kept level-0 prefix terms, bits 12 to 25) are ready at
  9.9 to 10.7 ns; the nets with its propagate terms reached up to 11.5 ns with the change's load
  (trials below);
- the registers require their data at 14.385 to 14.416 ns (limit) and 14.417 to 14.448 ns (reciprocal).

So the new logic has 1.5 to 1.8 ns behind the old bits and about 1.95 ns behind the carry. The
incrementer of run r14 put the AND of the lower kept bits behind the old bits and the carry behind
three gates; an AND over up to eleven late bits alone costs two gate levels.

Design
------

Let the bank hold the adder's sum bits first and up, round at bit r = first - 1, x the carry into r,
and P and G the adder's bitwise propagate and generate terms. The lower kept bits first..i-1 are all ones

- when the carry into first is 0, exactly if P[first..i-1] are all 1 (PP);
- when it is 1, exactly if P[first] is 0 and P[j] XOR G[j-1] is 1 for each j above (QQ).

With RP = round AND P[r] and RN = round AND NOT P[r], the bit to add at rank i is
M = PP AND A OR QQ AND B, where A = (x ? RN AND NOT G[r] : RP) and B = x AND RN AND G[r]. PP and QQ
do not wait for any carry, so each new bit is the old bit XNOR one AOI gate of PP, A, QQ and B, and x
passes an inverter and two NANDs (for A) or a NOR (for B) before it. The limit bank adds M only while its
old bit 15 is 0, by a NOR of NOT M with that bit, and its bit 15 becomes the old bit OR M in one A221O
gate. scripts/eco_cones.py builds this from the database nets whose simulated values are P, G and x
(proved equal by ABC before the edit, as every new function is), and proves every new register input
equal to the patched netlist's. The derivation is in the function's comment.

The levers that the reading named:

.. list-table::
   :header-rows: 1

   * - Lever
     - Taken or left
   * - The late signal last
     - Taken as above. A select between old and incremented bits was left: the incremented bits need
       the same all-ones terms, and a multiplexer's select costs 0.8 ns at ss (trial a).
   * - All-ones terms in parallel from the adder's terms
     - Taken: PP and QQ come from P and G, in two AND levels (ANDs of four, shared, and one AND of those
       with the rest).
   * - No NOR and no drive 1 or 2 on a long or branching net of the change; copies of the carry for
       each group of loads
     - Taken for the late nets: x, A and B are copied for each group of at most six bits, A and B at
       drive 4, and each copy of x is a copy of the base gate that drives the carry, so the base net keeps
       its load. The early nets were left to sizing, and one of them is what this run fails on (below).
   * - A faster copy of the adder's top carries
     - Taken in the form above: the copies of the carry's gate.
   * - Sizing of the whole cone back to its start registers
     - Left: setup repair frees the gates that drive new cells and five levels in front of them, as in
       run r14, and now aims 0.3 ns above zero, because routing cost run r14 0.15 ns. It resized or moved
       25 base cells, so the cone beyond needed no more.

Trials at placement
-------------------

Each trial ran the ECO stage to placement (ECO_STOP=placement) on the base database of run r08. The
stage's own figure uses the flow SDC; the second column is OpenSTA with the func SDC on the same
placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Stage, limit bank
     - Func SDC, worst
     - Added / moved or resized / removed
   * - a
     - PP and QQ in three AND levels, A by a MUX2 on x, B by an AND, the limit's top bit by an OR2B
     - +0.046 ns
     - -0.020 ns: MUX2 select 0.801 ns, OR2B 0.815 ns
     - 190 / 13 / 5
   * - b
     - the two values of M precomputed per bit (AND2 and A22O), and an AOI of x and NOT x with them
     - +0.027 ns
     - -0.234 ns: the precomputed terms come after the propagate nets (11.5 ns) and five gates
     - 246 / 29 / 6
   * - c
     - PP and QQ in two AND levels, A as a NAND of NANDs, B as a NOR, the top bit an A221O, setup repair
       aiming 0.3 ns above zero
     - +0.321 ns
     - +0.207 ns
     - 226 / 25 / 5
   * - d
     - c with the hold moved into the gates of A and B (A21OI, NOR3)
     - +0.240 ns
     - +0.003 ns: the old top bit passes a NOR3 rising (0.606 ns) and a buffer
     - 237 / 42 / 5

Trial c at 4 and at 8 threads gave the same placement and figures. It is this run.

The routed result
-----------------

From a clone of commit 11d588e at 8 threads, with the patched netlist of run r14's ``make eco-synth``
(its inputs are unchanged) and the base database of run r08: 214 gates and one flop from the edit; 226
cells added, 21 moved, 4 resized in place, 5 removed (251 of 300); 374 nets routed again with no
violation and no antenna.

::

   eco: edited, placement estimate: slow corner, worst setup slack -0.762 ns
   eco: sized: slow corner, worst setup slack 0.273 ns
   eco: repaired: slow corner, worst setup slack 0.321 ns, worst hold slack 0.340 ns
   eco: 226 cells added, 25 moved or resized, 5 removed
   eco: routed: slow corner, worst setup slack 0.049 ns, worst hold slack 0.288 ns

Placement was 0.27 ns kinder than routing here. The worst routed path (func SDC, the stage's extraction)
now runs through an early term:

::

   pin                      cell        fo  slew   incr_ns  arr_ns
   _070543_/Y               nor2b_2      7  0.767   0.795   11.490   base net of a propagate term
   eco_cell_9/X             xor2_2       3  0.387   0.622   12.112   P XOR G
   eco_cell_71/X            and4_2       4  0.362   0.856   12.968   AND of four
   eco_cell_77/X            and3_2       1  0.124   0.525   13.493   QQ
   eco_cell_78/Y            a22oi_2      1  0.159   0.166   13.658   NOT M
   eco_cell_79/Y            nor2_2       1  0.384   0.426   14.085   hold
   eco_cell_80/X            xor2_2       1  0.147   0.268   14.353   value[13] D, slack +0.049

``signoff run signoff/gmap_eco.toml --record`` on this database (same clone, 8 threads): setup passes
(42 of 42 items, worst +0.048 ns; hold +0.066 ns), frozen passes (8 of 8, with the new except list),
and so do equiv, rtl, gatesim, routing, antenna, DRC, LVS and the rest, but electrical fails:

::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 8 pins over; worst eco_cell_62/B 0.7674 ns (at most 0.75)
   SIGNOFF FAIL gmap_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt,
         levels, faults, record

All eight pins are on the net of _070543_, the base NOR2B that drives a propagate term to three base
gates and four new ones. Setup repair sized it from drive 1 to drive 2, and slew repair, which kept 10%
below the limit on placement estimates, left it; routed, its slew is 0.767 ns. This attempt therefore
does not sign off. Run r17 repairs slew with a margin that allows for routing.

The picture (runs/images/eco_r16.png, ``make eco-image``) shows the area from (1160, 660) to
(1760, 1060) µm: the new cells in yellow, the moved and resized base cells in cyan. The left cluster is
the reciprocal bank, the right one the limit bank; the cells along the top carry the round flop's input
and output.
