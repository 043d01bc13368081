Specification
=============

tarawera-pktz is the downstream packetizer for eight subcarriers of a
point-to-multipoint coherent hub DSP, and the hub carries two of them. It takes
Ethernet packets for up to 64 leaves from a 512-bit AXI4-Stream, stores them as
64-byte cells in a shared buffer of 512 cells and queues them per leaf. A
deficit round-robin scheduler grants cells to subcarrier groups of 1, 2 or 4
bonded lanes, and grants a cell only when every lane of the group has room for
its share. Each lane wraps its share of every packet in part headers and a
CRC-32, cuts the stream into frames sized to the group's FEC block payload,
scrambles them and sends four symbol labels of 4, 6 or 8 bits every
``clk_line`` cycle. The block is built in ASAP7 for 1.125 GHz at the SS corner
(0.63 V, 100 C) as two hardened levels: the lane (``pktz_lane``), placed eight
times, and the top (``pktz_top``).

This document refines the implementation plan and takes precedence over it.
What is seen at the ports and registers is specified in :doc:`interface`, and
the signals between the top's units in :doc:`units`. The RTL, constraints and
layout scripts are being written. Layout figures below are planned until a
recorded run measures them.

Data flow and units
-------------------

One 512-bit beat is one cell. The ingress decides at the first beat whether a
packet is kept, the enqueue writes each beat to a free cell and links the
cells, and the packet is committed to its leaf's queue after its last beat
(store and forward). The scheduler picks a leaf for each group and grants one
cell at a time. The dequeue reads the cell, stages it per lane and sends each
lane one 128-bit word per ``clk_qtr`` cycle. The lane buffers the words, builds
its line stream and packs it into labels.

.. list-table:: Top units, in data-flow order
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - ``u_clkrst``
     - ``pktz_clkrst``
     - ``clk_line``
     - divider clock gates and their counter, scan clock muxes, reset
       synchronizers
   * - ``u_ingress``
     - ``pktz_ingress``
     - ``clk_half``
     - port registers, drop decisions, ``s_axis_phase``
   * - ``u_enqueue``
     - ``pktz_enqueue``
     - ``clk_half``
     - one free cell per beat, cell and link writes, commit
   * - ``u_cellbuf``
     - ``pktz_cellbuf``
     - ``clk_line``, ``clk_half``
     - eight 256x128 macros in two banks, one 512-bit write and one read per
       ``clk_half`` cycle
   * - ``u_freelist``
     - ``pktz_freelist``
     - ``clk_half``
     - free-cell FIFO in one 128x64 macro, counter for each cell's first use
   * - ``u_linkmem``
     - ``pktz_linkmem``
     - ``clk_line``
     - link table in one 128x64 macro, write slots A and B
   * - ``u_queue``
     - ``pktz_queue``
     - ``clk_line``
     - per-leaf queue state in two 64x64 macros, per-leaf cell counts
   * - ``u_sched``
     - ``pktz_sched``
     - ``clk_qtr``
     - deficit round-robin, two grants per cycle, lane credits
   * - ``u_dequeue``
     - ``pktz_dequeue``
     - ``clk_qtr``, ``clk_half``
     - buffer reads, link walk, cell release, discard path, staging and lane
       port registers
   * - ``u_regs``
     - ``pktz_regs``
     - ``hclk``, ``clk_qtr``
     - AHB-Lite slave, configuration registers

.. list-table:: Lane units, west to east
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - ``u_clkrst``
     - ``lane_clkrst``
     - ``clk_line``
     - the lane's own dividers and scan clock muxes, reset from the top
   * - ``u_infifo``
     - ``lane_infifo``
     - ``clk_qtr`` in, ``clk_half`` out
     - ``LANE_FIFO_WORDS`` x 128-bit FIFO in flops, one credit per entry freed
   * - ``u_encap``
     - ``lane_encap``
     - ``clk_half``
     - part headers and CRC word on a 64-bit datapath
   * - ``u_framer``
     - ``lane_framer``
     - ``clk_half``
     - frame header, frame length, idle words
   * - ``u_scrambler``
     - ``lane_scrambler``
     - ``clk_half``
     - 64-bit frame-synchronous scrambler
   * - ``u_packer``
     - ``lane_packer``
     - ``clk_half`` to ``clk_line``
     - four labels of 4, 6 or 8 bits per ``clk_line`` cycle

The top's units are described in :doc:`top_units` and the lane's in
:doc:`lane`. The queue manager, scheduler and dequeue pipelines are given cycle
by cycle in :doc:`queue_pipeline`.

