Run 07: register match with the RTL
===================================

Sign-off's rtl item of run 06 compared the final netlist with the RTL, register by register, and found
51 registers whose next states differ:

::

   OPEN  rtl          5 of 6 items passed, 572 s
           fail registers: 51 of 5677 registers' next states differ from the RTL: lms_to_ictcp.gen_lms_to_ictcp.out_1_q[0], ...
           note: 89 registers of the RTL have no partner: cordic.gen_stage[5].gen_iterate.z_q[0], cordic.gen_stage[1].first.z_adder.a[15], ...

The failing registers were the outputs of both ICtCp matrices (out_1_q of lms_to_ictcp, and out_0_q to
out_2_q of ictcp_to_lms) and z_q[17:15] of the first CORDIC stage. Each reads a register bit whose next
state is 1 for every input: ct_sum_q[27] and cp_sum_q[27], p_sum_q[29:25] and q_sum_q[29:27], and bit 15
of the CORDIC's starting angle. This was found by SAT on each next-state bit at SAMPLE_BITS 12, and
confirmed at 13 to 15. Synthesis replaces such flops by constants (`Setting constant 1-bit at position
27`). The check then has no netlist partner for them and compares from states in which they are 0,
which no clock edge can produce. In lms_to_ictcp the constant also folded an AND gate of the kept adder,
so ct_carry_q[27]'s flop took the adder's net name (group_generate).

Keeping every register through synthesis (`setattr keep`) did not help, because Yosys removes a flop
with a constant input regardless. The fix is in the RTL. The constant bits are no longer registered
and enter the next stage as constants. Synthesis marks each register's own net with a second
attribute, so that its name beats a kept alias. A miter of the old against the new RTL proves the two
matrices equal at SAMPLE_BITS 12 to 15 and the CORDIC equal at 12. A wrong constant (5'b11110) makes
the miter fail, as a check on the miter itself.

The runs used `signoff run --only rtl,equiv` on a floorplan database of the new synthesized netlist,
with 2 or 3 cores.

.. list-table::
   :header-rows: 1

   * - Netlist
     - rtl
     - Registers differing
     - RTL registers without a partner
     - Flops
   * - Run 06, final database
     - open, 572 s
     - 51 of 5677
     - 89
     - 5,328
   * - CORDIC and ictcp_to_lms changed
     - fail, 288 s
     - 12 (out_1_q of lms_to_ictcp)
     - 80
     - 5,328
   * - Both matrices and the CORDIC changed (commit f6663fc)
     - pass, 140 s
     - 0 of 17,364 compare points
     - listed, unread or always 0
     - 5,327

The rtl item passes with one note: 6 of 17,364 compare points (bit 1 of the square in the linearize
and PQ-decode evaluators) rest on 20,000 random cycles rather than a proof. Equivalence with the
synthesized netlist passes. On the new RTL the bench, coverage and mutants pass (`make bench`), the
matrix and CORDIC unit tests pass, and the case files do not change. Synthesized area went from
2,402,402 to 2,401,555 µm².

Not settled: a unit-level proof of the synthesized netlist against the RTL timed out after 10 minutes,
and the equality of the read_slang and read_verilog readings of the RGB-to-LMS matrix and the CORDIC
also timed out. The constant-bit property holds for SAMPLE_BITS 12 to 15 only, the accepted range.
