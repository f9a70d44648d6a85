Baboon-GMAP specification
=========================

Baboon-GMAP takes one 4:4:4 pixel per clock from a frame-store readout, maps it from PQ or HLG coded
BT.2020 R'G'B' into the output coding and primaries, and pulls colours that lie outside the target gamut
back towards its boundary in the ICtCp space. It is one flat hard block in the sky130hd library with ten
sky130_sram_1kbyte_1rw1r_32x256_8 macros, one clock ``clk`` at 90 MHz and a constant latency of
43 cycles. A chip holds two copies, one per output path, and every figure here is for one copy.

The block is table driven. Four per-channel curve stages evaluate piecewise quadratics whose
coefficients sit in SRAM, constant matrices move between RGB, LMS and ICtCp, a CORDIC gives hue and
chroma, and a boundary table of chroma limits drives a soft-knee compressor. Tables and settings arrive
as CRC-checked packets in vertical blanking, so the same netlist serves every combination of input
coding, output coding and primaries. The port, register and packet rules that a user of the block needs
are in the interface document (Baboon-GMAP interface). This document covers the data path, the number
formats, the tables, clocking, reset, test and the floorplan.

Data path
---------

A word moves through the units below in this order, one per clock, with no stall and no back-pressure.
Each unit registers its outputs, and its cycle count is the number of register stages from its inputs to
its outputs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Cycles
     - Work
   * - Input register
     - gmap_input
     - 1
     - captures ``in_valid`` and ``in_data`` at the west edge
   * - Linearize (LIN)
     - gmap_curve
     - 4
     - segment from the upper 8 bits of the code, read, evaluate
   * - RGB to LMS
     - gmap_matrix_const
     - 2
     - constant 3x3 on linear floating point
   * - PQ-encode LMS (PQE)
     - gmap_curve
     - 4
     - normalize, segment from exponent and leading significand bits, read, evaluate
   * - LMS' to ICtCp
     - gmap_matrix_const
     - 2
     - constant 3x3 on coded samples
   * - CORDIC
     - gmap_cordic
     - 7
     - octant fold, two vectoring iterations a cycle, hue and chroma
   * - Boundary lookup (BND)
     - gmap_boundary
     - 4
     - hue and intensity to address, read, bilinear interpolation
   * - Soft-knee compressor
     - gmap_compress
     - 5
     - ratio of chroma to limit, knee gain, Ct and Cp scaled
   * - ICtCp to LMS'
     - gmap_matrix_const
     - 2
     - constant inverse matrix
   * - PQ-decode (PQD)
     - gmap_curve
     - 4
     - segment from the upper 8 bits of the coded value, read, evaluate
   * - LMS to target
     - gmap_matrix_prog
     - 3
     - programmable 3x3, nine multipliers
   * - Output encode (OUT)
     - gmap_curve
     - 4
     - normalize, segment from exponent and leading significand bits, read, evaluate
   * - Output register
     - gmap_output
     - 1
     - drives ``out_valid``, ``out_data`` and the status outputs at the east edge

The sum is 43. A word sampled at rising edge n is driven on the outputs from edge n + 42 and is
sampled by the receiver at edge n + 43, so the latency is 43 cycles port to port. The bound is 44,
which leaves one cycle in reserve. A unit that needs another cycle must give one back elsewhere.

Side values that a unit does not transform travel beside it in delay lines of the same depth
(gmap_pipe): the intensity I past the CORDIC, boundary lookup and compressor (16 cycles), Ct and Cp
past the CORDIC and boundary lookup (11 cycles), and the chroma past the boundary lookup (4 cycles).
The valid bit and the four flags travel in an ungated delay line of 43 stages with a synchronous reset.

A word is *active* when ``in_valid`` is 1 and both the blanking and the packet flag are 0. Only active
words carry samples. Every other word keeps its flags and leaves with the same latency, and its data is
replaced by the blanking code from the settings, so the block needs no raw-data delay line.

Number formats
--------------

``SAMPLE_BITS`` (S below) is a parameter of the top. It sets widths only, never the number of cycles,
and may take the values 12 to 15. The block ships at S = 12, the value chosen in "Run 01: trial
synthesis and the choice of SAMPLE_BITS". Widths, bit positions and figures in this document are given
at S = 12, with the rule for other values of S where a unit has one.

.. list-table::
   :header-rows: 1

   * - Format
     - Fields
     - Width at S = 12
     - Value
     - Used for
   * - Code
     - unsigned ``c``
     - 12
     - c / 4096
     - R', G', B' at the ports
   * - Coded
     - S-bit unsigned ``q``
     - 12
     - q / 2^S
     - PQ-coded LMS', intensity I
   * - Chroma component
     - S-bit two's complement ``q``
     - 12
     - q / 2^S
     - Ct and Cp, range -0.5 to 0.5
   * - Curve float
     - 5-bit exponent ``e``, S-bit unsigned significand ``m``
     - 17
     - m x 2^(e - 31 - S)
     - linear light from LIN and PQD
   * - Matrix float
     - 5-bit exponent ``e``, (S + 2)-bit unsigned significand ``m``
     - 19
     - m x 2^(e - 31 - S)
     - linear light from RGB to LMS and from the programmable matrix

Linear values lie in 0 to 1, where 1 is 10,000 cd/m² for PQ. A linear value need not be normalized.
Fixed point would not serve there, because PQ spans about 2^21 between its reference black and
10,000 cd/m². A 12-bit linear sample has a step of 2.4 cd/m² and would return every PQ code below
about 1,000 as one of two levels. A matrix aligns its three inputs to the largest exponent before it
multiplies and gives three significands with that common exponent. The next curve stage normalizes
them on its address path, so the matrices keep their cycle counts.

Conversion rules are truncation (floor) unless a unit says otherwise, and every result is clamped to
the range of its format.

Unit arithmetic
---------------

Each unit below is specified bit for bit, so that the reference model and the RTL agree on every
output.

Curve stages
~~~~~~~~~~~~

Each curve stage (gmap_curve) evaluates a piecewise quadratic per channel. The upper part of a sample
selects one of 256 segments, which is the table address, and the rest is the fraction t of T bits. The
segment word holds c0, c1 and c2, and the stage returns c0 + c1·t + c2·t² with the shifts, rounding
and clamp below. The parameter KIND selects the stage.

.. list-table::
   :header-rows: 1

   * - KIND
     - Stage
     - Input
     - Segment index
     - t
     - T
     - Output
   * - 0
     - LIN
     - code ``c``
     - ``c[11:4]``
     - ``c[3:0]``
     - 4
     - curve float
   * - 1
     - PQE
     - matrix float
     - normalized, see below
     - normalized, see below
     - S - 2 = 10
     - coded
   * - 2
     - PQD
     - coded ``q``
     - ``q[11:4]``, in general ``q[S-1:S-8]``
     - ``q[3:0]``, in general ``q[S-9:0]``
     - S - 8 = 4
     - curve float
   * - 3
     - OUT
     - matrix float
     - normalized, see below
     - normalized, see below
     - S - 2 = 10
     - coded

Segment selection for PQE and OUT
'''''''''''''''''''''''''''''''''

The matrix float is normalized on the address path. Let z be the number of leading zeros of m in its
14 bits (S + 2). The sample is treated as follows:

* If m is 0, or z is greater than e, the shift is e and the segment exponent x is 0.
* Otherwise the shift is z and x = e - z + 1, which lies between 1 and 32.
* n is (m << shift) taken modulo 2^13 (2^(S+1)), so the leading one of a normalized sample is dropped.
* The segment index is {x[4:0], n[12:10]} and t is n[9:0], in general n[S:S-2] and n[S-3:0].
* If x is 32 the index is 255 and t is all ones.

Segment exponent x from 1 to 31 covers the values 2^(x-31) to 2^(x-30), in eight segments of equal
width. Exponent 0 covers 0 to 2^-30 linearly with the same segment width, so small values keep their
resolution instead of being flushed. Zero therefore reads segment 0 at t = 0 and returns c0 of that
segment. The table spans values below 2, and a value of 2 or more (x = 32) is clamped to the last point
of segment 255. Values between 1 and 2 fall in the eight segments of exponent 31, whose words give the
clipped output of the transfer function.

Word layout
'''''''''''

LIN and PQD return linear light, so their words carry the segment exponent e, which becomes the exponent
of the output. PQE and OUT return coded values and spend the whole word on coefficients. c0 is unsigned
and c2 is two's complement. c1 is two's complement in LIN and PQD and unsigned in PQE and OUT, whose
transfer functions rise across every segment.

.. list-table::
   :header-rows: 1

   * - Stages
     - Field
     - Bits at S = 12
     - Width for S = 12 to 15
   * - LIN, PQD
     - e
     - 31:27
     - 5
   * - LIN, PQD
     - c0
     - 26:15
     - S
   * - LIN, PQD
     - c1
     - 14:4
     - 23 - S
   * - LIN, PQD
     - c2
     - 3:0
     - 4
   * - PQE, OUT
     - c0
     - 31:19
     - S + 1
   * - PQE, OUT
     - c1
     - 18:6
     - 25 - S
   * - PQE, OUT
     - c2
     - 5:0
     - 6

The fields are packed from bit 31 downwards in the order of the table, so c2 always starts at bit 0.

