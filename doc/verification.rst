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