A group of N lanes (1, 2 or 4) starts at a lane index that is a multiple of N.
Word w of a packet goes to lane b + (w mod N), so every lane of the group
receives 4/N words of each granted cell, zero-byte words included. A group
serves one packet at a time and takes at most one grant every 4/N ``clk_qtr``
cycles, which is the rate at which its lane ports empty a staging register.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - source
     - logic
   * - ``clk_line``
     - 1.125 GHz
     - 0.8889 ns
     - port, middle of the east edge
     - buffer macros and their registers, queue and link tables, label output
   * - ``clk_half``
     - 562.5 MHz
     - 1.7778 ns
     - clock gate on ``clk_line`` at each level
     - ingress, enqueue, free list, lane framing
   * - ``clk_qtr``
     - 281.25 MHz
     - 3.5556 ns
     - clock gate on ``clk_line`` at each level
     - scheduler, configuration, lane input
   * - ``hclk``
     - 250 MHz
     - 4.0 ns
     - port, north edge
     - AHB transfer in flight
   * - ``scan_clk``
     - 100 MHz
     - 10 ns
     - port, north edge
     - every flop in shift

The three line clocks are synchronous and their rising edges coincide. Paths
between them are timed as ordinary paths between generated clocks, and a
multicycle path is allowed only on a named enable with a written reason in the
constraints. ``hclk`` is asynchronous to the line clocks and meets them only in
the request and acknowledge synchronizers of ``pktz_regs`` and in the reset
synchronizers. The lane has no ``hclk``.

The ingress port runs on ``clk_half``, which exists only inside the block. The
host finds its phase from ``s_axis_phase``, a ``clk_half`` register that
toggles every cycle. How the host can use it across corners is still open
(S2 in :doc:`design_review`).

There are two modes, each with its own constraints at each level. In ``func``
the four functional clocks run. In ``shift`` the muxes at the ``clk_line`` and
``hclk`` roots select ``scan_clk`` and ``test_mode`` forces the divider gates
open, so every flop, the divider counters included, is clocked by
``scan_clk``. Every port budget in ``shift`` is 4.0 ns against ``scan_clk``.

Setup uncertainty is 27 ps (100 ps on ``hclk``) and hold uncertainty 8 ps. We
apply 5% OCV to cells and nets and 10% to the SRAMs, which have a typical view
only, so every figure on a macro path is an estimate.

Resets
------

``rst_line_n`` resets the logic of the three line clocks at both levels, and
``hresetn`` resets the AHB side. Each is asserted asynchronously and released
synchronously. Every flop other than a synchronizer has a synchronous reset or
none, because the ASAP7 scan flops have no asynchronous reset. The divider
counters run on through a line reset, so the divided clocks keep ticking and
every synchronous reset acts.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - item
     - ``rst_line_n`` alone
     - ``hresetn`` alone
   * - ``s_axis_tready``
     - low from the ``clk_line`` cycle in which the reset is synchronized
     - unchanged
   * - ``s_axis_phase``
     - 0, then 1 in the first ``clk_half`` cycle after reset
     - unchanged
   * - lanes and symbol ports
     - ``sym_valid`` low at once, frames in progress are cut off
     - unchanged
   * - buffer, queues, free list
     - emptied, all 512 cells free and the first handed out in the first
       cycle after reset
     - unchanged
   * - configuration and counters
     - all 0 (``ID`` aside), so every group and leaf is disabled
     - unchanged
   * - lane credits
     - set to ``LANE_FIFO_WORDS``
     - unchanged
   * - AHB access
     - completes with ERROR while the line logic is in reset
     - no transfer is taken. A write in flight may or may not take effect,
       and never takes effect twice.
   * - after release
     - the next accepted beat starts a packet
     - no request starts until the synchronized acknowledge is low

The release of ``rst_line_n`` reloads all nine divider counters, the top's and
the eight lanes', on one ``clk_line`` edge (the alignment edge). The top's
synchronized reset reaches its own counter and each lane's counter through the
same number of ``clk_line`` stages. The ``clk_line`` logic leaves reset at the
alignment edge, the ``clk_half`` logic two ``clk_half`` cycles later and the
``clk_qtr`` logic two ``clk_qtr`` cycles later, at both levels.

A line reset in mid-traffic loses every stored packet without counting it,
because the counters are reset too. Until the registers are written again
every packet is dropped and counted in ``PKT_DROPPED``. The host must restart
its stream at a packet boundary.

After scan shift every flop holds shifted data. A line reset must be applied
before functional traffic, and an AHB reset before the first register access.

