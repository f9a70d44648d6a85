Baboon-GMAP interface
=====================

This document gives everything that is seen at the ports of Baboon-GMAP: the pixel stream, the
configuration packets, the settings registers and the status outputs, and what happens wherever two
requests can meet on one resource. It is written so that you can verify the block from it alone. The
arithmetic of the data path is in the Baboon-GMAP specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - clock, 90 MHz in operation, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, active low
   * - ``test_mode``
     - in
     - 1
     - west
     - 0 in operation, 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``in_valid``
     - in
     - 1
     - west
     - ``in_data`` holds a word
   * - ``in_data``
     - in
     - 40
     - west
     - pixel or packet word
   * - ``out_valid``
     - out
     - 1
     - east
     - ``out_data`` holds a word
   * - ``out_data``
     - out
     - 40
     - east
     - pixel word
   * - ``out_status_dropped``
     - out
     - 8
     - east
     - packets dropped and commits refused since reset, saturating at 255
   * - ``out_status_applied``
     - out
     - 8
     - east
     - packets applied since reset, modulo 256
   * - ``out_status_error``
     - out
     - 3
     - east
     - reason of the last drop or refusal
   * - ``out_status_ready``
     - out
     - 1
     - east
     - active words carry processed samples
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs

Every output is driven from a register. Inputs are sampled on the rising edge of ``clk``.

Word layout
-----------

``in_data`` and ``out_data`` have the same layout.

.. list-table::
   :header-rows: 1

   * - Bits
     - Pixel word
     - Packet word
   * - 39
     - packet flag, 0
     - packet flag, 1
   * - 38
     - blanking flag
     - blanking flag, ignored
   * - 37
     - line flag, set on the first word of a line
     - line flag, ignored
   * - 36
     - frame flag, set on the first word of a frame
     - frame flag, ignored
   * - 35:24
     - R' code
     - bits 35:32 ignored, 31:24 packet data
   * - 23:12
     - G' code
     - packet data
   * - 11:0
     - B' code
     - packet data

A frame begins with its vertical blanking interval, so the frame flag marks the first word of vertical
blanking. The block is *in vertical blanking* from a valid word that carries the frame flag until the
next active word. A word is *active* when ``in_valid`` is 1 and the blanking and packet flags are both 0.

Pixel stream
------------

Every word sampled with ``in_valid`` at 1 leaves on ``out_data`` 43 cycles later with ``out_valid`` at
1, its four flags unchanged. A cycle with ``in_valid`` at 0 leaves as a cycle with ``out_valid`` at 0.
There is no back-pressure, and the block accepts a word on every cycle.

.. list-table::
   :header-rows: 1

   * - Word sampled
     - ``out_valid``
     - ``out_data[39:36]``
     - ``out_data[35:0]``
   * - active, ready
     - 1
     - flags
     - processed R'G'B'
   * - active, not ready
     - 1
     - flags
     - blanking code
   * - blanking or packet word
     - 1
     - flags
     - blanking code
   * - ``in_valid`` at 0
     - 0
     - 0
     - blanking code

A word that is not active, and a cycle with ``in_valid`` at 0, carry the blanking code that is set when
they reach the output register, so a word sampled at edge n carries a code written at edge n + 41 or
earlier.

The block is *ready* when output is enabled (CONTROL bit 0) and the tables are committed (see Table
loads). ``out_status_ready`` shows the same condition.

After reset, and until the first word sampled after reset reaches the outputs, ``out_valid`` is 0 and
``out_data`` is zero.

Packets
-------

Settings and tables arrive as packets, marked by the packet flag. A packet is a header word, one to
sixteen payload words and a CRC word, each a 32-bit word in ``in_data[31:0]`` of a valid word with the
packet flag set. Cycles with ``in_valid`` at 0 may fall between the words of a packet.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 31:28
     - kind
     - 1 settings, 2 table, 3 commit
   * - 27:25
     - target
     - table kind: 0 LIN, 1 PQE, 2 PQD, 3 OUT, 4 BND
   * - 24:16
     - address
     - first register or table address
   * - 15:11
     - count
     - number of payload words, 1 to 16
   * - 10:0
     - reserved
     - ignored

