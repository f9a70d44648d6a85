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
and may take the values 12 to 15. The chosen value is given in the README together with the synthesis
run that fixed it.

.. list-table::
   :header-rows: 1

   * - Format
     - Fields
     - Value
     - Used for
   * - Code
     - 12-bit unsigned ``c``
     - c / 4096
     - R', G', B' at the ports
   * - Coded
     - S-bit unsigned ``q``
     - q / 2^S
     - PQ-coded LMS', intensity I
   * - Chroma component
     - S-bit two's complement ``q``
     - q / 2^S
     - Ct and Cp, range -0.5 to 0.5
   * - Linear
     - 5-bit exponent ``e``, unsigned significand ``m``
     - m x 2^(e - 31 - S)
     - linear light from LIN to PQE and from PQD to OUT

Linear values lie in 0 to 1, where 1 is 10,000 cd/m² for PQ. A linear value need not be normalized.
Fixed point would not serve there, because PQ spans about 2^21 between its reference black and
10,000 cd/m², and a 14-bit linear sample would return every PQ code below about 600 as one of two
levels. A matrix aligns its three inputs to the largest exponent before it multiplies and gives three
significands with that common exponent. The next curve stage normalizes them on its address path, so
the matrices keep their cycle counts. The significand widths at each boundary between units are given
with the unit below.

Conversion rules are truncation (floor) unless a unit says otherwise, and every result is clamped to
its format's range.

Unit arithmetic
---------------

Each unit below is specified exactly, bit for bit, so that the reference model and the RTL agree on
every output.

.. The subsections below are owned by the unit designs and give the exact integer arithmetic.

Curve stages
~~~~~~~~~~~~

(to be completed with the exact evaluator arithmetic, word layouts and segment selection)

Constant matrices
~~~~~~~~~~~~~~~~~

(to be completed)

CORDIC
~~~~~~

(to be completed)

Boundary lookup
~~~~~~~~~~~~~~~

(to be completed)

Soft-knee compressor
~~~~~~~~~~~~~~~~~~~~

(to be completed)

Programmable matrix
~~~~~~~~~~~~~~~~~~~

(to be completed)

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

Floorplan
---------

(to be completed with the derived outline, macro placement, channels, strips, pins and grid)