Line format
-----------

Each lane sends a stream of 64-bit line words cut into frames of
``cfg_payload_words`` words, the first of which is an unscrambled frame header.
A packet's bytes on one lane form its share, which is sent as one or more parts
and a CRC word. Idle words (all zeros) are sent only outside parts, and never
between a share's last part and its CRC word. The frame header points to the
first part header or idle word after the words that finish the previous
frame's part. Frames, parts, the CRC, the scrambler and the
label order are specified in the Line format section of :doc:`interface`. The
lane's implementation of them is in :doc:`lane`.

Floorplan and clocking
----------------------

Lane
~~~~

The plan put the lane core at about 4,500 um2 and 136 x 34 um, from the
estimate under Sizes and margins. The first synthesis gave 6,365 cells, so the
outline is 97.5 x 25.9 um (96 rows of 0.27 um), 62% utilization at the
floorplan and an aspect of 3.8:1. Repairs and hold buffers bring the routed
lane to 71% (run ``lane-signoff``). Data enters on the west edge and leaves on the east, in the unit
order of the table above. Signals route on M1 to M6.

Top
~~~

The top die is 210.1 um wide and 370.4 um tall, narrower than the plan's
270 um because the lane is.

- The eight lanes stand in one column on the east edge, lane 0 at the north,
  with plain channels of at most 10 um between them.
- West of the lanes a strip holds the staging registers and the lane port
  registers, along the lanes' west faces.
- West of the strip the eight buffer macros (16.7 x 84 um each) stand in two
  columns of four, bank 0 and bank 1, facing a shared channel. Bank 0 is
  mirrored so that both banks' pins face the channel. Slice s of both banks
  sits at the same height, so its bank select and read register stay local.
- West of the macros sit the ingress, the enqueue and the free-list and link
  macros (8.4 x 33.6 um). The scheduler, the queue manager and their two
  64x64 macros (8.4 x 28 um) sit at the north end of this region, near the AHB
  pins.
- Signals route on M1 to M7.

.. list-table:: Pin sides
   :header-rows: 1

   * - level
     - edge
     - ports
   * - top
     - west
     - ``s_axis_*``
   * - top
     - east
     - ``sym_label``, ``sym_valid``, ``sym_sof``, each lane's bits beside
       its lane, and ``clk_line`` and ``rst_line_n`` in the channel between
       lanes 3 and 4
   * - top
     - north
     - ``ahb_*``, ``hclk``, ``hresetn``, ``scan_clk``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
   * - lane
     - west
     - ``clk_line``, ``lane_rst``, ``dq_*``, ``cap_*``, ``cfg_*``, scan and
       ``test_mode``
   * - lane
     - east
     - ``sym_label``, ``sym_valid``, ``sym_sof``

Every lane port is registered on both sides with only wire between the
registers, so a boundary path fits one ``clk_line`` period even where a timing
view loses the divided clock's period.

Clock trees
~~~~~~~~~~~

The plan for both levels:

- The root of ``clk_line`` is the scan clock mux ``u_clkrst/u_mux_line``, and
  the root of ``hclk`` is ``u_clkrst/u_mux_hclk``.
- The dividers ``u_clkrst/u_icg_half`` and ``u_clkrst/u_icg_qtr`` are clock
  gates on ``clk_line``, enabled every second and fourth cycle by a two-bit
  counter. Their outputs carry generated clocks, and the divided trees are
  branches of the one ``clk_line`` tree. Their offset to ``clk_line`` is then
  the gate delay, and one balance serves all three clocks.
- The top's tree takes each lane's ``clk_line`` pin as a sink with the latency
  of the lane's timing view, so that the lane's registers are clocked at the
  top's arrival.
- The lane's insertion is set so that its divided-minus-``clk_line`` offset
  equals the top's. The boundary is held within 25 ps at FF, and hold buffers
  on boundary paths go on the top side.

The clock tree script measures these targets over top and lanes together:

- skew within each clock at most 100 ps
- insertion from the top's ``clk_line`` port at most 595 ps on ``clk_line``
  and 714 ps on the divided clocks
- each divided clock's arrival at the lane boundary registers within 100 ps of
  the top's

The flat timing script checks the boundary paths across both levels.

Power grid
----------

The lane's grid ends in M6 straps, which are its supply pins. The top's grid
runs M7 straps over the lane column, joined to the lanes' M6 straps, and feeds
its own cells and macros below M7.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The lane has 0.8% and the top 2.0%, which leaves 0.2%
unassigned. At 0.63 V that is 5.0 mV in the lane and 12.6 mV at the top. The
macros are counted at 3 mW per 256x128, 1 mW per 128x64 and 0.5 mW per 64x64,
27 mW at the top in all.