A header is bad, and its packet dropped, when the kind is not 1, 2 or 3, the count is 0 or above 16, a table packet
names a target above 4 or runs past the end of its table (256 words, 512 for BND), a settings packet
runs past register 31, or a commit packet has a count other than 5.

The CRC word is the CRC-32 of the header and payload words (polynomial 0x04C11DB7, reflected, initial
value 0xFFFFFFFF, final exclusive OR with 0xFFFFFFFF, as used by Ethernet). Each word enters as four
bytes, bits 7:0 first. The result is the value of ``zlib.crc32`` over those bytes.

A packet that passes its CRC is *accepted* and its payload words wait in a 16-word buffer. The payload
takes effect, in order, once no active word is in flight. No active word is in flight when at least 43
cycles have passed since the last active word was sampled. Applying a packet takes one cycle per payload
word. A settings packet writes one register a cycle, a table packet one table word a cycle, and a
commit packet is judged in one cycle.

A packet is dropped, ``out_status_dropped`` counts it and ``out_status_error`` takes its reason, in
these cases:

.. list-table::
   :header-rows: 1

   * - Reason
     - Code
     - Case
   * - CRC
     - 1
     - the CRC word does not match
   * - truncated
     - 2
     - a valid word without the packet flag arrives before the CRC word
   * - outside vertical blanking
     - 3
     - the header arrives while the block is not in vertical blanking
   * - busy
     - 4
     - the header arrives while the buffer still holds words not yet applied
   * - bad header
     - 5
     - the header is bad as defined above
   * - cut short
     - 6
     - an active word arrives while the packet waits or is being applied
   * - commit refused
     - 7
     - a commit packet does not match the loads since the last commit

A packet that is still waiting when an active word arrives is dropped as cut short, and none of its
words take effect. A packet that is being applied when an active word arrives stops at that word. The
words already written stay written and the rest are lost. The packet is counted as cut short, and the
commit rule below keeps a partly written table out of use.

A header is judged in the order of codes 3, 4 and 5, so the header of a busy packet is not judged
further. After a header that is dropped with code 3, 4 or 5, the block ignores as many packet words
as its count field gives plus one for the CRC word, and takes the next packet word as a header. A
valid word without the packet flag ends this early. When a drop found in the incoming words and a drop
of the packet being applied fall on the same edge, ``out_status_dropped`` counts both and
``out_status_error`` takes the code of the incoming packet.

The earliest time at which a table packet is fully applied is given in Packet timing, with the least gap
between the last word of a packet and the next active word.

Settings
--------

Each setting is a single register, loaded from the buffer when its packet is applied. Registers that a
packet does not name keep their values. A setting therefore never changes while an active word is in
flight, and every active word of a frame sees the same settings.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Name
     - Default
     - Description
   * - 0
     - 0
     - output_enable
     - 0
     - 0 sends every active word out with the blanking code
   * - 0
     - 1
     - compress_enable
     - 0
     - 1 applies the soft-knee compressor, 0 passes Ct and Cp unchanged
   * - 0
     - 2
     - round
     - 0
     - ECO revision: 1 rounds the boundary hue and the interpolated limit and reciprocal half up, 0
       truncates them. The base revision ignores the bit.
   * - 1
     - 11:0
     - blank_r
     - 0
     - R' blanking code
   * - 1
     - 27:16
     - blank_g
     - 0
     - G' blanking code
   * - 2
     - 11:0
     - blank_b
     - 0
     - B' blanking code
   * - 4 to 8
     - 15:0, 31:16
     - matrix
     - identity
     - target matrix coefficients m00, m01 (4), m02, m10 (5), m11, m12 (6), m20, m21 (7), m22 (8, bits 15:0)
   * - 16 to 31
     - 15:0, 31:16
     - gain
     - 0x8000
     - knee gain curve, G[2j] in bits 15:0 and G[2j+1] in bits 31:16 of register 16 + j

