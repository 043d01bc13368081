Interface
=========

This note specifies what is seen at the ports and registers of ``pktz_top`` and
``pktz_lane``. It is written to verify from. Sizes are those of
``pktz_pkg``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
   * - ``clk_line``
     - 1.125 GHz
     - port, east edge
   * - ``clk_half``
     - 562.5 MHz
     - clock gate on ``clk_line``, enabled every second cycle
   * - ``clk_qtr``
     - 281.25 MHz
     - clock gate on ``clk_line``, enabled every fourth cycle
   * - ``s_axis_aclk``
     - 562.5 MHz
     - output on the west edge, the top's ``clk_half`` forwarded
   * - ``hclk``
     - 250 MHz
     - port, north edge, asynchronous to the line clocks
   * - ``scan_clk``
     - 100 MHz
     - port, shift only

The rising edges of ``clk_half`` and ``clk_qtr`` coincide with rising edges of
``clk_line``. Every ``clk_qtr`` edge is also a ``clk_half`` edge. In the text
below, "phase 0" of a ``clk_half`` cycle is its first ``clk_line`` cycle and
"phase 1" its second.

``s_axis_aclk`` is ``clk_half`` as it leaves the block. It is high during the
high phase of a ``clk_line`` cycle and low for the next one and a half
``clk_line`` periods, and its rising edges are the ``clk_half`` edges. In
``shift`` it carries ``scan_clk``.

The host's window on the stream counts from the rising edge of
``s_axis_aclk`` at the block's pin. The inputs may change from that edge on
and must be stable at most 889 ps after it, and ``s_axis_tready`` is valid
from that edge to 889 ps after it. No ingress port register is clocked later
than the edge at the pin, so an input that changes right at the edge is still
held for the register.

``rst_line_n`` resets the three line clocks' logic and every lane. It is
asserted asynchronously and released synchronously to ``clk_line``. Its release
reloads every divider counter, at the top and in all eight lanes, on the same
``clk_line`` edge (the alignment edge). The ``clk_line`` logic leaves reset at
that edge. The ``clk_half`` logic leaves reset two ``clk_half`` cycles later and
the ``clk_qtr`` logic two ``clk_qtr`` cycles later, at both levels.

The dividers keep running while ``rst_line_n`` is low, so every synchronous
reset acts and ``s_axis_aclk`` keeps toggling. The reload never shortens a high
or low phase of ``s_axis_aclk``. When the alignment edge is the middle edge of
a ``clk_half`` cycle, the low phase around it is one ``clk_line`` period longer
(two and a half periods). Otherwise no edge moves.

``sym_valid`` and ``sym_sof`` fall in the ``clk_line`` cycle in which
``rst_line_n`` asserts, without waiting for a clock edge, and stay low until a
lane is enabled again. ``s_axis_tready`` is given under Ingress.

``hresetn`` resets the AHB side only. It is asserted asynchronously and
released synchronously with ``hclk``, as AHB-Lite asks. It does not touch
``s_axis_aclk`` or any line clock. Registers gives the AHB response during and
after it.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_line``
     - in
     - 1
     -
     - line clock
   * - ``rst_line_n``
     - in
     - 1
     - async
     - line reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock
   * - ``hresetn``
     - in
     - 1
     - async assert, hclk release
     - AHB reset, active low; asserted asynchronously, released synchronously
       with ``hclk``
   * - ``s_axis_aclk``
     - out
     - 1
     -
     - forwarded ``clk_half``; every other ``s_axis_`` port is timed against
       it at the pin
   * - ``s_axis_tvalid``
     - in
     - 1
     - s_axis_aclk
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - s_axis_aclk
     - beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - in
     - 512
     - s_axis_aclk
     - packet bytes, byte 0 in bits [7:0]
   * - ``s_axis_tkeep``
     - in
     - 64
     - s_axis_aclk
     - byte enables; all ones except on the last beat, where they are a run of ones from bit 0
   * - ``s_axis_tlast``
     - in
     - 1
     - s_axis_aclk
     - last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 6
     - s_axis_aclk
     - leaf, read on the first beat
   * - ``sym_label``
     - out
     - 256
     - clk_line
     - 32 bits per lane, lane i in bits [32i+31:32i]
   * - ``sym_valid``
     - out
     - 8
     - clk_line
     - one per lane
   * - ``sym_sof``
     - out
     - 8
     - clk_line
     - one per lane, start of frame
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - 
     - 
     - hclk
     - AHB-Lite slave, see below
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - scan_clk
     - chains 0 to 7 at the top; lane i has chains 8+3i to 10+3i