Scan
----

Scan uses mux-D scan flops (ASAP7 SDFH). Their QN output inverts the chain,
which the stitching accounts for. Chains are stitched by location after the
first global placement, with at most 2,000 flops a chain. The top has 8 chains
(``scan_in`` and ``scan_out`` bits 0 to 7) and each lane 3 chains on its own
ports, which the top brings out as bits 8+3i to 10+3i, so that each level can
be flushed alone. That gives room for 16,000 flops at the top and 6,000 in
each lane. The first synthesis has 12,632 flops at the top and 2,608 in a
lane, and the placed chains hold at most 1,791. Scan outputs are tied low in the RTL until the
chains are stitched.

Sizes and margins
-----------------

Rates and memories
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - buffer bandwidth, each way
     - 512 bits per ``clk_half`` cycle x 562.5 MHz
     - 288 Gb/s
   * - lane rate, QPSK / 8QAM / 16QAM
     - 4 labels x 4 / 6 / 8 bits x 1.125 GHz
     - 18 / 27 / 36 Gb/s
   * - lane port rate
     - 128 bits per ``clk_qtr`` cycle x 281.25 MHz
     - 36 Gb/s, one 16QAM lane
   * - grants
     - 2 cells x 512 bits per ``clk_qtr`` cycle
     - 288 Gb/s, eight 16QAM lanes
   * - cells
     - 8 macros x 256 rows x 128 bits / 512 bits
     - 512 (9-bit cell number)
   * - link table and free FIFO
     - 512 entries x 16 bits = 128 words x 64 bits
     - one 128x64 macro each
   * - 8QAM payload
     - a frame is 64P / 24 = 8P/3 ``clk_line`` cycles
     - P a multiple of 3

Length encoding
~~~~~~~~~~~~~~~

A packet of 1 to 8,192 bytes takes 1 to 128 cells. Its length is held in two
link entries. The entry that links it into its queue has a one-cell flag and
the last cell's byte count less one (6 bits, 0 to 63). The first cell's entry,
written at the packet's last cell, has the cell count less one (7 bits, 0 to
127). The length is 64 x (cells less one) + (last bytes less one) + 1, from 1
to 127 x 64 + 64 = 8,192 bytes. A 1-byte and a 129-byte packet differ in the
flag and the cell count.

Credit loop and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

The credit loop runs from a lane's ``cap_credit`` register to the first word of
the next granted cell in that lane's FIFO. It is planned at 7 ``clk_qtr``
cycles, one stage each, and bounded at 9.

.. list-table::
   :header-rows: 1

   * - stage
     - register or action
   * - 1
     - lane ``cap_credit`` register
   * - 2
     - top input register
   * - 3
     - credit update and grant, in one cycle
   * - 4
     - buffer read, request in the first ``clk_half`` cycle and data in the
       second
   * - 5
     - read register to staging register and top output register
   * - 6
     - lane input register
   * - 7
     - FIFO write

A single-lane 16QAM group drains at most one 128-bit word per ``clk_qtr``
cycle and needs one 4-word grant every 4 cycles. A freed entry can be refilled
only 7 cycles after it is reported, and up to 3 credits can wait because a
grant takes 4 at once. The FIFO must therefore hold 7 + 3 = 10 words to
sustain 36 Gb/s. In a group of N lanes the term is 4/N - 1, so 2-lane and
4-lane groups need 8 and 7 words.

The plan took 12 words, and the range is 10 to 14. The first synthesis set
the depth to 14, the value that brings the block nearest its planned size
(see Outlines and cell counts). Beyond the minimum, 14 words leave 4 spare
words, which cover a grant late by 4 ``clk_qtr`` cycles at 16QAM, about 5.3
at 8QAM and 8 at QPSK without a gap in the lane's output. At the 9-cycle bound
14 words still leave 2 spare. Depth sets how long
a lane covers a scheduler gap, not the throughput. A late grant never puts an
idle word inside a part (see Changes from the plan).

Queue table slots
~~~~~~~~~~~~~~~~~