Matrix coefficients are signed with 12 fraction bits (0x1000 is 1.0). Gain entries are unsigned with
15 fraction bits (0x8000 is 1.0). Bits and registers not listed are ignored when written. Registers 3
and 9 to 15 do not exist, and a packet may name them.

round is applied like the other fields of register 0, once no active word is in flight, so every active
word of a frame is either rounded or truncated. A CONTROL packet that you send right after the last
active word of a frame changes the rounding from the next frame on, provided that it keeps the least gap
given in Packet timing. Because register 0 is written as one word, you must repeat output_enable and
compress_enable when you change round. The arithmetic of both settings is given in the Baboon-GMAP
specification, section Boundary lookup.

Table loads
-----------

A table packet writes its payload words to consecutive addresses of its table, from the header's
address. Curve table addresses are segment numbers 0 to 255. BND addresses are node numbers 16h + k for
hue h (0 to 31) and intensity node k (0 to 15).

The first table word issued after a commit takes the block out of the ready state, even if its write
is then cancelled, and every active word then leaves with the blanking code until a commit succeeds.

The block counts, for each table, the payload words of table packets applied in full since the last
commit. A packet that is dropped or cut short adds nothing, although the words that it had already
written stay written. A commit packet has five payload words. Word j holds in bits 10:0 the number of
words that the commit must find applied to table j (0 LIN, 1 PQE, 2 PQD, 3 OUT, 4 BND) since the last
commit, which is the payload of every table packet that you sent to it since then. Bits 31:11 of the
commit words, the target of settings and commit headers and the address of commit headers are ignored.
The commit succeeds when all five numbers equal the block's counts and, for a table that no successful
commit has covered since reset, the count is at least the table's size (256 words, 512 for BND). The
block counts words and does not track addresses, so you must send such a table in full. The counts hold
at 2047.

Every commit clears the counts, whether it succeeds or is refused. A successful commit makes the block
ready, subject to output_enable. A refused commit is counted as a drop with code 7 and does not change
the ready state. After a refused commit, or after any table packet was dropped or cut short, you must
send the whole load again before you commit, because a commit whose numbers match the counts (all 0
after a refusal) succeeds whatever the tables hold.

A table that is being loaded is therefore never used for active words, and a dropped or cut-short table
packet keeps the block out of the ready state until the load is sent again and committed.

Status
------

``out_status_dropped`` counts every dropped packet and refused commit since reset and holds at 255.
``out_status_applied`` counts packets applied in full, including successful commits, and wraps.
``out_status_error`` holds the code of the last drop or refusal and is 0 after reset.
``out_status_ready`` is 1 while output_enable is 1 and the tables are committed. The status outputs
change only on rising edges of ``clk`` and are zero during reset.

Reset
-----

``rst_n`` is the only reset. While it is low, and for two rising edges after it rises, the block is in
reset: no word is accepted, the delay lines and status are cleared, the settings return to their
defaults, the packet buffer is emptied, and the tables become undefined because a load may have been cut
short. The first word accepted is the one sampled at the third rising edge after ``rst_n`` rises. Words
in flight when reset is asserted are lost, and ``out_valid`` stays 0 until the first accepted word
reaches the outputs 43 cycles later. A packet cut by reset is lost without being counted.

After reset the block is not ready. You must load all five tables in full, commit, and set output_enable
before active words carry processed samples.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - table write against a read of an active word on port 0 of a pair
     - the read is served, the write is cancelled, and the packet is counted as cut short
   * - packet against active video
     - a packet whose header arrives outside vertical blanking is dropped (code 3). An active word that
       arrives while a packet waits or is applied cuts it short (code 6)
   * - two packets in a row
     - a header that arrives while the buffer holds unapplied words is dropped (code 4), and the first
       packet is applied as usual
   * - packet ending close to active video
     - the packet takes effect in full if the gap in Packet timing is kept, and can be cut short otherwise
   * - settings change between frames
     - applied once no active word is in flight, so every active word of the next frame uses the new
       settings
   * - reset in mid-traffic or in a table load
     - words in flight are lost, status and settings are cleared, tables are undefined until reloaded
   * - first cycle after reset ends
     - the word sampled at the third rising edge after ``rst_n`` rises is accepted like any other
   * - table write against a read of a word that is not active
     - the write is served, because such words never read a table