The AHB-Lite ports are ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` (in),
``ahb_hreadyout``, ``ahb_hrdata[31:0]`` and ``ahb_hresp`` (out).

Ingress
-------

The host clocks the AXI4-Stream from ``s_axis_aclk``. A beat is accepted at a
rising edge of ``s_axis_aclk`` when ``s_axis_tvalid`` and ``s_axis_tready`` are
both high. One beat is one 64-byte cell. A packet is 1 to 128 beats.
``s_axis_tuser`` is read on the first beat only. The byte count of the last
beat is the number of ones in ``s_axis_tkeep`` (1 to 64); ``tkeep`` of other
beats is ignored.

.. list-table:: Timing at the pins, against the rising edge of ``s_axis_aclk``
   :header-rows: 1

   * - ports
     - ``func``
     - ``shift``
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tkeep``,
       ``s_axis_tlast``, ``s_axis_tuser``
     - valid at most 889 ps after the edge; may change at once after it
     - 4.0 ns against ``scan_clk``
   * - ``s_axis_tready``
     - valid 889 ps before the next edge; may change at once after the edge
     - 4.0 ns against ``scan_clk``

The 889 ps counts from the edge at the block's pin, so on the input side it holds the
clock's flight to the host, the host's own tree and clock-to-output, and the
data's flight back.

``s_axis_tready`` is high outside a line reset, because the block never stalls
the stream: packets that cannot be stored are dropped and counted. It is a
register on ``clk_half`` and changes only at rising edges of ``s_axis_aclk``.
It falls at the first edge after ``rst_line_n`` asserts, and a beat transferred
on that edge belongs to the packet that the reset discards. It rises once the
``clk_half`` reset has ended, three ``clk_half`` cycles after the alignment
edge, at the first edge at which the ``clk_half`` logic samples its reset low.
The first beat can be accepted at the next edge. An ``hresetn`` alone does not
change it.

A packet is dropped when, at its first beat, its leaf is disabled (quantum 0 or
its group disabled), the leaf already holds at least its cell limit of cells,
or no cell is free. It is also dropped when a later beat finds no free cell, or
when it reaches a 129th beat without ``tlast`` (over 8,192 bytes). In the last
two cases the cells already written are freed through the discard path, and the
remaining beats of the packet are accepted and thrown away. Every dropped packet
adds one to ``PKT_DROPPED``.

A line reset drops the packet in progress and frees every cell. The first beat
accepted after the reset starts a packet, so the host restarts at a packet
boundary. ``rst_line_n`` is also the stream's reset on the host's side: while
it is low the host holds ``s_axis_tvalid`` low, from the first
``s_axis_aclk`` edge after it asserts, and drops the packet in progress.

Two packets of one leaf leave in the order in which their last beats were
accepted. Packets of different leaves have no defined order.

Lane link (``pktz_top`` to ``pktz_lane``)
-----------------------------------------

Each lane has the ports below. Every ``dq_``, ``cap_`` and ``cfg_`` port is
registered on both sides with only wire between the registers. ``lane_rst``
comes from a top register that is set asynchronously and enters lane stages
that are set asynchronously too. The symbol outputs leave the lane's east
edge and reach the block's ports through wire and port buffers only.

.. list-table::
   :header-rows: 1

   * - port
     - dir (lane)
     - width
     - clock
     - description
   * - ``clk_line``
     - in
     - 1
     -
     - line clock, west edge
   * - ``lane_rst``
     - in
     - 1
     - async set, clk_line release
     - line reset, active high; rises as soon as the top's synchronized line
       reset asserts, falls at a ``clk_line`` edge one edge after it releases
   * - ``dq_valid``
     - in
     - 1
     - clk_qtr
     - one transfer this cycle
   * - ``dq_data``
     - in
     - 128
     - clk_qtr
     - one 16-byte word of a packet, byte 0 in bits [7:0]
   * - ``dq_bytes``
     - in
     - 5
     - clk_qtr
     - valid bytes of the word, 0 to 16, from byte 0 up
   * - ``dq_first``
     - in
     - 1
     - clk_qtr
     - first transfer of this packet to this lane
   * - ``dq_last``
     - in
     - 1
     - clk_qtr
     - last transfer of this packet to this lane
   * - ``cap_credit``
     - out
     - 1
     - clk_qtr
     - one FIFO entry was freed
   * - ``cap_idle``
     - out
     - 1
     - clk_qtr
     - the lane is disabled and drained
   * - ``cfg_enable``
     - in
     - 1
     - clk_qtr
     - group enable
   * - ``cfg_mod``
     - in
     - 2
     - static
     - modulation code
   * - ``cfg_width``
     - in
     - 2
     - static
     - group width code
   * - ``cfg_position``
     - in
     - 2
     - static
     - lane index within its group
   * - ``cfg_payload_words``
     - in
     - 12
     - static
     - FEC block payload, in 64-bit words, frame header included
   * - ``sym_label``, ``sym_valid``, ``sym_sof``
     - out
     - 32, 1, 1
     - clk_line
     - symbol labels, east edge; ``sym_valid`` and ``sym_sof`` are low from
       the rise of ``lane_rst``
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - scan_clk
     - the lane's own chains

"Static" ports change only while ``cap_idle`` is high.

Transfers
~~~~~~~~~

A packet of L bytes is cut into W = ceil(L/16) words. Word w holds packet bytes
16w to 16w+15. In a group of N lanes with base lane b, word w goes to lane
b + (w mod N). A granted cell is words 4c to 4c+3 of cell c, so each lane of the
group receives exactly 4/N transfers for every granted cell, on consecutive
``clk_qtr`` cycles, in word order. A transfer whose word lies beyond the packet
carries ``dq_bytes`` = 0. Such transfers only occur in the packet's last cell.

``dq_first`` marks each lane's first transfer of a packet (in its first cell),
and ``dq_last`` each lane's last transfer (in its last cell). A one-cell packet
of 20 bytes on a 4-lane group therefore gives lane b one transfer of 16 bytes,
lane b+1 one of 4 bytes, and lanes b+2 and b+3 one of 0 bytes, each with both
flags set.

Every transfer takes one entry of the lane's input FIFO of
``LANE_FIFO_WORDS`` entries, zero-byte ones included.

Credits
~~~~~~~

The top holds one credit counter per lane, set to ``LANE_FIFO_WORDS`` by the
line reset. A grant to a group takes 4/N credits from each of its lanes, and is
made only if every lane of the group has them. A lane raises ``cap_credit`` for
one ``clk_qtr`` cycle for every entry it removes from its FIFO. The counter
therefore never exceeds the FIFO's free entries, and a transfer never finds the
FIFO full.

The credit loop runs from the lane's ``cap_credit`` register to the first word
of the next granted cell in that lane's FIFO. It is at most 9 ``clk_qtr``
cycles; the specification gives its stages.

Group enable
~~~~~~~~~~~~

While ``cfg_enable`` is low and the lane is drained, ``sym_valid`` is low,
``sym_label`` and ``sym_sof`` are 0 and ``cap_idle`` is high. When
``cfg_enable`` is high and the lane has stopped, the lane starts a frame
(frame count 0). A lane that reports ``cap_idle`` when a ``GROUP_CFG`` write
enables its group starts its first frame no later than 4 ``clk_line`` cycles
after the write completes at ``hclk`` = 250 MHz, and 5 with ``hclk`` at the
``clk_qtr`` period, and can start before it completes.

A lane that no enabled group covers stays idle, apart from the lanes of a
disabled group while they finish its packet in flight. The lanes that a
narrowed group no longer covers are among them.

When ``cfg_enable`` falls, the lane sends all that its FIFO holds, then fills
the current frame with idle words to its end, then stops and raises
``cap_idle``. It stops only after 12 ``clk_qtr`` cycles in which
``cfg_enable`` is low, no transfer arrives and ``cap_credit`` stays low.

A lane never stops inside a share. If ``cfg_enable`` falls while a share is
open (its first part has been sent and its last transfer has not arrived) and
the FIFO is empty, the lane keeps sending frames of idle words for as long as
the rest of the share takes to arrive. It then sends the remaining parts and
the CRC word, fills the frame and stops. The top lowers a lane's
``cfg_enable`` only after the last transfer of its group's packet in flight,
so at the block's ports a disabled lane never waits with a share open. After
a write that clears the enable, ``cfg_enable`` of the group's lanes falls no
later than 4 ``clk_qtr`` cycles after the later of the write's completion and
the ``clk_qtr`` cycle in which the last transfer of the group's packet in
flight is at the lane ports.

Line format
-----------

Each lane sends a stream of 64-bit line words. Bit 0 of a word is sent first.

Frames
~~~~~~

A frame is ``cfg_payload_words`` (P) line words: the frame header, then P-1
payload words. P is 16 to 4,095, and a multiple of 3 in 8QAM. The stream of
parts, CRC words and idle words runs on through frame boundaries, so a part or
its CRC word can be split by a frame header.

.. list-table:: Frame header
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - ``16'hF628``
   * - [27:16]
     - pointer: index (1 to P-1) of the first part header or idle word in the
       frame, after the words that finish the previous frame's part; 0 if no
       header starts in the frame
   * - [29:28]
     - lane position within its group
   * - [31:30]
     - group width code: 0, 1, 2 for 1, 2, 4 lanes
   * - [47:32]
     - frame count, 0 in the first frame after enable, then +1 modulo 2^16
   * - [63:48]
     - 0

The pointer is known when the frame starts, because a part that has started
is always sent without a gap.

Packet shares
~~~~~~~~~~~~~

The bytes that a lane receives of one packet are its share. A share is sent
as one or more parts, then a CRC word:

- A part is a part header, then its data words, back to back. A part covers
  the share's words that are in the FIFO when the part header is sent, so it
  never waits for data.
- The data words of a share are its bytes in order, eight to a word, with zero
  bytes after the last byte to fill the last word.
- The CRC word follows the share's last part at once.
- Idle words (all zeros) may appear only between parts, and between a CRC word
  and the next part header.

.. list-table:: Part header
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - 1 (0 marks an idle word, which is all zeros)
   * - [1]
     - first part of the share
   * - [2]
     - last part of the share
   * - [15:3]
     - 0
   * - [31:16]
     - bytes in this part; ceil(bytes/8) data words follow
   * - [63:32]
     - 0

A part can hold 0 bytes. A share of zero bytes is one or more parts of 0 bytes,
the first with the first flag and the last with the last flag, then its CRC
word, which is 0.

The CRC word holds in bits [31:0] the CRC-32 of IEEE 802.3 (reflected
polynomial ``32'hEDB88320``, initial value all ones, result inverted) over the
share's data words as sent, eight bytes each, byte 0 of a word first and the
fill bytes included. Bits [63:32] are 0.

A receiver rebuilds a packet of a group of N lanes by taking 16 bytes in turn
from the shares of lanes b, b+1, ... b+N-1, starting again at b, and stopping
at each share's end.

Scrambler
~~~~~~~~~

The payload words of a frame are scrambled, and the frame header is not. Let
s(k) = 1 for 0 <= k < 31 and s(k) = s(k-31) XOR s(k-28) for k >= 31. Bit t of
payload word j (j = 1 to P-1) is XORed with s(64(j-1) + t). The sequence
restarts in every frame.

Symbol labels
~~~~~~~~~~~~~

Each ``clk_line`` cycle takes the next 4m bits of the line stream, where m is
4 (QPSK), 6 (8QAM) or 8 (16QAM). Label k (0 to 3) is bits [km+m-1:km] of those,
the first bit of the stream in label bit 0, and is sent in
``sym_label[8k+7:8k]`` with the bits above m at 0. In each label, bits
[m/2-1:0] are the X polarization's and bits [m-1:m/2] the Y polarization's
constellation index; the mapping of an index to a point is the modulator's.
``sym_sof`` is high in the cycle that carries bit 0 of a frame header.

Symbol timing is counted in ``clk_line`` edges from the alignment edge A of
the last line reset. Every lane's divided clocks rise at A+2j and A+4j, as the
top's do, so ``sym_sof`` is high only in a cycle that begins at an edge A+2j+1,
one edge after a rising edge of ``s_axis_aclk``. After a line reset a lane's
first frame starts in a cycle that begins at an edge A+4j+1, with
``sym_valid`` and ``sym_sof`` rising together, and in the same cycle for every
lane of a group. After a re-enable the lanes of a group start independently,
each when it has stopped, so their frames need not line up.

A lane sends 18, 27 or 36 Gb/s of labels.

Registers
---------

All registers are 32 bits wide. Accesses must be single words (``hsize`` = 2)
at aligned addresses. Every access takes wait states, because the configuration
lives in the ``clk_qtr`` domain and is reached through a synchronized request
and acknowledge.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``32'h504B_545A``
   * - ``0x004``
     - ``STATUS``
     - RO
     - [7:0] group g idle; [15:8] lane i idle (``cap_idle``). For a disabled
       group, width code 3 counts as one lane, and lanes past lane 7 are left
       out.
   * - ``0x010``
     - ``PKT_ACCEPTED``
     - RO
     - packets committed to a leaf queue, modulo 2^32
   * - ``0x014``
     - ``PKT_DROPPED``
     - RO
     - packets dropped at ingress or flushed from a queue, modulo 2^32
   * - ``0x018``
     - ``PKT_SENT``
     - RO
     - packets whose last cell was granted to a group, modulo 2^32
   * - ``0x01C``
     - ``FREE_CELLS``
     - RO
     - [9:0] cells in the free list, 0 to 512
   * - ``0x040 + 4g``
     - ``GROUP_CFG[g]``, g = 0 to 7
     - RW
     - [0] enable; [2:1] width code; [4:3] modulation code;
       [27:16] payload words. Width code 0, 1, 2: 1, 2, 4 lanes; modulation
       code 0, 1, 2: QPSK, 8QAM, 16QAM; code 3 is invalid in both.
   * - ``0x100 + 4l``
     - ``LEAF_CFG[l]``, l = 0 to 63
     - RW
     - [2:0] group; [15:4] quantum in bytes (0 disables the leaf);
       [25:16] cell limit

Every register resets to 0 on the line reset, ``ID`` aside. Counters count
only while the line logic is out of reset.

A group g of width N covers lanes g to g+N-1 and is valid only if g is a
multiple of N. A ``GROUP_CFG`` write completes with ERROR and has no effect if:

- it changes the width, modulation or payload while the group is not idle;
- it enables the group with an invalid base, a payload under 16 words, an 8QAM
  payload that is not a multiple of 3, or lanes that another group covers
  while that group is enabled or busy, or lanes that have not stopped since
  they carried another group's format.

A group is busy while the top serves one of its leaves or holds a cell granted
to it. A cell counts for the group that it was granted to alone, whichever
lanes carry it. A group is idle when it is disabled, not busy, and all its
lanes report ``cap_idle``. A write that only clears the enable bit
is always taken: the group finishes the packet in flight, grants nothing more,
its lanes drain to a frame end, and it becomes idle.

A ``LEAF_CFG`` write is always taken. A new group takes effect at the leaf's
next packet. Packets queued on a leaf whose quantum is 0 or whose group is
disabled are flushed after the packet in flight: their cells return to the free
list and each adds one to ``PKT_DROPPED``. A flush stops after the packet in
flight once the leaf's quantum is not 0 and its group is enabled again. The
packets still queued are then sent, so a disable followed at once by an enable
drops at most the packets flushed in between.

Writes to read-only registers are ignored with OKAY. Unmapped addresses, other
sizes and unaligned addresses complete with ERROR. An access whose address
phase comes while ``rst_line_n`` is low completes with ERROR. An access whose
address phase comes after the release of ``rst_line_n`` and before the
``clk_qtr`` logic has left reset, 8 ``clk_line`` cycles after the alignment
edge, may complete with ERROR and no effect; every later access completes
normally.

An access that overlaps a line reset ends with ERROR and no effect, or with
OKAY and the access made after the reset. The exception is a line reset that
asserts within the last three ``hclk`` cycles of the transfer (12 ns at
250 MHz), which can leave an access made before it answered OKAY.

While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` low from
the first ``hclk`` edge, and no transfer is taken. A transfer sampled at the first ``hclk`` edge at which ``hresetn`` is high, or
later, is answered by the rules above, whichever reset is released first.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - commit and departure of one leaf in one cycle
     - applied in the order commit, then departure; neither is lost
   * - cell freed and cell taken in one cycle
     - both take effect; the freed cell can be taken again from the next cycle
   * - two grants in one ``clk_qtr`` cycle
     - always to two different groups; their order is free
   * - AHB write of a leaf's configuration during its traffic
     - takes effect at the leaf's next packet selection or next first beat
   * - ``GROUP_CFG`` format change mid-packet
     - ERROR, no effect
   * - beat at the first ``s_axis_aclk`` edge after ``rst_line_n`` asserts
     - transferred, and lost with the packet that the reset discards
   * - first beat after line reset
     - accepted when ``s_axis_tready`` is high; a free cell is available at once
   * - AHB transfer while ``hresetn`` is low
     - not taken; ``ahb_hreadyout`` high, ``ahb_hresp`` low
   * - first AHB access after ``hresetn``
     - taken from the first ``hclk`` edge at which ``hresetn`` is high; waits
       until the line side's acknowledge is low, then proceeds normally
   * - AHB write in flight at ``hresetn``
     - may or may not take effect, and never takes effect twice
   * - AHB access during a line reset
     - ERROR
   * - AHB access that overlaps a line reset
     - ERROR with no effect, or OKAY with the access made after the reset,
       but for the last three ``hclk`` cycles of the transfer (Registers)
