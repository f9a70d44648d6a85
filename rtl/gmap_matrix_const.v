// Constant colour matrix
module gmap_matrix_const #(
  parameter SAMPLE_BITS = 14,
  parameter KIND = 0,
  parameter IN_WIDTH = (KIND == 0) ? SAMPLE_BITS + 5 : SAMPLE_BITS,
  parameter OUT_WIDTH = (KIND == 0) ? SAMPLE_BITS + 7 : SAMPLE_BITS
) (
  input  wire                 clk,
  input  wire                 reset_n,
  input  wire                 scan_en,
  input  wire                 active_in,
  input  wire [IN_WIDTH-1:0]  in_0,
  input  wire [IN_WIDTH-1:0]  in_1,
  input  wire [IN_WIDTH-1:0]  in_2,
  output wire [OUT_WIDTH-1:0] out_0,
  output wire [OUT_WIDTH-1:0] out_1,
  output wire [OUT_WIDTH-1:0] out_2
);

  localparam S = SAMPLE_BITS;

  // track the active flag of the first stage
  reg active_1;

  always @(posedge clk) begin
    if (!reset_n) begin
      active_1 <= 1'b0;
    end else begin
      active_1 <= active_in;
    end
  end

  // gate the clock of each stage
  wire clk_1;
  wire clk_2;

  gmap_icg gate_1 (
    .clk         (clk),
    .enable      (active_in),
    .test_enable (scan_en),
    .gated_clk   (clk_1)
  );

  gmap_icg gate_2 (
    .clk         (clk),
    .enable      (active_1),
    .test_enable (scan_en),
    .gated_clk   (clk_2)
  );

  generate
    if (KIND == 0) begin : gen_rgb_to_lms
      localparam W = S + 12;
      localparam [W-1:0] MASK = {S{1'b1}};

      // align the three channels
      wire [4:0]   exponent;
      wire [S-1:0] aligned_0;
      wire [S-1:0] aligned_1;
      wire [S-1:0] aligned_2;

      gmap_align #(.SAMPLE_BITS(S)) align (
        .in_0      (in_0),
        .in_1      (in_1),
        .in_2      (in_2),
        .exponent  (exponent),
        .aligned_0 (aligned_0),
        .aligned_1 (aligned_1),
        .aligned_2 (aligned_2)
      );

      reg [S-1:0] a0_q;
      reg [S-1:0] a1_q;
      reg [S-1:0] a2_q;
      reg [4:0]   exponent_q;

      always @(posedge clk_1) begin
        a0_q <= aligned_0;
        a1_q <= aligned_1;
        a2_q <= aligned_2;
        exponent_q <= exponent - 5'd2;
      end

      // A negative digit adds the complement of its field, (2^S - 1 - a) shifted, and the constant
      // term takes back the (2^S - 1) of every such field.
      wire [W-1:0] a0 = {{(W-S){1'b0}}, a0_q};
      wire [W-1:0] a1 = {{(W-S){1'b0}}, a1_q};
      wire [W-1:0] a2 = {{(W-S){1'b0}}, a2_q};
      wire [W-1:0] a0_inverse = {{(W-S){1'b0}}, ~a0_q};
      wire [W-1:0] a1_inverse = {{(W-S){1'b0}}, ~a1_q};
      wire [W-1:0] a2_inverse = {{(W-S){1'b0}}, ~a2_q};

      // sum the digits of L = 1688 R + 2146 G + 262 B
      localparam [W-1:0] L_CONSTANT = 0 - MASK * (2**9 + 2**3 + 2**5 + 2**1);
      wire [13*W-1:0] l_terms = {
        a0 << 11, a0_inverse << 9, a0 << 7, a0 << 5, a0_inverse << 3,
        a1 << 11, a1 << 7, a1_inverse << 5, a1 << 1,
        a2 << 8, a2 << 3, a2_inverse << 1,
        L_CONSTANT
      };

      // sum the digits of M = 683 R + 2951 G + 462 B
      localparam [W-1:0] M_CONSTANT = 0 - MASK * (2**8 + 2**6 + 2**4 + 2**2 + 1 + 2**10 + 2**7 + 1 + 2**6 + 2**1);
      wire [16*W-1:0] m_terms = {
        a0 << 10, a0_inverse << 8, a0_inverse << 6, a0_inverse << 4, a0_inverse << 2, a0_inverse,
        a1 << 12, a1_inverse << 10, a1_inverse << 7, a1 << 3, a1_inverse,
        a2 << 9, a2_inverse << 6, a2 << 4, a2_inverse << 1,
        M_CONSTANT
      };

      // sum the digits of S = 99 R + 309 G + 3688 B
      localparam [W-1:0] S_CONSTANT = 0 - MASK * (2**5 + 1 + 2**4 + 2**9 + 2**5);
      wire [15*W-1:0] s_terms = {
        a0 << 7, a0_inverse << 5, a0 << 2, a0_inverse,
        a1 << 8, a1 << 6, a1_inverse << 4, a1 << 2, a1,
        a2 << 12, a2_inverse << 9, a2 << 7, a2_inverse << 5, a2 << 3,
        S_CONSTANT
      };

      wire [W-1:0] l_sum;
      wire [W-1:0] l_carry;
      wire [W-1:0] m_sum;
      wire [W-1:0] m_carry;
      wire [W-1:0] s_sum;
      wire [W-1:0] s_carry;

      gmap_csa_tree #(.WIDTH(W), .COUNT(13)) l_tree (.terms(l_terms), .sum(l_sum), .carry(l_carry));
      gmap_csa_tree #(.WIDTH(W), .COUNT(16)) m_tree (.terms(m_terms), .sum(m_sum), .carry(m_carry));
      gmap_csa_tree #(.WIDTH(W), .COUNT(15)) s_tree (.terms(s_terms), .sum(s_sum), .carry(s_carry));

      wire [W-1:0] l_total;
      wire [W-1:0] m_total;
      wire [W-1:0] s_total;
      wire         l_unused;
      wire         m_unused;
      wire         s_unused;

      gmap_adder #(.WIDTH(W)) l_adder (.a(l_sum), .b(l_carry), .carry_in(1'b0), .sum(l_total), .carry_out(l_unused));
      gmap_adder #(.WIDTH(W)) m_adder (.a(m_sum), .b(m_carry), .carry_in(1'b0), .sum(m_total), .carry_out(m_unused));
      gmap_adder #(.WIDTH(W)) s_adder (.a(s_sum), .b(s_carry), .carry_in(1'b0), .sum(s_total), .carry_out(s_unused));

      // drop ten fraction bits
      reg [S+6:0] out_0_q;
      reg [S+6:0] out_1_q;
      reg [S+6:0] out_2_q;

      always @(posedge clk_2) begin
        out_0_q <= {exponent_q, l_total[W-1:10]};
        out_1_q <= {exponent_q, m_total[W-1:10]};
        out_2_q <= {exponent_q, s_total[W-1:10]};
      end

      assign out_0 = out_0_q;
      assign out_1 = out_1_q;
      assign out_2 = out_2_q;
    end

    if (KIND == 1) begin : gen_lms_to_ictcp
      localparam W = S + 16;
      localparam [W-1:0] MASK = {S{1'b1}};

      wire [W-1:0] l = {{(W-S){1'b0}}, in_0};
      wire [W-1:0] m = {{(W-S){1'b0}}, in_1};
      wire [W-1:0] s = {{(W-S){1'b0}}, in_2};
      wire [W-1:0] l_inverse = {{(W-S){1'b0}}, ~in_0};
      wire [W-1:0] m_inverse = {{(W-S){1'b0}}, ~in_1};
      wire [W-1:0] s_inverse = {{(W-S){1'b0}}, ~in_2};

      // average L' and M' into I
      wire [S-1:0] lm_sum;
      wire         lm_carry;

      gmap_adder #(.WIDTH(S)) lm_adder (.a(in_0), .b(in_1), .carry_in(1'b0), .sum(lm_sum), .carry_out(lm_carry));

      // sum the digits of Ct = 6610 L' - 13613 M' + 7003 S'
      localparam [W-1:0] CT_CONSTANT = 0 - MASK * (2**11 + 2**6 + 2**14 + 2**10 + 2**8 + 2**6 + 1 + 2**10 + 2**7 + 2**5 + 2**2 + 1);
      wire [21*W-1:0] ct_terms = {
        l << 13, l_inverse << 11, l << 9, l_inverse << 6, l << 4, l << 1,
        m_inverse << 14, m << 12, m_inverse << 10, m_inverse << 8, m_inverse << 6, m << 4, m << 2, m_inverse,
        s << 13, s_inverse << 10, s_inverse << 7, s_inverse << 5, s_inverse << 2, s_inverse,
        CT_CONSTANT
      };

      // sum the digits of Cp = 17933 L' - 17390 M' - 543 S'
      localparam [W-1:0] CP_CONSTANT = 0 - MASK * (2**9 + 2**2 + 2**14 + 2**10 + 2**9 + 2**5);
      wire [14*W-1:0] cp_terms = {
        l << 14, l << 11, l_inverse << 9, l << 4, l_inverse << 2, l,
        m_inverse << 14, m_inverse << 10, m << 4, m << 1,
        s_inverse << 9, s_inverse << 5, s,
        CP_CONSTANT
      };

      wire [W-1:0] ct_sum;
      wire [W-1:0] ct_carry;
      wire [W-1:0] cp_sum;
      wire [W-1:0] cp_carry;

      gmap_csa_tree #(.WIDTH(W), .COUNT(21)) ct_tree (.terms(ct_terms), .sum(ct_sum), .carry(ct_carry));
      gmap_csa_tree #(.WIDTH(W), .COUNT(14)) cp_tree (.terms(cp_terms), .sum(cp_sum), .carry(cp_carry));

      // The top bit of each sum word is 1 for every input at SAMPLE_BITS 12 to 15, so it is not
      // registered. Synthesis would drop such a flop and leave the RTL with a register that the
      // netlist lacks.
      reg [S-1:0] i_q;
      reg [W-2:0] ct_sum_q;
      reg [W-1:0] ct_carry_q;
      reg [W-2:0] cp_sum_q;
      reg [W-1:0] cp_carry_q;

      always @(posedge clk_1) begin
        i_q <= {lm_carry, lm_sum[S-1:1]};
        ct_sum_q <= ct_sum[W-2:0];
        ct_carry_q <= ct_carry;
        cp_sum_q <= cp_sum[W-2:0];
        cp_carry_q <= cp_carry;
      end

      // resolve the carries
      wire [W-1:0] ct_total;
      wire [W-1:0] cp_total;
      wire         ct_unused;
      wire         cp_unused;

      gmap_adder #(.WIDTH(W)) ct_adder (.a({1'b1, ct_sum_q}), .b(ct_carry_q), .carry_in(1'b0), .sum(ct_total), .carry_out(ct_unused));
      gmap_adder #(.WIDTH(W)) cp_adder (.a({1'b1, cp_sum_q}), .b(cp_carry_q), .carry_in(1'b0), .sum(cp_total), .carry_out(cp_unused));

      // drop twelve fraction bits and clamp to -0.5 to 0.5
      wire ct_fits = (ct_total[W-1:S+11] == {(W-S-11){1'b0}}) | (ct_total[W-1:S+11] == {(W-S-11){1'b1}});
      wire cp_fits = (cp_total[W-1:S+11] == {(W-S-11){1'b0}}) | (cp_total[W-1:S+11] == {(W-S-11){1'b1}});
      wire [S-1:0] ct_limit = {ct_total[W-1], {(S-1){~ct_total[W-1]}}};
      wire [S-1:0] cp_limit = {cp_total[W-1], {(S-1){~cp_total[W-1]}}};

      reg [S-1:0] out_0_q;
      reg [S-1:0] out_1_q;
      reg [S-1:0] out_2_q;

      always @(posedge clk_2) begin
        out_0_q <= i_q;
        out_1_q <= ct_fits ? ct_total[S+11:12] : ct_limit;
        out_2_q <= cp_fits ? cp_total[S+11:12] : cp_limit;
      end

      assign out_0 = out_0_q;
      assign out_1 = out_1_q;
      assign out_2 = out_2_q;
    end

    if (KIND == 2) begin : gen_ictcp_to_lms
      localparam W = S + 18;
      localparam [W-1:0] HALF = {1'b1, {(S-1){1'b0}}};

      // Offset Ct and Cp by one half, so that no sign bit has to be extended through the tree.
      wire [S-1:0] ct_offset = {~in_1[S-1], in_1[S-2:0]};
      wire [S-1:0] cp_offset = {~in_2[S-1], in_2[S-2:0]};
      wire [W-1:0] ct = {{(W-S){1'b0}}, ct_offset};
      wire [W-1:0] cp = {{(W-S){1'b0}}, cp_offset};
      wire [W-1:0] ct_inverse = {{(W-S){1'b0}}, ~ct_offset};
      wire [W-1:0] cp_inverse = {{(W-S){1'b0}}, ~cp_offset};

      // sum the digits of P = 564 Ct + 7276 Cp, which L' and M' share
      localparam [W-1:0] P_CONSTANT = 0 - HALF * (2**9 + 2**6 + 2**2 + 2**13 + 2**7) - (HALF - 1) * (2**4 + 2**10 + 2**4 + 2**2);
      wire [10*W-1:0] p_terms = {
        ct << 9, ct << 6, ct_inverse << 4, ct << 2,
        cp << 13, cp_inverse << 10, cp << 7, cp_inverse << 4, cp_inverse << 2,
        P_CONSTANT
      };

      // sum the digits of Q = 36702 Ct - 21013 Cp
      localparam [W-1:0] Q_CONSTANT = 0 - HALF * (2**15 + 2**12) - (HALF - 1) * (2**7 + 2**5 + 2**1 + 2**14 + 2**12 + 2**9 + 2**4 + 2**2 + 1);
      wire [12*W-1:0] q_terms = {
        ct << 15, ct << 12, ct_inverse << 7, ct_inverse << 5, ct_inverse << 1,
        cp_inverse << 14, cp_inverse << 12, cp_inverse << 9, cp_inverse << 4, cp_inverse << 2, cp_inverse,
        Q_CONSTANT
      };

      wire [W-1:0] p_sum;
      wire [W-1:0] p_carry;
      wire [W-1:0] q_sum;
      wire [W-1:0] q_carry;

      gmap_csa_tree #(.WIDTH(W), .COUNT(10)) p_tree (.terms(p_terms), .sum(p_sum), .carry(p_carry));
      gmap_csa_tree #(.WIDTH(W), .COUNT(12)) q_tree (.terms(q_terms), .sum(q_sum), .carry(q_carry));

      // The top five bits of the P sum word and the top three of the Q sum word are 1 for every input
      // at SAMPLE_BITS 12 to 15, so they are not registered. Synthesis would drop such flops and leave
      // the RTL with registers that the netlist lacks.
      reg [S-1:0] i_q;
      reg [W-6:0] p_sum_q;
      reg [W-1:0] p_carry_q;
      reg [W-4:0] q_sum_q;
      reg [W-1:0] q_carry_q;

      always @(posedge clk_1) begin
        i_q <= in_0;
        p_sum_q <= p_sum[W-6:0];
        p_carry_q <= p_carry;
        q_sum_q <= q_sum[W-4:0];
        q_carry_q <= q_carry;
      end

      wire [W-1:0] p_sum_word = {5'b11111, p_sum_q};
      wire [W-1:0] q_sum_word = {3'b111, q_sum_q};

      // add I, weighted 2^16, to P, -P and Q
      wire [W-1:0] base = {{(W-S-16){1'b0}}, i_q, 16'd0};

      wire [W-1:0] l_sum;
      wire [W-1:0] l_carry;
      wire [W-1:0] m_sum;
      wire [W-1:0] m_carry;
      wire [W-1:0] s_sum;
      wire [W-1:0] s_carry;

      gmap_csa_tree #(.WIDTH(W), .COUNT(3)) l_tree (.terms({base, p_sum_word, p_carry_q}), .sum(l_sum), .carry(l_carry));
      gmap_csa_tree #(.WIDTH(W), .COUNT(3)) m_tree (.terms({base, ~p_sum_word, ~p_carry_q}), .sum(m_sum), .carry(m_carry));
      gmap_csa_tree #(.WIDTH(W), .COUNT(3)) s_tree (.terms({base, q_sum_word, q_carry_q}), .sum(s_sum), .carry(s_carry));

      // The two inverted words of M' need +2. It enters as the carry into the adder and as bit 0 of
      // the carry word, which is otherwise always 0.
      wire [W-1:0] l_total;
      wire [W-1:0] m_total;
      wire [W-1:0] s_total;
      wire         l_unused;
      wire         m_unused;
      wire         s_unused;

      gmap_adder #(.WIDTH(W)) l_adder (.a(l_sum), .b(l_carry), .carry_in(1'b0), .sum(l_total), .carry_out(l_unused));
      gmap_adder #(.WIDTH(W)) m_adder (.a(m_sum), .b({m_carry[W-1:1], 1'b1}), .carry_in(1'b1), .sum(m_total), .carry_out(m_unused));
      gmap_adder #(.WIDTH(W)) s_adder (.a(s_sum), .b(s_carry), .carry_in(1'b0), .sum(s_total), .carry_out(s_unused));

      // drop sixteen fraction bits and clamp to 0 to 2^S - 1
      reg [S-1:0] out_0_q;
      reg [S-1:0] out_1_q;
      reg [S-1:0] out_2_q;

      always @(posedge clk_2) begin
        out_0_q <= l_total[W-1] ? {S{1'b0}} : ((|l_total[W-2:S+16]) ? {S{1'b1}} : l_total[S+15:16]);
        out_1_q <= m_total[W-1] ? {S{1'b0}} : ((|m_total[W-2:S+16]) ? {S{1'b1}} : m_total[S+15:16]);
        out_2_q <= s_total[W-1] ? {S{1'b0}} : ((|s_total[W-2:S+16]) ? {S{1'b1}} : s_total[S+15:16]);
      end

      assign out_0 = out_0_q;
      assign out_1 = out_1_q;
      assign out_2 = out_2_q;
    end
  endgenerate

endmodule