Packet timing
-------------

The packet unit judges each word at the edge after it is sampled and drives the load bus from a
register. Count edges from the edge c at which the CRC word of a packet with N payload words is
sampled (a commit counts as N = 1), and assume that no active word is in flight. Payload word j,
counted from 0, then takes these steps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - c + 1
     - the CRC word is checked and the packet is accepted
   * - c + 2 + j
     - word j is issued on the load bus, or the commit is judged
   * - c + 3 + j
     - a settings word is written into its register, and a table word into the load register beside its pair
   * - c + 4 + j
     - a table word is written into the macros of its pair
   * - c + 5 + j
     - the packet unit learns whether the write was cancelled
   * - c + N + 4
     - the packet is counted as applied and its payload is added to the counts of the commit rule, or the
       commit as refused

The ready state changes at the edge at which a commit succeeds or the first table word after a commit
is issued, and at the edge at which output_enable is written.
The status outputs show a change one edge after the packet unit records it. A drop found in the
incoming words is recorded at the edge after the word that shows it is sampled. When active words are
still in flight at c + 2, issue starts at edge a + 43 instead, where a is the edge at which the last
active word was sampled, and every later step moves by the same amount.

Least gap to active video
~~~~~~~~~~~~~~~~~~~~~~~~~

The LIN pair is the nearest to the input. Its macros register the address of an active word sampled
at edge n at edge n + 1, and every other pair reads many cycles later. The last payload word is issued
at c + N + 1 and reaches the LIN macros at c + N + 3, so an active word sampled at c + N + 2 or earlier
meets a LIN write. A packet takes effect in full when the next active word is sampled no earlier than
the edge below.

.. list-table::
   :header-rows: 1

   * - Packet
     - Earliest edge of the next active word
   * - LIN table, N words
     - c + N + 3
   * - PQE, PQD, OUT or BND table, N words
     - c + N + 1
   * - settings, N registers
     - c + N + 1
   * - commit
     - c + 2

For example, a 16-word LIN packet needs at least 18 words or idle cycles between its CRC word and the
first active word of the next frame.

Packet spacing
~~~~~~~~~~~~~~

The buffer is free once the last payload word is issued. The header of the next packet must therefore
be sampled no earlier than c + N + 1, so at least N words or idle cycles separate a CRC word from the
next header. A packet that waits for active words to leave holds the buffer until a + 43 + N - 1.
Every header that arrives earlier is dropped as busy (code 4). Two packets sent at the start of
vertical blanking therefore lose the second one. To avoid this, send the first packet at least 43
cycles after the last active word, or space the packets from a + 43.

Writes cut short
~~~~~~~~~~~~~~~~

An active word sampled at edge n stops the packet at edge n + 1. Words issued up to edge n are still
written, and the rest are lost. A settings register that was written keeps its new value, and every
active word of the frame that cut the packet short sees it. A LIN write that reaches the macros at the
same edge as the read of an active word is cancelled, which can happen to the words issued at n - 1
and n. The word is then neither written nor counted for the commit rule, and the packet is counted as cut
short. A cancel can cut short a packet whose words were all issued, when active video starts less than
two cycles after its last LIN write is issued. A packet is counted as cut short once: at n + 1 when an
active word sampled at n stops its issue, and otherwise at c + 5 + j when the packet unit learns that
word j was cancelled, and it adds nothing to the counts of the commit rule. Because its first word took
the block out of the ready state, a table packet that is cut short leaves the block not ready until a
commit succeeds.