Evaluation
''''''''''

The square uses the upper bits of t only. With u = t >> d and q = (u·u) >> r, the stage forms the
exact sum

A = (c0 << (F - f0)) + ((c1·t) << (F - g1)) + ((c2·q) << (F - g2)) + 2^(F-1)

and returns y = A >> F (floor), clamped to 0 and 2^S - 1. The added 2^(F-1) rounds half up. A never
overflows its width of F + S + 2 bits (two's complement), whatever the word. LIN and PQD return
{e, y} with e from the word, and PQE and OUT return y. At S = 12, T is 4 in both LIN and PQD, so the
two stages share every term.

.. list-table::
   :header-rows: 1

   * - Term
     - LIN, PQD at S = 12
     - PQE, OUT at S = 12
     - Rule for LIN and PQD
     - Rule for PQE and OUT
   * - d
     - 0
     - 3
     - 0
     - 3
   * - r
     - 0
     - 4
     - 0
     - T - 6
   * - f0
     - 0
     - 1
     - 0
     - 1
   * - g1
     - 6
     - 15
     - T + 26 - 2S
     - T + 29 - 2S
   * - g2
     - 5
     - 12
     - 2T + 9 - S
     - T + 14 - S
   * - F
     - 6
     - 15
     - the largest of f0, g1 and g2
     - the largest of f0, g1 and g2
   * - width of A
     - 20
     - 29
     - F + S + 2
     - F + S + 2

Over a whole segment the coefficients move the output as follows, in output LSBs:

.. list-table::
   :header-rows: 1

   * - Stages
     - Coefficient
     - Step at S = 12
     - Range at S = 12
     - Rule for the step
     - Rule for the range
   * - LIN, PQD
     - c1
     - 1/4
     - ±256
     - 2^(2S-26)
     - ±2^(S-4)
   * - LIN, PQD
     - c2
     - 8
     - ±64
     - 2^(S-9)
     - ±2^(S-6)
   * - PQE, OUT
     - c0
     - 1/2
     - 0 to 4,095.5
     - 1/2
     - 0 to 2^S - 1/2
   * - PQE, OUT
     - c1
     - 1/32
     - 0 to 256
     - 2^(2S-29)
     - 0 to 2^(S-4)
   * - PQE, OUT
     - c2
     - 1/4
     - ±8
     - 2^(S-14)
     - ±2^(S-9)

The top segments of PQ change by about 3.6% of full scale, which c1 covers at the highest exponent. A
segment near black changes by far more relative to its own value and bends as strongly as it rises, so
the table raises that segment's exponent until c1 and c2 fit. This costs resolution only where a code
step is already many output LSBs wide.

Fitting a table
'''''''''''''''

``model.curve.fit_table`` fits the 256 words to a transfer function. Each segment gets a minimax
quadratic, whose quantized neighbours are then searched for the least worst error through the exact
evaluator. For LIN and PQD the error is weighed by the output step of one input LSB, so it counts in
input codes, and every exponent from the least that holds the segment up to 14 above it is tried. For
PQE and OUT the error counts in output LSBs. Points whose value lies above the output range are fitted
only through the clamp.

The worst errors below come from a run of ``python3 -m model.accuracy`` at S = 12. It evaluates every
input of each stage with the tables that the modes load, which hold the PQ (Recommendation ITU-R
BT.2100, Table 4), HLG (Recommendation ITU-R BT.2100, Table 5, with the per-channel OOTF at
1,000 cd/m²) and BT.1886 (gamma 2.4, zero black) functions of model/colour.py. For LIN and PQD the
error is the distance between the input and the inverse function of the output. For PQE and OUT it is
the distance between the output and the function clamped to 2^S - 1. Both are counted in 12-bit codes,
which at S = 12 are also the output LSBs of PQE and OUT.

.. list-table:: Curve stage accuracy at S = 12, from model.accuracy
   :header-rows: 1

   * - Stage
     - Function
     - Segment 0 (codes)
     - Segments 1 to 255 (codes)
   * - LIN
     - PQ
     - 0.70
     - 0.17
   * - LIN
     - HLG
     - 2.00
     - 0.31
   * - PQE
     - PQ inverse
     - 0.50
     - 0.77
   * - PQD
     - PQ
     - 0.70
     - 0.17
   * - OUT
     - PQ inverse
     - 0.50
     - 0.77
   * - OUT
     - HLG inverse
     - 0.64
     - 0.76
   * - OUT
     - BT.1886 inverse
     - 0.80
     - 0.74

Note that segment 0 of the HLG input follows a power law of exponent 2.4 from zero, which no quadratic
matches at the first codes. Codes 1 and 2 of that input therefore return within two codes. The grey
ramp through the whole chain is given under Accuracy below.

Pipeline
''''''''

The evaluation follows the fused multiply-add step of "An Efficient Multiple Precision Floating-Point
Multiply-Add Fused Unit" (section 4.1): both products and c0 are reduced in one carry-save tree, and a
single carry-propagate add follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
   * - 1
     - segment index into the macros with the read enables, computed from the unit inputs in the same
       cycle, and t
   * - 2
     - read word, captured with no logic in front, and q
   * - 3
     - sum and carry of the reduction of c0, c1·t, c2·q and the rounding constant
   * - 4
     - carry-propagate add, shift and clamp, into the output register

R reads port 0 of copy a, G port 0 of copy b, and B port 1 of copy a. Only active words read. The
capture register of B stands at the far edge of copy a, and its word crosses to the evaluator in the
third cycle, which is why the capture registers hold no logic. Each stage's data registers are clocked
through their own gmap_icg, enabled by the active flag of the word that enters the stage.

The load bus is registered once beside the pair, and the registered write goes to port 0 of both copies
in the next cycle. If an active word reads port 0 in that cycle, the read is served, the write is dropped
and ``load_cancel`` is high for one cycle, one cycle after the dropped write.

Constant matrices
~~~~~~~~~~~~~~~~~

gmap_matrix_const is instantiated three times, once for each matrix, and takes two cycles in every
instance. Each row is a sum of shifted copies of the inputs, one for each canonical signed digit of its
coefficients, reduced in a carry-save tree and resolved by one carry-propagate adder. The sums are exact.
The only rounding is the final shift, which truncates, and the clamp to the output format.

.. list-table::
   :header-rows: 1

   * - KIND
     - Matrix
     - Inputs
     - Outputs
     - Cycle 1
     - Cycle 2
   * - 0
     - RGB to LMS
     - three curve floats (17 bits)
     - three matrix floats (19 bits), one exponent
     - alignment
     - tree, adder, shift
   * - 1
     - LMS' to ICtCp
     - coded L', M', S'
     - I (12 bits unsigned), Ct and Cp (12 bits signed)
     - I, trees for Ct and Cp
     - adders, shift, clamp
   * - 2
     - ICtCp to LMS'
     - I, Ct, Cp
     - coded L', M', S'
     - trees for two shared products
     - adders, shift, clamp

RGB to LMS uses the matrix of Recommendation ITU-R BT.2100, Table 6, which is given there in units of
1/4096:

.. code-block:: text

   L = (1688 R + 2146 G +  262 B) / 4096
   M = ( 683 R + 2951 G +  462 B) / 4096
   S = (  99 R +  309 G + 3688 B) / 4096

The inputs are first aligned to a common exponent E, the largest of the three input exponents and 2.
Input j with exponent e and significand m becomes a = m >> (E - e), which is 0 when the distance is S
(12) or more. Each output significand is the row sum of the aligned inputs shifted right by 10, and all
three outputs carry the exponent E - 2:

.. code-block:: text

   m_L = floor((1688 a_R + 2146 a_G + 262 a_B) / 1024),   e = E - 2

Because every row sums to 4096, the significand stays below 2^14 (2^(S+2)) and the exponent never has
to be raised. The two extra significand bits keep two bits that would otherwise be lost on a channel
that is much smaller than the others. Exponents 0 and 1 are aligned as if they were 2, which only
affects samples whose three values all lie below 2^-30 of full scale.

LMS' to ICtCp uses the matrix of Recommendation ITU-R BT.2100, Table 6, for ICtCp in units of 1/4096.
The rows of Ct and Cp sum to zero, so a grey input gives Ct = Cp = 0 exactly.