At full rate with 64-byte packets the top commits one packet and departs one
packet every ``clk_half`` cycle (one cell in at 288 Gb/s, two grants per
``clk_qtr`` cycle). The queue and scheduler tables are 1R1W macros on
``clk_line``, which gives two read slots and two write slots per ``clk_half``
cycle. A commit takes one read and one write. A departure needs no table read
because the group holds its leaf in registers, so the second read slot serves
leaf selection and the second write slot the group's check-in. The link table
has two fixed write slots per ``clk_half`` cycle, A for the enqueue and B for
the queue manager. :doc:`queue_pipeline` gives the slots cycle by cycle.

Buffer read
~~~~~~~~~~~

The read is issued on the ``clk_line`` edge in the middle of a ``clk_half``
cycle and lands in the ``clk_half`` read data register one ``clk_line`` period
later. The macro's clock-to-output is 218 ps, or 240 ps with the 10% derate.
Of the 889 - 27 = 862 ps available, 622 ps remain for the 2:1 bank select, the
wire from the slice to its read register, that register's setup and the clock
skew between the macro and the register. Because both banks' slice s sits at
one height, the wire stays within the shared channel. This figure rests on the
macro's typical view and is an estimate.

Hold at the lane boundary
~~~~~~~~~~~~~~~~~~~~~~~~~

A boundary path is a flop, wire and a flop. At FF a scan flop's clock-to-output
is about 35 to 50 ps and its hold requirement within about 10 ps of zero, so
after the 8 ps hold uncertainty about 40 ps of hold slack remains at zero skew.
The 25 ps allowed between the levels comes out of it, and any path left short
is fixed with hold buffers on the top side.

Outlines and cell counts
~~~~~~~~~~~~~~~~~~~~~~~~

A lane of about 20,000 cells at an average of 0.14 um2 a cell (a scan flop is
0.36 um2, a two-input NAND 0.06 um2) takes about 2,800 um2 of cells, or 4,500
um2 of core at 62%. At 4:1 that is about 136 x 34 um. The estimate is fixed
from the first synthesis and will be updated then.

The top's height is set by the lane column, 8 x 34 + 7 x 10 = 342 um plus the
core margin, about 370 um. Its width is the lane (136 um), the staging strip,
two macro columns (2 x 16.7 um) with their shared channel, and the west logic,
about 270 um. The buffer macro columns are 4 x 84 = 336 um tall and fit
beside the lane column.

The block is planned at 8 x 20,000 + 16,000 = 176,000 placed cells. The top's
named registers (8 x 512 staging bits, the lane port registers, the 512-bit
read register, the ingress registers and the configuration) and their selects
come to about 13,000 cells, so the top is re-estimated at about 22,000 and the
block at about 182,000. Each FIFO word is about 1,600 cells over the eight
lanes (128 flops and their share of the read select in each). The first
synthesis reports the total against 176,000 and sets ``LANE_FIFO_WORDS``
within 10 to 14 to bring it nearest.

The first synthesis (run ``synth-1``) gave 6,365 cells a lane at 14 words and
57,969 at the top, 108,889 in all. The lane is a third of its estimate, since
its datapath is 64 bits wide, and the top is 2.6 times its estimate, since on
ASAP7 each of its 12,632 registers costs a flop, an inverter and an enable
multiplexer. No depth in the range reaches 176,000, so the depth is 14.

Changes from the plan
---------------------

- Idle fill. The plan filled with idle when the FIFO ran dry, which a late
  grant could place inside packet data, and it sent the share length with the
  first word. A share is now sent as parts, each of which covers only the
  bytes already in the FIFO and gives their count in its header, so a part
  never runs dry. Idle words are all zeros and allowed only outside parts.
- Frame header pointer. The plan pointed to the first length header starting
  in the frame, which may not be known when the header is sent. The pointer
  now gives the first header of either kind, part header or idle word, after
  the words carried over from the previous frame's part. It is known at frame
  start because a started part is sent without a gap.
- Link table writes. The plan shared one write port through a short queue. The
  enqueue and the queue manager now write in two fixed ``clk_line`` slots, and
  link reads are compared with the writes in flight and forwarded from them,
  so there is no write queue and no read of a link that is still waiting to
  be written.
- Leaf selection. The plan had no table slot for leaf selection or deficit
  updates. Each group now holds the leaf it serves in registers (checked out)
  and writes it back at check-in, so departures need no table read and the
  read slot serves leaf selection. The deficit may go negative, so no length
  is needed before the first grant.
- Disabled leaves. Packets already queued on a leaf whose quantum is 0 or
  whose group is disabled are flushed through the discard path and counted as
  dropped, instead of holding their cells.
- Leaf cell counts. The per-leaf queued-cell counts are kept in flops (64 x 10
  bits) instead of the scheduler table, because the ingress needs the leaf's
  count at every first beat.