.. code-block:: text

   I  = floor((L' + M') / 2)
   Ct = clamp(floor((6610 L' - 13613 M' + 7003 S') / 4096), -2^(S-1), 2^(S-1) - 1)
   Cp = clamp(floor((17933 L' - 17390 M' - 543 S') / 4096), -2^(S-1), 2^(S-1) - 1)

At S = 12 the clamp limits are -2,048 and 2,047. ICtCp to LMS' is the inverse of that matrix. Its I
column is exactly 1, and its other coefficients are the exact inverse rounded to 16 fraction bits. With
Ct and Cp limited to 0.5, the coefficient error changes a result by at most 2^-17, which is a quarter
of an output LSB at S = 15, so the same coefficients serve every value of S.

.. code-block:: text

   P  = 564 Ct + 7276 Cp
   L' = clamp(floor((65536 I + P) / 65536), 0, 2^S - 1)
   M' = clamp(floor((65536 I - P) / 65536), 0, 2^S - 1)
   S' = clamp(floor((65536 I + 36702 Ct - 21013 Cp) / 65536), 0, 2^S - 1)

.. list-table:: ICtCp to LMS' coefficients
   :header-rows: 1

   * - Output
     - I
     - Ct
     - Cp
   * - L'
     - 1
     - 564 / 65536 (exact 0.0086090)
     - 7276 / 65536 (exact 0.1110296)
   * - M'
     - 1
     - -564 / 65536
     - -7276 / 65536
   * - S'
     - 1
     - 36702 / 65536 (exact 0.5600313)
     - -21013 / 65536 (exact -0.3206272)

The tree widths are 24 bits for RGB to LMS, 28 for LMS' to ICtCp and 30 for ICtCp to LMS' (S + 12,
S + 16 and S + 18). Every product and sum is exact within these widths for S from 12 to 15. The
accuracy of the matrices is given with the programmable matrix below.

CORDIC
~~~~~~

gmap_cordic takes Ct and Cp and gives hue and chroma in seven cycles. Cycle 1 rotates the vector into
the range of -45 to 45 degrees, and cycles 2 to 7 each run two vectoring iterations, twelve in all. The
intensity index for the boundary lookup is formed in cycle 1 and travels beside the iterations.

Cycle 1 picks the quadrant q from the signs and rotates the vector by 45 + 90q degrees, which is the
iteration with index 0 taken without a decision. The result is scaled by 2^4 (four guard bits).

.. list-table::
   :header-rows: 1

   * - Quadrant q
     - Signs
     - x0
     - y0
   * - 0
     - Ct >= 0, Cp >= 0
     - \|Ct\| + \|Cp\|
     - \|Cp\| - \|Ct\|
   * - 1
     - Ct < 0, Cp >= 0
     - \|Ct\| + \|Cp\|
     - \|Ct\| - \|Cp\|
   * - 2
     - Ct < 0, Cp < 0
     - \|Ct\| + \|Cp\|
     - \|Cp\| - \|Ct\|
   * - 3
     - Ct >= 0, Cp < 0
     - \|Ct\| + \|Cp\|
     - \|Ct\| - \|Cp\|

The angle z counts in units of 2^-18 of a full circle and starts at (2q + 1) x 2^15. Iterations
i = 1 to 12 follow, where >> is an arithmetic shift that rounds towards minus infinity:

.. code-block:: text

   if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + A[i]
   else:       x, y, z = x - (y >> i), y + (x >> i), z - A[i]

.. list-table:: Angle table A[i], atan(2^-i) x 2^18 / 2 pi rounded to nearest
   :header-rows: 1

   * - i
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - A[i]
     - 19344
     - 10221
     - 5188
     - 2604
     - 1303
     - 652
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10

The outputs are truncated from the final values:

.. code-block:: text

   hue    = floor(z / 4) mod 2^16
   chroma = floor(x / 16)
   intensity_index = I - (I >> 4)

x and y are 17 bits wide (S + 5), x unsigned and y signed, and z is 18 bits modulo a full circle. The
chroma includes the gain of iterations 0 to 12, K = 1.646760, so it reaches at most
K x 2^(S-1) x sqrt(2) = 1.1645 x 2^S and fits its 13 bits (S + 1) without a clamp. The hue is 0 on the
+Ct axis and increases towards +Cp. A vector just below the +Ct axis gives a hue near 2^16 or wraps to
a small value, within the accuracy below.

When Ct = Cp = 0, x and y stay 0, every iteration takes the y >= 0 branch, and the result is hue 18180
(99.87 degrees) and chroma 0. The boundary lookup then reads a node at that hue, and the compressor
leaves the zero vector unchanged.

The intensity index places boundary intensity node k at k/15 of full scale. Its upper four bits are the
node and the rest the fraction. For every I below 2^S - 1 the node is at most 14. At I = 4,095
(2^S - 1) the index is exactly 3,840 (15 x 2^(S-4)), which is node 15 with fraction 0, so the boundary
lookup must give the upper node a weight of zero there rather than read beyond node 15.

The figures below come from a run of ``python3 -m model.accuracy`` at S = 12 on 200,000 random pairs,
measured against atan2 and K times the exact magnitude. Small vectors lose hue accuracy because y has
only four guard bits below the input LSB.

.. list-table:: CORDIC accuracy at S = 12, from model.accuracy
   :header-rows: 1

   * - Radius of (Ct, Cp)
     - Largest hue error
     - RMS hue error
   * - 16 to 256 LSB
     - 0.555 degrees
     - 0.076 degrees
   * - 256 to 2048 LSB
     - 0.053 degrees
     - 0.010 degrees
   * - 2048 LSB and more
     - 0.021 degrees
     - 0.009 degrees

The chroma error lies between -1.13 and +0.49 LSB, with a mean of -0.31 LSB, because every shift
truncates.

Boundary lookup
~~~~~~~~~~~~~~~

The boundary table holds, for 32 hues by 16 intensities, the largest chroma that the target gamut
allows. Each node is one 32-bit word with two unsigned fields.

.. list-table:: Boundary node word
   :header-rows: 1

   * - Bits
     - Field
     - Format
     - Value
   * - 31:16
     - limit
     - Q0.16
     - chroma limit in Ct and Cp units, without the CORDIC gain
   * - 15:0
     - reciprocal
     - Q6.10
     - 1 / (K x chroma limit), saturating at 0xFFFF

K is the gain of the CORDIC, so the chroma from the CORDIC divided by K is the true chroma. The
reciprocal carries K, which lets the compressor form the ratio of chroma to limit with one product, and
the limit field stays in the units of Ct and Cp, which lets the compressor clamp with a shift. To fill
the node for a chroma limit c (0 <= c < 1), you write limit = min(65535, round(c x 2^16)) and
reciprocal = min(65535, round(1024 / (K x c))), rounding half up, with reciprocal = 65535 for c = 0.
The reciprocal saturates for limits below about 0.0095.

Node (h, k) stands at hue h/32 of the circle and intensity k/15 of full scale. The lookup takes the
16-bit hue and the 12-bit intensity index and forms these fields by truncation. The ECO revision rounds
the hue instead while the round setting is 1 (see Rounding below).

.. list-table:: Lookup fields
   :header-rows: 1

   * - Field
     - Bits at S = 12
     - Bits for S = 12 to 15
   * - hue node j
     - ``hue[15:11]``
     - ``hue[15:11]``
   * - hue fraction fh (6 bits)
     - ``hue[10:5]``
     - ``hue[10:5]``
   * - intensity node i
     - ``intensity_index[11:8]``
     - ``intensity_index[S-1:S-4]``
   * - intensity fraction fi (F bits)
     - ``intensity_index[7:0]``, F = 8
     - ``intensity_index[S-5:0]``, F = S - 4

The four nodes that surround the sample are (j, i), (j1, i), (j, i1) and (j1, i1), where
j1 = (j + 1) mod 32 and i1 = (i + 1) mod 16. Hue node 31 is therefore followed by node 0. The CORDIC
unit gives intensity_index = I - (I >> 4), which never exceeds 15 x 2^(S-4). Node 15 is reached only at
that value, where fi is 0, so node (h, 0) that is read in place of the missing node 16 has no weight.

The even hue of j and j1 is read from the even macro and the odd hue from the odd macro. Port 0 of each
macro reads intensity i and port 1 reads intensity i1. With j = 2m + p (p the parity of j), the word
addresses are as follows.

.. list-table:: Read addresses
   :header-rows: 1

   * - Macro
     - Hue read
     - Port 0 address
     - Port 1 address
   * - even
     - 2 x ((m + p) mod 16)
     - 16 x ((m + p) mod 16) + i
     - 16 x ((m + p) mod 16) + i1
   * - odd
     - 2m + 1
     - 16m + i
     - 16m + i1

Both fields are interpolated in the same way. With v(h, k) the field of node (h, k), the exact sum

  sum = v(j, i)(2^F - fi)(64 - fh) + v(j, i1) fi (64 - fh) + v(j1, i)(2^F - fi) fh + v(j1, i1) fi fh

is formed without rounding and truncated once, out = sum >> (F + 6). The sum has 30 bits (F + 22), and
the output is its bits 29:14 (F + 21 to F + 6). Because the weights sum to 2^(F + 6), the output never
exceeds the largest of the four nodes and needs no clamp.

The hue truncation and the output truncation are the only rounding steps in the unit. The base
revision always truncates, and the ECO revision rounds at these two points while the round setting is 1.

.. list-table:: Boundary lookup pipeline
   :header-rows: 1

   * - Edge
     - Registered
   * - 1
     - macro addresses and read enables of both ports of both macros, fh, fi and the parity of j
   * - 2
     - the four read words, with no logic between the macro outputs and the registers
   * - 3
     - per macro, the field interpolated across intensity, v(h, i)(2^F - fi) + v(h, i1) fi (24 bits,
       F + 16)
   * - 4
     - limit and reciprocal

Both ports of both macros are read for active words only. A boundary word from the load bus is
registered once beside the pair and is written in the next cycle through port 0 of the macro of its
hue parity. Table address 16h + k goes to macro h mod 2 at word address 16 x (h >> 1) + k. If an
active word is at the inputs of the unit in the cycle in which the registered write would enter the
macro, the read is served, the write is dropped and ``load_cancel`` is 1 for the following cycle.

The reciprocal is interpolated on its own rather than taken from the interpolated limit. Because
1 / c is convex, the interpolated reciprocal is at least the reciprocal of the interpolated limit, so
the compressor sees a ratio that is too high and compresses more than its gain curve asks for. The
error is small where the four nodes hold similar limits and large where they differ widely, such as
next to a node whose limit is close to 0.0095. The table below comes from a run of
``python3 -m model.accuracy`` at S = 12 on 20,000 random hues and intensity indices per table. The
limit field is compared with a floating-point interpolation of the same nodes at the same fractions.
The ratio is compared with 1 / (K x interpolated limit), counting only samples in which no node holds
a saturated reciprocal.

.. list-table:: Boundary lookup accuracy at S = 12, from model.accuracy
   :header-rows: 1

   * - Table
     - Limit field error
     - Samples judged for the ratio
     - Median ratio excess
     - 99th percentile ratio excess
     - Largest ratio excess
   * - BT.1886, BT.709
     - -1.00 to 0 LSB
     - 8,044
     - 1.18%
     - 46.8%
     - 76.9%
   * - PQ, BT.709
     - -1.00 to 0 LSB
     - 17,327
     - 0.29%
     - 25.0%
     - 76.9%

Rounding
''''''''

Both revisions ship. The base revision ignores the round setting and truncates. The ECO revision
stores the setting in one register of gmap_settings and rounds the hue and both interpolated fields
half up while it is 1. With round at 0 the ECO revision gives exactly the results of the base revision.

The 11 bits that form j and fh are

  h11 = ((hue >> 4) + round) >> 1, modulo 2^11

which is ``hue[15:5]`` while round is 0. While round is 1 the hue is rounded to the nearest 2^-11 of the
circle, and a hue that lies exactly half way goes up (0x0830 gives j = 1 and fh = 2, where truncation
gives fh = 1). The circle wraps, so every hue from 0xFFF0 to 0xFFFF goes to node 0 with fh = 0, and the
lookup reads nodes 0 and 1 rather than 31 and 0.

Each field is rounded at the last bit that the compressor reads: the reciprocal at bit 0 of its 16
bits, and the limit at bit 16 - S, since the compressor keeps only its top S bits as the bound. With
d = 0 for the reciprocal and d = 16 - S for the limit,

  out = (sum >> (F + 6)) + (round x bit (F + 5 + d) of sum) x 2^d

Rounding the limit at its own bit 0 and then dropping d bits would leave the bound truncated, with a
bias of 2^-(d+1) of its LSB. With v_max the largest of the four nodes, sum <= v_max x 2^(F + 6), so the
rounded reciprocal is at most floor(v_max + 1/2) = v_max and needs no clamp. The rounded limit could
carry past 0xFFFF when the exact interpolation reaches 0xFFF8 (every node at 0xFFFF, for instance), so
the limit keeps its truncated value while its bit 15 is 1. Such a limit gives a bound of 2^(S-1) or
more, and the compressor clamps Ct and Cp to -2^(S-1) and 2^(S-1) - 1 for every bound in that range, so
the outputs are those of a rounded limit. Against the exact interpolation at the same fractions, the
error of each field at the bits that are read is -1 to 0 LSB when truncated and -0.5 to +0.5 LSB when
rounded, below a limit of 0x8000. The rounded hue lies within half a step (2^-12 of the circle) of the
hue, where truncation leaves it up to one step below.

Both steps fit in existing cycles, so the pipeline and the latency of 43 cycles are the same in both
revisions. The hue is not rounded on the macro address path. While round is 1, the CORDIC starts its
angle half a boundary hue step higher (64 units of z), so that it gives hue + 16 modulo 2^16, and the
truncation in the lookup then yields h11. The address path therefore stays as it is, and hue bit 4,
which the base netlist does not keep, needs no register. Each interpolator adds its rounding bit to
the truncated sum before edge 4, as an incrementer behind the carry-propagate adder.

ECO plan
''

The layout change edits the signed-off database and adds exactly one register. The registers whose
next state changes are listed below, with the setup slack that each path had in the base database at
ss_100C_1v60 (OpenSTA with the flow's extraction and the func SDC, on the base database with the ECO
room, run r21, on that of release 1.2's first round, run r19, and on that of releases 1.0 and 1.1, run
r08).

.. list-table:: Registers of the ECO revision
   :header-rows: 1

   * - Register
     - Change
     - Base slack at ss, run r21
     - Run r19
     - Run r08
   * - settings.round_reg
     - new, CONTROL bit 2, reset to 0
     - (new)
     - (new)
     - (new)
   * - boundary.reciprocal_blend.value[15:0]
     - adds the rounding bit at bit 0
     - +1.423 to +2.227 ns
     - +1.696 to +2.304 ns
     - +1.565 to +2.039 ns
   * - boundary.limit_blend.value[15:4]
     - adds the rounding bit at bit 4 while bit 15 is 0
     - +1.573 to +1.890 ns
     - +1.824 to +2.144 ns
     - +1.469 to +1.771 ns
   * - cordic.gen_stage[1].gen_iterate.z_q[7:6]
     - adds round at angle bit 6
     - +5.04 and +5.45 ns
     - +5.00 and +5.41 ns
     - +4.47 and +5.69 ns

The limit's bits 3:0 have no register, because the compressor never reads them. Each interpolator bank
gets an incrementer on its old register inputs. Its carry is the rounding carry of the patched RTL
(``round_up``, round AND the sum bit just below the bank's lowest bit), which the ECO stage copies from
the resynthesized netlist onto base nets that hold the same values; for both banks this costs 9 gates.
Each new bit i is the old bit XNOR the NAND of the ANDs of the groups of four bits below i and of the
AND of the bits below i in its own group with the carry. The limit adds the carry only while its old
bit 15 is 0, so each of its NANDs takes the inverted bit 15 as one more input. The old bits, the carry
and the group ANDs all arrive late in the cycle, and each of them passes one AND, one NAND and one
XNOR. With the new register and the CORDIC's two gates the edit has 100 gates and one flop. The
CORDIC bits take round itself, which is static, so their XOR and AND sit on paths with more than 4 ns.
Release 1.1 built a larger incrementer (214 gates, run r17) whose all-ones terms came from the adders'
kept prefix terms; release 1.2 removes those terms from the base (see Size), and gives the base the
reserve below instead.

ECO reserve. The flow keeps setup slack on the interpolator outputs for this change (the ECO reserve
in constraints/gmap_flow.sdc); sign-off times those paths against the whole period. The reserve comes
from run r14, which built this incrementer on the release 1.1 base. There the rounding carry left the
base adder at 12.44 ns at ss_100C_1v60, the old bits reached their registers at up to 12.93 ns, so the
base's own path from that carry to a register took 0.49 ns, and the change behind the carry took
2.31 ns. The change thus needs 2.31 - 0.49 = 1.82 ns more than the base path, which agrees with the
1.469 ns that the base kept there and the 0.353 ns that run r14 missed by. Routing cost the placement
estimates 0.15 to 0.27 ns in runs r14 and r16, so the reserve is 1.82 + 0.3 = 2.1 ns. The hue to
boundary address path keeps no reserve, because the change adds no gate on it. Placement and sizing did
not hold all of it. Run r19's base kept 1.70 ns (reciprocal bank; 1.82 ns on the limit bank). Its
limiting path starts at ``boundary.hue_select_column``, whose seven bits each drive 48 multiplexer
selects through three buffer levels, 0.84 ns of the path. Copying that register into each interpolator
(run r21, trial A) brought the selects 0.6 ns sooner at placement, but the copies were clocked 0.7 ns
after the value registers once the clock tree stood, and the routed base held 0.5 ns less, so the RTL
stays as it is. The base with the ECO room below holds 1.42 ns (reciprocal bank; 1.57 ns on the limit
bank), since the room takes sites from the middle of each bank.

ECO room. The base also keeps free sites where the edit lands. Attempt 4 of run r19, the largest edit
on that base, added 179 cells of 1,584 sites and enlarged 62 base gates by 431 sites, 2,015 sites in
all. There legalization moved these cells up to about 100 µm from where sizing had timed them, because
the street round the banks was full, and that cost 0.37 to 0.46 ns. With 40% in hand the base keeps
2,800 sites, shared between the banks by their reconnected bits: 1,210 at the centre of the limit bank
(12 bits) and 1,610 at the centre of the reciprocal bank (16 bits), each a block of whole rows about as
tall as it is wide. The centre is the mean of the bank's register inputs and of the gates that drive
them after timing-driven global placement, since the edit's cells gather between those pins. Before it
first legalizes, the placement stage fills each block with fixed decap and fill cells named as fill, so
the legalizer moves the cells that global placement put there to the nearest free sites round it and no
later stage places a cell in it. The final stage fills the rest of the rows, and the ECO stage removes
all fill before it places the edit. Padding the cells round the nets spread the room in small gaps over
the whole bank, which the edit's clustered cells could not use, and a soft blockage moved the banks
away from it (run r21, trials A to C).

scripts/eco_room.tcl (run by ``make checks``) holds the final base database to this. It counts free
sites, fill counted as free, that lie in free runs of at least 8 sites (the median width of the added
cells) and within 10 µm of the box round each reconnected net's pins, prints the count for each of the
28 nets, and wants 2,800 round the nets together. Run r19's base has 1,275 and the base of run r21
3,084. The reciprocal bank's bit 0, whose register stands about 100 µm from its driver, has 3 such sites
round its net. The CORDIC's two pins get no room, since their paths keep more than 4 ns.

The new register stands on an ungated leaf of clk beside the existing register nearest to the centroid
of its loads, between the boundary banks and the CORDIC, and joins the shortest scan chain after the
chain flop nearest to it, so that the chains stay at 665 or 666 flops. Its input comes from the packet
decoder's CONTROL write and has the whole cycle. New cells are placed at the mean of the pins that they
connect, legalized, sized for setup 0.3 ns above zero with every base cell held except the gates that
drive new cells and five levels in front of them, and repaired for slew and capacitance 20% below the
limits. Hold is repaired only on changed paths, with no margin beyond the SDC's hold uncertainty, so
that no base path gets a delay cell. The stage then legalizes what repair added or resized, sizes once
more and legalizes again where that legalization cost more than 0.1 ns, and routes the changed nets. The stage runs in two OpenROAD sessions. Where the
first route misses 0.05 ns of setup or a slew or capacitance limit, the second session sizes and
repairs again on the extracted routes, legalizes, and routes what it changed. That session keeps the
extracted parasitics and estimates a changed net from its placement, because repair_timing would make
the global routes the parasitics source on a routed database, and those copies of the stored guides
stopped the resizer with RSZ-0074 in run r19. The frozen except list of the sign-off configuration is
committed, and ``make eco-frozen`` holds each build's change list to it (Verification document, section
Own checks).

On the base with the room legalization cost the edit 0.05 ns, against 0.37 to 0.46 ns in run r19, but
the base holds 0.28 ns less. Once legalization costs that little, sizing again after it only moves cells
once more (0.12 ns lost in run r21, attempt 2), so the stage does it only where legalization costs more
than 0.1 ns. The best attempt then routes at -0.144 ns (run r21, attempt 3), and release 1.2's ECO
revision is not signed off, so release 1.1 ships.

Soft-knee compressor
~~~~~~~~~~~~~~~~~~~~

The compressor scales Ct and Cp of a sample by a gain that depends on the ratio of its chroma to the
boundary limit at its hue and intensity. The gain curve is a setting, so the knee and its softness are
chosen by the table author. The curve has 32 entries G[0] to G[31], unsigned Q1.15, where G[j] is the
gain at ratio j/8. A curve is usually 1.0 (0x8000) up to the knee and falls beyond it so that the ratio
times the gain stays at most 1 for every ratio up to 4.

The inputs are the chroma c (13 bits, K included), Ct and Cp (12 bits, signed), and the interpolated
limit and reciprocal r of the boundary lookup. Every step below is exact until its stated truncation.

.. list-table:: Compressor arithmetic
   :header-rows: 1

   * - Step
     - General rule
     - S = 12
   * - product
     - P = c x r, S + 17 bits
     - 29 bits
   * - ratio x, unsigned Q2.13
     - x = 2^15 - 1 if P >= 2^(S+12), else P >> (S - 3)
     - x = ``P[23:9]``, or 0x7FFF if ``P[28:24]`` is not 0
   * - segment and fraction
     - j = ``x[14:10]``, t = ``x[9:0]``
     - same
   * - end gains
     - a = G[j], b = G[min(j + 1, 31)]
     - same
   * - gain g, unsigned Q1.15
     - g = (a (1024 - t) + b t) >> 10
     - same
   * - scaled components
     - Ct' = (Ct x g) >> 15, arithmetic, S + 1 bits
     - 13 bits
   * - bound
     - B = limit >> (16 - S), S bits
     - ``limit[15:4]``
   * - output
     - Ct' clamped to -min(B, 2^(S-1)) and min(B, 2^(S-1) - 1)
     - -min(B, 2048) to min(B, 2047)

Cp is treated exactly as Ct. The last segment uses G[31] at both ends, so the gain is constant from
ratio 31/8 to 4. The shifts are floor operations, so a negative Ct' rounds towards minus infinity.
The clamp to the bound is the only use of the limit. It holds Ct and Cp inside a box around the
boundary even when the gain curve lets the chroma pass the limit. Its effect on colours far outside
the gamut is given under Accuracy below.

When compress_enable is 0, a and b are both 0x8000 and B is 2^S - 1. The gain is then exactly 1.0, the
clamp reaches the full range of the format, and Ct and Cp leave unchanged with the same latency.

.. list-table:: Compressor pipeline
   :header-rows: 1

   * - Edge
     - Registered
   * - 1
     - bits 28 to 9 of P (S + 16 to S - 3), B, Ct and Cp
   * - 2
     - a, t and the four blends 3a, 2a + b, a + 2b and 3b of each pair of bits of t
   * - 3
     - g, 3 x Ct and 3 x Cp
   * - 4
     - Ct' and Cp'
   * - 5
     - ``ct_out`` and ``cp_out``

Programmable matrix
~~~~~~~~~~~~~~~~~~~

gmap_matrix_prog takes the three curve floats from the PQ decoder to the target primaries with the nine
coefficients of settings registers 4 to 8 (signed, 12 fraction bits, 0x1000 is 1.0). It takes three
cycles: alignment, then nine multipliers summed in carry-save form, then the carry-propagate adders and
the output format.

The inputs are aligned exactly as for RGB to LMS, to E, the largest of the three exponents and 2, giving
a_0, a_1 and a_2. Output c is formed from row c of the coefficients:

.. code-block:: text

   r_c = m_c0 a_0 + m_c1 a_1 + m_c2 a_2        (exact)
   p_c = max(r_c, 0)
   k   = least k >= 0 with p_c < 2^(S+12+k) for all three outputs     (0 to 5)
   k'  = min(k, 33 - E)
   e   = E - 2 + k'
   m_c = min(floor(p_c / 2^(10+k')), 2^(S+2) - 1)

All three outputs carry e. Negative sums become 0. The exponent is raised only as far as the largest of
the three sums needs, so a unit matrix passes an input with exponent 2 or more through with e = E - 2
and the significand scaled by 4. When the raise would take the exponent past 31, it stops at 31 and a
significand that still does not fit is clamped to 2^14 - 1 (2^(S+2) - 1), which is a value just
below 4.

Each coefficient is split into eight radix-4 Booth digits, so an output has 24 partial products. Each
is stored with its sign bit inverted and an offset of 2^(S+1), and one constant row removes the 24
offsets. The carry-save tree is 30 bits wide (S + 18) and 25 rows deep. Its sum and carry words are
registered at the end of cycle 2, and cycle 3 resolves them and finds k. The coefficients are read in
cycle 2, so they must not change while a word is in the unit, which the settings rules already ensure.

The figures below come from a run of ``python3 -m model.accuracy`` at S = 12 on 50,000 input triples
per matrix, with exponents up to 3 apart, measured against the exact product of the unaligned inputs
in the LSB of each output. They apply to sums that are neither clamped nor saturated.

.. list-table:: Matrix accuracy at S = 12, from model.accuracy
   :header-rows: 1

   * - Matrix
     - Inputs
     - Largest error
     - Mean error
   * - RGB to LMS
     - equal exponents
     - 1.00 LSB
     - -0.50 LSB
   * - RGB to LMS
     - exponents up to 3 apart
     - 4.39 LSB
     - -1.20 LSB
   * - LMS' to ICtCp
     - any
     - 1.00 LSB
     - -0.33 LSB
   * - ICtCp to LMS'
     - any
     - 1.02 LSB
     - -0.50 LSB
   * - LMS' to ICtCp and back
     - any
     - 2.00 LSB
     - -0.78 LSB
   * - programmable, coefficients -1.5 to 2.2
     - equal exponents
     - 1.00 LSB
     - -0.50 LSB
   * - programmable, coefficients -1.5 to 2.2
     - exponents up to 3 apart
     - 14.24 LSB
     - -1.26 LSB

The larger errors with unequal exponents come from the alignment, which drops the low bits of the
smaller inputs. An output LSB is a quarter of the aligned input LSB, so a 4.4 LSB error is 1.1 LSB of
the largest input. On the programmable matrix the dropped bits are multiplied by coefficients of up to
2.2 in magnitude.

Accuracy
~~~~~~~~

The curve tables hold the published transfer functions, fitted segment by segment. PQ uses the EOTF
and its inverse of Recommendation ITU-R BT.2100, Table 4. BT.1886 output assumes a peak of 100 cd/m²
and zero black (Recommendation ITU-R BT.1886, Annex 1), which makes the display light 100 V^2.4 cd/m².
The target matrix takes LMS to linear RGB in the output primaries (Recommendation ITU-R BT.2020,
Table 4, and Recommendation ITU-R BT.709, Part 2), with every row rounded to 12 fraction bits and
adjusted so that it sums to exactly 1.0, which keeps greys grey.

An output curve clips linear light above its peak (10,000 cd/m² for PQ, 1,000 cd/m² for HLG,
100 cd/m² for BT.1886) to the top code, and the boundary table is computed at the same peak. Each
boundary node holds the largest chroma along its hue, at intensity k/15, for which R, G and B in the
target primaries all lie between 0 and the peak.

Every accuracy figure in this section and in the unit sections above comes from one run of
``python3 -m model.accuracy`` from the repository root at S = 12, which takes about a minute. The
figures hold for the unit arithmetic and table fits as they stand, and you must run the script again
after a change to either.

Model against floating point
''''''''''''''''''''''''''''

The paths below run through the whole reference model with compression off and are compared with a
floating-point evaluation of the same functions. The random colours are drawn uniformly in output code
space and mapped back to input codes, so every one lies inside the target gamut. ΔE_ITP
(Recommendation ITU-R BT.2124) compares display light.

.. list-table:: Model error against floating point at S = 12, from model.accuracy
   :header-rows: 1

   * - Path
     - Samples
     - Worst error (12-bit codes)
     - Mean error (codes)
     - Worst ΔE_ITP
     - 99th percentile ΔE_ITP
   * - grey ramp, PQ codes 0 to 1,000, PQ BT.2020 in and out
     - 1,001
     - 2
     - 0.003
     -
     -
   * - PQ BT.2020 to PQ BT.2020
     - 1,499
     - 1,743
     - 62.6
     - 3.00
     - 2.22
   * - HLG BT.2020 to HLG BT.2020
     - 1,498
     - 696
     - 15.0
     - 3.01
     - 1.62
   * - PQ BT.2020 to BT.1886 BT.709
     - 1,468
     - 585
     - 17.0
     - 2.11
     - 1.53
   * - HLG BT.2020 to PQ BT.709
     - 1,474
     - 1,095
     - 17.5
     - 2.50
     - 1.50
   * - PQ BT.2020 to HLG BT.2020
     - 1,500
     - 760
     - 14.7
     - 2.51
     - 1.73

The grey ramp comes back monotonic and identical in R, G and B. Two of its 1,001 levels come out high,
one by one code and one by two, and the rest are exact. The ramp therefore meets the bound of two codes
set by finding DR-1 of the Baboon-GMAP design review, with no margin.

The large code errors of the colour paths all lie in the darkest channel of a bright, saturated colour.
For example, a red of about 40 cd/m² beside a green of about 7,000 cd/m² comes back with a red code
of 0. The PQ-coded LMS and the ICtCp samples carry 12 bits, and the step back to RGB subtracts
components of similar size, so a channel far below the other two keeps only a few significant bits.
At S = 12 the worst ΔE_ITP of every mode lies between 2.1 and 3.0, and the 99th percentile between 1.5
and 2.2. These are above 1, which Recommendation ITU-R BT.2124 takes as about one just noticeable
difference, so such colours can differ visibly from the floating-point result. Greys are not affected.

HLG input
'''''''''

HLG is linearized per channel, and this is an approximation. The LIN table applies the inverse OETF of
Recommendation ITU-R BT.2100, Table 5, followed by the OOTF at a nominal peak of 1,000 cd/m² (system
gamma 1.2) with the luminance term replaced by the channel itself. Each channel then becomes
1,000 E^1.2 cd/m². The HLG output table inverts the same per-channel form. Greys are exact, but a
saturated colour comes out more saturated than the full OOTF would make it. Over 20,000 random HLG
codes the per-channel form differs from the full OOTF by a median ΔE_ITP of 14.5 and at most 45.8. The
figures above measure the block against the per-channel form.

Compressor
''''''''''

The compressor was measured with the default curve, which is 1.0 up to a ratio of 0.8 and then follows
a rational shoulder that approaches 1.0. For each of two modes, 1,500 random colours that lie outside
the target gamut at its peak, with a luminance between 0.1% and 50% of the peak, were compressed and
converted to the target in floating point. The excursion is the largest distance of R, G or B outside
0 to the peak, as a share of the peak, and is negative for a colour inside.

.. list-table:: Compressor on out-of-gamut colours at S = 12, from model.accuracy
   :header-rows: 1

   * - Figure
     - PQ BT.2020 to BT.1886 BT.709
     - HLG BT.2020 to PQ BT.709
   * - median excursion before
     - 13.7%
     - 0.4%
   * - worst excursion before
     - 816%
     - 6%
   * - median excursion after
     - -0.6%
     - -0.0%
   * - worst excursion after
     - 19.6%
     - -0.0%
   * - colours within 1% of the gamut after
     - 94.8%
     - 100%
   * - colours whose ratio saturates at 4
     - 158
     - 0
   * - colours changed by the box clamp
     - 44
     - 0
   * - worst chroma after the gain, in limits
     - 1.99
     - 0.98
   * - worst chroma after the clamp, in limits
     - 1.41
     - 0.98
   * - worst hue shift
     - 10.67°
     - 0.20°
   * - worst hue shift of colours the clamp leaves alone
     - 0.28°
     - 0.20°

In the workload case (PQ BT.2020 in and out), 1,847 of the 9,600 active words lie above the knee and
719 beyond the interpolated limit.

The compressor has two known weaknesses, both seen in the BT.1886 BT.709 run:

* The ratio saturates at 4. A colour more than four times beyond its limit gets the gain of ratio 4,
  so it stays outside the limit. After the gain the worst chroma is 1.99 times the limit.
* The box clamp holds Ct and Cp each within the limit. The chroma can still reach 1.41 times the limit
  on the diagonals, and because each component is clamped on its own, the hue moves. The clamp moved
  the hue by up to 10.67°, while colours that it left alone moved by at most 0.28°.

Memories
--------

Every table sits in sky130_sram_1kbyte_1rw1r_32x256_8 macros behind the wrapper gmap_sram. A macro has
one read-write port (0) and one read port (1), registers its inputs on the rising edge and drives read
data after the falling edge.

.. list-table::
   :header-rows: 1

   * - Table
     - Macros
     - Words
     - Reads per cycle
   * - LIN, PQE, PQD, OUT
     - two identical copies each, a and b
     - 256 segments of 32 bits
     - R from a port 0, G from b port 0, B from a port 1
   * - BND
     - even hues, odd hues
     - 16 hues by 16 intensities each
     - hues h and h+1 at intensities i and i+1, one node per port

The boundary table has 32 hues by 16 intensities. Node (h, k) has table address 16h + k, lies in the
even macro when h is even and in the odd macro otherwise, and has word address 16 x (h >> 1) + k in its
macro. Intensity node k stands at k/15 of full scale, so node 15 is the top of the range. Each macro
reads one node on port 0 (intensity i) and one on port 1 (intensity i + 1).

A curve table word is written through port 0 of both copies at once, and a boundary word only into the
macro of its hue parity. Writes reach each pair through a load-bus register beside it. Table writes
and settings updates are applied only while no active word is in flight, as the interface document
states, so a write never meets a read of an active word in normal operation. If a write and a read of an
active word meet at a pair all the same, the read is served and the write is cancelled. Words that are
not active never read a table.

Clock, reset and test
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Clock
     - ``clk``
     - 11.111 ns (90 MHz) in mode func, 40 ns (25 MHz) in mode shift
   * - Uncertainty
     -
     - 0.33 ns setup, 0.05 ns hold, 5% OCV derates
   * - Corners
     -
     - ss_100C_1v60 with maximum RC, tt_025C_1v80, ff_n40C_1v95 with minimum RC
   * - Reset
     - ``rst_n``
     - active low, asynchronous only at gmap_reset_sync
   * - Modes
     - func, shift
     - func holds ``scan_en`` and ``test_mode`` at 0, shift holds both at 1

``rst_n`` clears the two stages of gmap_reset_sync asynchronously. The synchronizer's output is the
synchronous reset of every other register that has a reset. The internal reset is released by the
second rising edge after ``rst_n`` rises, so the first word that the block accepts is the one sampled at
the third rising edge. ``test_mode`` bypasses the synchronizer so that scan controls the reset.

Sample-data registers are clocked through gmap_icg (sky130_fd_sc_hd__sdlclkp), one gate for the
register bank of each pipeline stage, enabled by the active flag of the word that enters that stage.
``scan_en`` drives the gates' test enable. The valid bit and flags, the packet path, the load bus, the
settings and the macro clock pins stay on ungated leaves, so words that are not active keep moving and
a table write always sees a clock edge. In ``test_mode`` the macros' chip selects are held inactive, so
scan shift never writes a table.

Full scan uses eight chains, ``scan_in[7:0]`` on the west edge to ``scan_out[7:0]`` on the east edge. The
scan ports stand in the RTL, with ``scan_out`` tied low until insertion.

Clock tree
~~~~~~~~~~

The tree starts at ``clk`` on the west edge, at y = 1,087 µm, which is inside the street between the
macro rows (y = 458 to 1,431 µm). It clocks 5,327 flops and 20 macro clock pins. 3,505 flops sit behind
the 73 stage gates and 1,822 are ungated. The registers lie along the whole street, from x = 0 to
2,800 µm and mostly from y = 800 to 1,400 µm, so the farthest register is about 2,900 µm of wire from the
pin. Each macro has ``clk0`` on its street edge and ``clk1`` on its far edge, in the 50 µm strip along
the core edge. The eight scan chains run west to east over the same registers.

The tree has three parts. Only the middle one is built by the tool.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Placement and rule
   * - Root
     - one buf_16
     - At the ``clk`` pin, held in place. It drives the 1.45 mm of met3 and met4 to the tree's centre.
       Without it, the chip's driver drives that wire (0.35 pF, 0.69 ns at ss).
   * - Tree
     - clkbuf_16 and clkbuf_8, 175 buffers in six levels
     - An H-tree built by ``clock_tree_synthesis`` from the centre of the leaves, without sink
       clustering and without a non-default rule. Its branches split west and east first, then north
       and south.
   * - Leaves
     - sdlclkp_4 clock gates, clkbuf_4 leaf buffers, clkbuf_2 macro buffers
     - A gate or leaf buffer drives at most 12 registers within 50 µm and nothing else. Each macro clock
       pin has a buffer beside it, in the far-edge strip for ``clk1``.

Each stage gate is copied once for every group of 12 registers, so 617 gates stand in the tree. The
ungated registers get 370 leaf buffers by the same grouping. Gated and ungated registers therefore sit
exactly one cell below the tree, and the tree balances them at the same level. Release 1.2 instead
hung the ungated registers straight from the tree and delayed them with 203 pad cells behind 202
clkbuf_16 drivers to the arrival of the gated ones, which stood a gate and two buffers further down.
The load of 12 registers within 50 µm is about 40 fF, which keeps clock-pin slew under 150 ps at the
typical corner.

After the tree is built, its buffers from the fourth level down and every leaf are sized, from the top,
so that the registers below each one arrive nearest the mean arrival of all registers. The tool balances
its branches by buffer count and wire only, and its last level drives from 3 to 19 leaves, so its
branches end up to 0.4 ns apart at ss. The sizing keeps register clock-pin slew at ss under 0.22 ns and
tree slew under 0.40 ns. A gate sized from sdlclkp_4 to sdlclkp_2 is only about 0.02 ns slower, so most
of the correction comes from the tree buffers.

Clock nets take no non-default rule. Double spacing cuts clock wire capacitance by 27% on met3 (0.217 to
0.158 fF/µm) and 29% on met4 (0.175 to 0.124 fF/µm), from the extraction rules. It was tried on the 176
tree nets above the leaves (run r24) and moved the mean register insertion at ss by 0.01 ns, because the
tree's delay is mostly the buffers' own at ss, so it is not used.

The expected insertion delay at ss comes from the Liberty tables at the loads that the placed tree
shows. The chip's driver delivers the edge to the root in 0.05 ns, and the root takes 0.48 ns at 0.35 pF.
The six tree levels take 0.31 to 0.44 ns each at 0.05 to 0.17 pF, 2.2 ns in all, and a leaf takes 0.30
to 0.40 ns. The total is 3.5 ns with placement estimates. In run r21 extraction gave 0.35 ns less than
the placement estimate at the clock-tree stage, so about 3.1 ns is expected on the final database, and
0.3 ns less at ff scaled from run r21's ratio. A lower bound from the west pin is 2.5 ns: 1,000 leaves
need five levels of fan-out four at no less than 0.33 ns each, plus the root and a leaf. The 3.0 ns aim
is therefore within reach only with fewer or faster levels than the tool builds. Skew comes from the
spread of the branches (0.4 ns before sizing) and the leaves' loads (0.22 to 0.50 ns). The sizing is
expected to bring it to about 0.5 ns at ss at the clock-tree stage.

Clock power falls because the 405 pad cells and drivers go, and the tree has 175 buffers where release
1.2 had 294. The 544 added gate copies bring their own internal power, and the workload run settles the
balance.

The boundary banks' critical paths start at ``boundary.hue_select_column`` and end at the interpolator
value registers, which stand up to 300 µm apart. Their clock paths share the tree down to the level
where those registers part, and the 5% derates are charged on the rest. ``scripts/clock_report.tcl``
reports that share and its cost for the 20 worst paths into each bank.

The hue select register is clocked early on purpose. Its seven flops are moved from their three leaf
gates to copies of those gates that hang on the net one level above the leaves' tree buffers, so that
they arrive about 0.46 ns before the mean at ss and 0.18 ns before it at ff (run r24, clock-tree stage).
The paths into the register come from the hue select read register through one gate and keep about 5 ns
of setup slack, and the copies' enable keeps 8 ns of gating setup slack. Hold on those paths at ff is
repaired as on any other. Every path out of the register ends at a value register, so the time that it
gains goes to the ECO reserve. Delaying the value registers instead was tried and not kept, because the
compress stage that they launch into had only 0.06 ns of setup slack with the derates at the clock-tree
stage. The early flops are reported as a group of their own, and the skew figures leave them out.

The final database of run r24 gives these figures, from ``scripts/clock_report.tcl`` without derates,
against release 1.2's tree (run r21).

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
     - Release 1.2 (run r21)
     - This tree (run r24)
   * - Mean register insertion, ss / ff
     - at most 3.0 ns at ss
     - 3.93 / 1.44 ns
     - 3.26 / 1.22 ns
   * - Register skew, ss / ff, early flops aside
     - at most 0.40 ns at ss
     - 0.64 / 0.23 ns
     - 0.62 / 0.21 ns
   * - Derate cost on the 20 worst paths into the reciprocal / limit bank
     - half of run r21's
     - 0.081 / 0.133 ns
     - 0.056 / 0.072 ns
   * - Clock network power in the workload run, estimate
     - at least 15% below run r21's
     - 28.26 mW
     - 17.51 mW

The clock network's power fell by 38%, which meets its aim. The mean misses its aim by 0.26 ns and
the skew by 0.22 ns. The tool's tree has six buffer levels, and
its first three split only in two (1, 2, 4, 8, 32 and 128 buffers), where the lower bound above counts
five levels of fan-out four. One level fewer at about 0.35 ns would bring the mean to about 2.9 ns. The
sizing can slow a one-register leaf by about 0.1 ns and cannot speed up the latest branches, whose
buffers are clkbuf_16 already. Meeting either aim needs a tree with fewer levels than the tool builds,
which this release does not have. The reciprocal bank's derate cost
fell by 31% and the limit bank's by 46%, short of half.

Size
----

The plan put the block at about 38,000 placed cells. That figure was an estimate made before the
first synthesis, and the block came out larger. At ``SAMPLE_BITS`` 12, the smallest accepted value, it
synthesizes to 53,670 cells and has 67,365 cells after routing, taps and fill aside (release 1.2, run
r19). These figures replace the estimate, and the design was not changed to approach either of them.
Most of the size lies in the parallel-prefix adders and carry-save trees that the period needs at the
slow corner (run r01). Sign-off takes 76,000 as its planned size (the setting ``cells`` of the limits,
twice the estimate) and holds the synthesized count, buffers and ties aside, to 1.5 times that, which is
114,000.

Releases 1.0 and 1.1 synthesized 63,748 cells (run r08), of which 10,078 drove nothing but the wires
of the prefix adders that the RTL marks to be kept (``group_generate`` in gmap_adder) and that no cell
reads: where ABC built an adder's carries from other gates, synthesis still drove the kept wire, 4,998
of these cells were buffers on such wires, and 10,054 of them remained after routing. The mark exists
for ABC only, since a kept net reaches ABC as an output and so keeps the prefix trees from folding into
ripple chains. Release 1.2 drops the mark after ABC and purges what then drives nothing
(flow/synth.tcl). ABC's mapping is unchanged: the cells that remain have, master by master, exactly the
counts of the cells of run r08's netlist that drove more than unread kept wires (``python3
scripts/size_table.py --before`` with run r08's netlist). The tie cells fell from 2,061 to 92 with
them, since most constants fed only the removed terms. No RTL changed.

The two tables below were generated by scripts/size_table.py (``python3 scripts/size_table.py --rst
--build BUILD``) from the synthesized netlist, the final netlist and the final DEF of run r21.
Registers, clock gates and macros carry the instance name of their unit in the top module. Every other
cell is counted in the unit whose registers, macros or ports it feeds, or as shared when it feeds
more than one. The top level holds the delay line of the valid bit and flags and the drivers of
``scan_out``. The last column counts cells whose outputs reach nothing but unread kept adder wires; it
is 0 in every unit.

.. list-table:: Synthesized cells per unit
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Driving only unread kept wires
   * - ``reset_sync``
     - 2
     - 2
     - 0
   * - ``input_register``
     - 121
     - 74
     - 0
   * - ``packet``
     - 3,614
     - 726
     - 0
   * - ``settings``
     - 3,050
     - 694
     - 0
   * - ``linearize``
     - 2,101
     - 302
     - 0
   * - ``rgb_to_lms``
     - 2,758
     - 89
     - 0
   * - ``pq_encode``
     - 4,658
     - 365
     - 0
   * - ``lms_to_ictcp``
     - 2,547
     - 151
     - 0
   * - ``cordic``
     - 4,533
     - 392
     - 0
   * - ``boundary``
     - 5,279
     - 335
     - 0
   * - ``intensity_line``
     - 218
     - 197
     - 0
   * - ``chroma_component_line``
     - 295
     - 274
     - 0
   * - ``chroma_line``
     - 56
     - 52
     - 0
   * - ``compress``
     - 5,860
     - 329
     - 0
   * - ``ictcp_to_lms``
     - 2,026
     - 143
     - 0
   * - ``pq_decode``
     - 2,086
     - 302
     - 0
   * - ``lms_to_target``
     - 8,790
     - 263
     - 0
   * - ``output_encode``
     - 4,661
     - 365
     - 0
   * - ``output_register``
     - 230
     - 67
     - 0
   * - top level
     - 437
     - 205
     - 0
   * - shared by several units
     - 348
     - 0
     - 0
   * - total
     - 53,670
     - 5,327
     - 0

Placement removed 2,668 of the synthesized cells, 2,666 of them buffers, and the flow added the cells
below. Placement adds the timing-driven buffers, the port buffers, the SRAM input drivers, the tie cells
and half of the repair buffers. The clock-tree stage, which also stitches the scan chains, adds the
clock cells, the scan input buffers and most of the hold cells. Routing adds the antenna diodes, most of
the remaining repair buffers and clones, and, in its repair round, a buffer beside any SRAM output that
its route left over the capacitance limit (one in run r19). Taps and end caps come with the floorplan,
the fill of the ECO room with placement (313 cells in run r21), and the rest of the fill with the final
stage.

.. list-table:: Cells after routing per origin
   :header-rows: 1

   * - Origin
     - Cells
   * - cells of the synthesized netlist
     - 51,002
   * - timing-driven global placement buffers (``place*``)
     - 10,049
   * - slew, capacitance and wire repair buffers (``wire*``, ``load_slew*``, ``max_cap*``)
     - 926
   * - setup repair clones and load splits (``clone*``, ``split*``)
     - 34
   * - port buffers (``input*``, ``output*``)
     - 73
   * - SRAM input drivers (``*.macro.PIN_driver*``)
     - 154
   * - tie cells, one per tied pin (``conb_1``)
     - 92
   * - scan input buffers (``scan_in_*_buffer*``)
     - 8
   * - macro clock pin buffers (``*_clk0_buffer*``, ``*_clk1_buffer*``)
     - 20
   * - clock tree buffers (``clkbuf_*``)
     - 1,095
   * - split clock gates (``*.gate_part*``)
     - 206
   * - clock tree dummy loads (``clkload*``)
     - 413
   * - clock pads of early leaves (``clock_pad_*``)
     - 420
   * - hold delay cells (``hold*``)
     - 131
   * - antenna diodes (``ANTENNA_*``)
     - 2,947
   * - total
     - 67,570
   * - well taps (``TAP_*``)
     - 42,515
   * - end caps (``PHY_EDGE_*``)
     - 4,394
   * - decap and fill (``FILL_*``)
     - 240,643


Floorplan
---------

The block is a rectangle with its long side west to east. The ten macros stand in two rows of five
along the north and south core edges, one pair to a column, in stage order from west to east (LIN,
PQE, BND, PQD, OUT). Copy a of each curve table and the even-hue boundary macro form the north row,
placed R0. Copy b and the odd-hue boundary macro form the south row, placed MX. Every macro's port-0
edge (read and write data, ``clk0``, ``addr0[0]`` and the write mask) therefore faces the central
street, and its port-1 edge faces the nearer core edge. All logic stands in the street, except the
registers that capture port-1 read data and the drivers of the far-edge pins.

The flow derives every size below from the synthesized cell area, the macro size and its settings, so
you get a new outline from ``make floorplan`` whenever the RTL or ``SAMPLE_BITS`` changes. The supply
feed points in the sign-off configuration then have to be copied from ``power_sources.toml`` in the
floorplan build folder, and the floorplan check fails until they are.

Outline
~~~~~~~

The core area is the synthesized standard-cell area plus the ten macro areas, divided by the starting
utilization of 46%. The core height is the square root of that area over the aspect ratio of 1.5, and
the width is 1.5 times the height. The width must also hold five macros and six vertical channels of
at least 60 µm, one at each end of the rows and four between the columns, which is
5 × 479.78 + 6 × 60 = 2,758.9 µm. Where the aspect ratio gives less, the width takes that value and the
height becomes the area over the width. The width is rounded up to the 0.46 µm site and the height to
the 2.72 µm row, and the channels share equally what the width leaves beside the macros.

The die adds 11.04 µm on the west and east sides and 10.88 µm (four rows) on the north and south
sides. The pins and the ends of the met5 straps lie in that margin.

The table gives the outline as RTL freeze sized it. flow/config.tcl has held the core at that outline
since (``core_outline``), so that the pins and their order, the macro places, the power grid with its
supply points and the abstract view that integration places against stay as they are. Release 1.2
removes about 10,000 cells that served no function (see Size), so the synthesized standard-cell area is
429,655 µm² and the starting utilization in the same outline 44.7%, below the 46% target
(scripts/measure.py, run r19). The locked die-area goal of the limits, 5.28 to 5.334 mm², allows no
die more than 1% smaller, and a smaller core would change every one of those hand-off items, so the
outline was kept and the lower utilization stands as an open item.

.. list-table:: Outline for SAMPLE_BITS 12
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized standard-cell area
     - 495,276 µm²
   * - Macro area (10 × 479.78 × 397.5 µm)
     - 1,907,126 µm²
   * - Core area at 46%
     - 5.231 mm²
   * - Core
     - 2,799.10 × 1,868.64 µm (1.50:1)
   * - Die
     - 2,821.18 × 1,890.40 µm
   * - Channel width
     - 66.70 µm
   * - Far-edge strip, north and south
     - 50.13 µm
   * - Street height
     - 973.38 µm

Macro rows
~~~~~~~~~~

A column's x position is the core's west edge plus one channel, plus one macro width and one channel
for each column to its west, rounded to the site. The north row's far edge starts one strip height
(50 µm) below the core's north edge and the south row's far edge one strip height above the core's
south edge. Each row then moves outwards by less than one met3 pitch, to where the macro's side pins
sit on met3 tracks. Those pins (``addr0[7:1]``, ``csb0`` and ``web0`` on the west side, ``addr1[3:1]``
and ``csb1`` on the east side) are met3 shapes whose centres lie 0.19 µm above a multiple of the
0.68 µm met3 pitch in the macro's own coordinates, in both orientations. The street takes what remains
of the core height after the two macro rows and the two strips.

The strips keep their rows and taps. They hold the port-1 capture registers and the drivers of
``addr1[0]`` and ``csb1``, and the clock buffer of ``clk1`` once the tree is built.

Keep-outs and macro pins
~~~~~~~~~~~~~~~~~~~~~~~~

Every macro has a hard placement blockage that extends 5 µm beyond its outline. Each channel beside a
macro row is covered by a soft blockage, six to a row, so that global placement keeps logic in the
street while detailed placement can still put cells there.

Placement gives each used address, chip-select, write-enable and mask pin its own
sky130_fd_sc_hd__buf_8, just outside the halo beside the pin, and moves every register that captures
read data to its ``dout`` pin, because the macro drives at most 27.6 fF and the read has only half a
cycle. Pins tied to a constant get their own tie cell instead of a driver.

Pins
~~~~

All ports are met3 pins on the west and east die edges, 5.44 µm (eight met3 tracks) apart, in the order
below from north to south. Each group is centred on the middle of the street, and buses run from their
most significant bit down.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pin order, north to south
   * - west
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``in_valid``, ``in_data[39:0]``
   * - east
     - ``out_valid``, ``out_data[39:0]``, ``out_status_dropped[7:0]``, ``out_status_applied[7:0]``,
       ``out_status_error[2:0]``, ``out_status_ready``, ``scan_out[7:0]``

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch of a VDD and VSS pair
   * - met1
     - rails along every row
     - 0.48 µm
     - 5.44 µm
   * - met4
     - vertical straps, cut round the macros
     - 1.6 µm
     - 54.28 µm
   * - met5
     - horizontal straps from die edge to die edge, also over the macros
     - 1.6 µm
     - 54.4 µm

The nets are VDD and VSS. Each macro joins the grid through its own supply rings (``vccd1`` and
``vssd1``), whose vertical met4 bars at both sides of the macro meet the met5 straps above them by
via4. The supply enters at the west and east ends of every met5 strap, where the chip grid continues,
and the sign-off configuration lists those ends as its feed points. Sign-off judges the static drop at
the workload power with each macro counted at 5 mW, against 3% per rail.

Well taps (sky130_fd_sc_hd__tapvpwrvgnd_1) stand every 28 µm along each row, offset by 14 µm in
alternate rows, and every row segment ends in an end cap (sky130_fd_sc_hd__decap_3), including the
segments that the macros and their halos cut.

Signals route on met1 to met4 and clocks on met3 and met4. met5 carries only the power grid.

Floorplan check
~~~~~~~~~~~~~~~

``make check-floorplan`` holds the placed database and the flow settings to the targets below. It
prints one line per item and fails on any miss. Until the scan chains are stitched it reports their
count as open, never as passed.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Outline and starting utilization
     - the core outline fixed at RTL freeze, with a starting utilization of at most 47% from the
       floorplan database before placement; below 45% the check lists the 46% target as open (release
       1.2: 44.7%). Without a fixed outline, 46% within one point
   * - Aspect ratio
     - 1.5, within 0.1, long side west to east
   * - Macro order
     - five columns west to east in stage order, both macros of a pair in one column
   * - Macro orientation
     - north row R0, south row MX, placement fixed, in the settings too
   * - Channels
     - at least 60 µm between neighbouring macros and between each end macro and the core edge
   * - Halos and keep-outs
     - a 5 µm hard blockage round every macro and a soft blockage over every channel
   * - Far-edge strips
     - at least 40 µm high, with rows and taps
   * - Pin sides
     - ``in_*``, ``scan_in*``, ``clk``, ``rst_n``, ``test_mode`` and ``scan_en`` on the west edge,
       ``out_*`` and ``scan_out*`` on the east edge, on met2 to met4
   * - Feed points
     - both ends of every met5 strap of each supply net, and no other point
   * - Routing layers
     - no signal layer above met4 in the settings
   * - Scan
     - every flop a scan flop, and eight chains starting at ``scan_in`` once stitched
