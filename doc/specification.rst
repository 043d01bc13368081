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

What is seen at the ports and registers is specified in :doc:`interface`, and
the signals between the top's units in :doc:`units`.

The RTL is frozen at commit f1aada7. Any later change to it needs a reason from
a report, a review or a failing test, named in its commit message.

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
     - port registers, ``s_axis_tready``, drop decisions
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
     - per-leaf queue state in two 64x64 macros, per-leaf cell counts in
       flops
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

A packet that is dropped after some of its cells were written is committed to
the discard queue, which the dequeue drains without sending, so its cells
return to the free list by the normal release path. Packets already queued on
a leaf whose quantum is 0 or whose group is disabled are flushed through the
same path and counted as dropped, so a disabled leaf never holds cells (S6 in
:doc:`design_review`). The flush stops once the leaf is live again. The
discard path returns one cell per two ``clk_half`` cycles while the release
port is free of sent cells, half the rate at which the ingress takes cells.

The queue manager keeps each leaf's queued-cell count (64 x 10 bits) in flops
rather than in the scheduler table, because the ingress reads the count of the
packet's leaf at every first beat.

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
   * - ``s_axis_aclk``
     - 562.5 MHz
     - 1.7778 ns
     - the top's ``clk_half``, forwarded to an output on the west edge
     - the host's side of the AXI4-Stream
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

There are two modes, each with its own constraints at each level. In ``func``
the four functional clocks run. In ``shift`` the muxes at the ``clk_line`` and
``hclk`` roots select ``scan_clk`` and ``test_mode`` forces the divider gates
open, so every flop, the divider counters included, is clocked by
``scan_clk``. Every port budget in ``shift`` is 4.0 ns against ``scan_clk``.

Setup uncertainty is 27 ps (100 ps on ``hclk``) and hold uncertainty 8 ps. We
apply 5% OCV to cells and nets and 10% to the SRAMs, which have a typical view
only, so every figure on a macro path is an estimate.

Ingress clock
~~~~~~~~~~~~~

The AXI4-Stream runs on ``clk_half``, which exists only inside the block, so
the block forwards it to the host as ``s_axis_aclk``. The port sits on the west
edge in the middle of the AXI4-Stream pins. The top assigns it straight from
``clk_half`` (``assign s_axis_aclk = clk_half``) with no functional logic on
it, and the layout drives it from the branch of the ``clk_half`` tree that
clocks the ingress port registers, through delay buffers that make its edge at
the pin no earlier than the clock of the latest of those registers at SS and
FF. The host clocks the stream from it, and every other ``s_axis_`` port is
timed against it at the pin.

Because the divider is a clock gate on ``clk_line``, the high phase of
``s_axis_aclk`` is the high phase of ``clk_line``, and a period is two
``clk_line`` periods. It keeps toggling through a line reset, since the
dividers run on. The divider counters are loaded with 0 at the alignment edge
(see Resets). The divide-by-2 gate opens on odd counts and the load value is
even, so the load never shortens a phase. When the counter's bit 0 is 0 at
that edge, that is, when the alignment edge is the middle edge of a
``clk_half`` cycle, one low phase is one ``clk_line`` period longer. Otherwise
no edge moves. A bench case releases the line reset at each divider phase and
checks every high and low phase (D4 in :doc:`design_review`). An ``hresetn``
alone does not touch the clock.

In ``shift`` the clock mux selects ``scan_clk`` and ``test_mode`` holds the
divider gate open, so ``s_axis_aclk`` carries ``scan_clk`` and the shift
budgets apply to the ``s_axis_`` ports.

Port budgets
~~~~~~~~~~~~

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - ports
     - edge
     - counted from
     - budget
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tkeep``,
       ``s_axis_tlast``, ``s_axis_tuser`` (in)
     - west
     - rising edge of ``s_axis_aclk`` at its pin
     - valid at most 889 ps after the edge, may change at once after it
   * - ``s_axis_tready`` (out)
     - west
     - rising edge of ``s_axis_aclk`` at its pin
     - needed 889 ps before the next edge, may change at once after it
   * - ``sym_label``, ``sym_valid``, ``sym_sof`` (out)
     - east, beside each lane
     - mean ``clk_line`` arrival at the block's registers
     - 356 ps
   * - ``ahb_*`` (in and out)
     - north
     - mean ``hclk`` arrival at the block's registers
     - 2.0 ns

A budget counted from the mean clock arrival at the registers leaves the
insertion delay out, because the chip's tree balances the block's clock pin to
that arrival. The 356 ps of the symbol outputs therefore does not contain the
``clk_line`` insertion, whose limits stand on their own (D1 in
:doc:`design_review`). The ingress budget instead counts from the edge at the
block's pin, so its 889 ps holds the clock's flight to the host, the host's own tree
and clock-to-output, and the data's flight back (D3). :doc:`integration` gives
the input slack that the ingress registers leave. The margins inside the block
are derived under Sizes and margins.

Resets
------

``rst_line_n`` resets the logic of the three line clocks at both levels, and
``hresetn`` resets the AHB side. Each is asserted asynchronously and released
synchronously, ``rst_line_n`` with ``clk_line`` and ``hresetn`` with ``hclk``.
Every flop other than the reset synchronizers and the
asynchronously set reset stages named below has a synchronous reset or none,
because the ASAP7 scan flops have no asynchronous reset. The divider counters
run on through a line reset, so the divided clocks keep ticking and every
synchronous reset acts.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - item
     - ``rst_line_n`` alone
     - ``hresetn`` alone
   * - ``s_axis_tready``
     - falls at the first ``clk_half`` edge after ``rst_line_n`` asserts; a
       beat transferred on that edge belongs to the packet that the reset
       discards; rises once the ``clk_half`` reset has ended
     - unchanged
   * - ``s_axis_aclk``
     - keeps toggling; at the alignment edge one low phase can be one
       ``clk_line`` period longer, and no phase is shorter
     - unchanged
   * - lanes and symbol ports
     - ``sym_valid`` and ``sym_sof`` low from the ``clk_line`` cycle in which
       ``rst_line_n`` asserts; frames in progress are cut off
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
     - completes with ERROR while ``rst_line_n`` is low; :doc:`interface`,
       Registers, gives the accesses after its release
     - ``ahb_hreadyout`` high and ``ahb_hresp`` low from the first ``hclk``
       edge, and no transfer is taken. A write in flight may or may not take
       effect, and never takes effect twice.
   * - after release
     - the next accepted beat starts a packet
     - a transfer from the first ``hclk`` edge at which ``hresetn`` is high is
       taken and answered normally, whichever reset is released first; no
       request starts until the synchronized acknowledge is low

``s_axis_tready`` is a ``clk_half`` register, cleared by the synchronized line
reset, so it changes only at rising edges of ``s_axis_aclk`` and never inside
the host's sampling window (D6).

``rst_line_n`` goes through the top's eight-stage reset synchronizer to
``line_in_reset``, which asserts at once. It sets two stages at the top at once:
``lane_rst``, which goes to every lane, and its alignment copy ``align_rst``.
Each lane takes ``lane_rst`` through two asynchronously set, synchronously
released stages of its own: ``reset_input``, which gives the alignment edge,
and a copy, ``symbols_off``, which holds ``sym_valid`` and ``sym_sof`` low at
the lane's east pins. The assertion of the reset thus passes from
``rst_line_n`` to the symbol flags through set inputs alone, with no clock edge, and the flags drop in the
``clk_line`` cycle in which ``rst_line_n`` asserts (D5).

The release passes the matched stages one ``clk_line`` edge at a time. If
``line_in_reset`` falls at edge E, ``lane_rst`` falls at E+1, and the lanes'
``reset_input`` and the top's ``align_rst`` fall together at E+2, the
alignment edge. There all nine divider counters, the top's and the eight
lanes', are loaded with 0. The ``clk_line`` logic leaves reset at the
alignment edge, the ``clk_half`` logic two ``clk_half`` cycles later and the
``clk_qtr`` logic two ``clk_qtr`` cycles later, at both levels.

A line reset in mid-traffic loses every stored packet without counting it,
because the counters are reset too. Until the registers are written again
every packet is dropped and counted in ``PKT_DROPPED``. The host must restart
its stream at a packet boundary.

After scan shift every flop holds shifted data. A line reset must be applied
before functional traffic, and an AHB reset before the first register access.

Reads of unreset storage
~~~~~~~~~~~~~~~~~~~~~~~~

No reset writes the twelve macros, and most data registers have no reset, so
they hold random values after power-up and what they held before after a line
reset. One rule covers every read of them:

- No read of an entry of a memory or of an unreset register array reaches a
  grant, pointer, count, credit or output unless the entry has been written
  since the last reset of its domain, or a reset flop replaces the read by the
  reset value.

The two tables list every such read at both levels, what guards it and the
RTL lines that show the guard. They come from a line-by-line reading of all 26
RTL files at commit 7859f85, which we read in full: the eleven files of the
top, the seven of the lane, and the eight that both share (package, wrappers
and synchronizers). Line numbers are those of that commit, except in the four
rows marked 2788869 (AHB command and response, drain walker, staging and lane
port registers, ``set_config_ok``), which we read again at commit 2788869, the
last commit that changes the RTL, for the changes to ``pktz_regs``,
``pktz_dequeue`` and ``pktz_queue`` since. No
simulation was run for the tables. Data registers of a pipeline stage that act
only under the stage's reset valid bit are grouped in one row per unit.

.. list-table:: Reads of unreset storage in ``pktz_top``
   :header-rows: 1
   :widths: 22 18 40 20

   * - storage
     - read
     - guard
     - RTL lines
   * - cell buffer, ``pktz_cellbuf`` ``u_bank0_slice0`` to
       ``u_bank1_slice3`` (eight 256x128)
     - cell read to ``rd_data``, then staging and the lane ports
     - A cell is read only for a grant to a walker that took a packet from an
       active set (``walk_active``, ``packet_ready``), and every cell of a
       packet committed since the reset was written at its beat. ``rd_data``
       is used only under ``stage_data.valid``. ``read_bank`` has no reset and
       is set by every read. The macro enables are reset by ``rst_line``.
     - ``pktz_enqueue`` 43-46; ``pktz_dequeue`` 304, 319-328, 352-353, 566;
       ``pktz_cellbuf`` 32-40, 54-58, 138-142
   * - free-cell store, ``pktz_freelist`` ``u_store`` (128x64)
     - refill of the ready queue, then ``free_cell``
     - A refill from the store needs ``store_count`` above 0, and
       ``store_write``, ``store_read`` and ``store_count`` are reset to 0
       together, so only slots written since the reset are read. A slot is
       written in the cycle after its release, when the ready queue is full
       and no refill is made (``no_read_of_written_slot``).
     - ``pktz_freelist`` 59-65, 102-124, 143-152, 166-169
   * - ready queue, ``pktz_freelist`` ``ready_cell`` (4 x 9 bits)
     - ``free_cell`` to the enqueue
     - Reset to cells 0 to 3 with ``ready_count`` at 4. Only entry 0 is read,
       and only with ``free_valid`` (``ready_count`` above 0), which every
       kept beat needs.
     - ``pktz_freelist`` 76-99; ``pktz_ingress`` 95, 98, 101
   * - link table, ``pktz_linkmem`` ``u_store`` (128x64)
     - send and drain reads: next cell, cell count, next packet's head
     - A walker reads the links of its packet's cells c0 to ck-1, which the
       enqueue wrote through slot A before the commit, and the link of ck only
       on ``successor_read``. That needs a count above 1, which only a commit
       that has requested the slot B write can give. Writes not yet in the
       macro are forwarded, each under its reset valid bit. Read data is used
       only under ``result_valid`` and in ``DRAIN_DATA``.
     - ``pktz_enqueue`` 113-127; ``pktz_queue`` 584-592, 657;
       ``pktz_dequeue`` 237-248, 265-276, 404-431; ``pktz_linkmem`` 58-69,
       106-120, 139-151
   * - queue table, ``pktz_queue`` ``u_queue_table`` (64x64)
     - commit and checkout reads: head, tail, packet count
     - The entry counts only while the leaf's ``leaf_queued`` bit is high, and
       reads as 0 otherwise. ``leaf_queued`` is reset. A commit sets it and
       either registers its table write in the same edge or goes to the set
       that owns the leaf, which writes the table at its check-in before the
       leaf is free. A check-in with packets sets it and registers its write.
       Writes not yet in the macro are forwarded.
     - ``pktz_queue`` 294-295, 299-331, 416-432, 553-572, 595-613
   * - scheduler table, ``pktz_queue`` ``u_sched_table`` (64x64)
     - checkout read: deficit, loaded into ``set_deficit``
     - ``leaf_queued`` and ``leaf_deficit_written`` of the leaf. The second is
       cleared by ``rst_half`` and set as a check-in is registered. Check-in
       writes not yet in the macro are forwarded from ``checkin_write[0]`` to
       ``[2]``. Unguarded before commit 7859f85 (E1 in :doc:`design_review`).
     - ``pktz_queue`` 248-257, 296-297, 315-331, 595-613
   * - table write history and read captures, ``pktz_queue``
       ``commit_write``, ``checkin_write`` (3 each), ``commit_table_s``,
       ``checkout_table_line``, ``checkout_deficit_line``,
       ``checkout_table_s``, ``checkout_deficit_s``
     - macro writes, forwarding, set and table updates
     - History entries act only under their ``valid`` bits, reset by
       ``rst_half``. Captures are used only through the masks of the two rows
       above, under ``commit_s_valid`` and ``checkout_s_valid``.
     - ``pktz_queue`` 138-143, 201-210, 235-257, 266-280, 553-581
   * - set registers, ``pktz_queue`` ``set_leaf``, ``set_head``,
       ``set_tail``, ``set_deficit``, ``set_succ`` (10 sets)
     - commit routing, check-in, departures, ``packet_head`` and
       ``packet_leaf`` to the walkers
     - ``set_state``, ``set_count`` and ``set_succ_valid`` are reset. A group
       or flush set becomes active only at a checkout load, which writes leaf,
       head, tail, count and deficit. The discard set is reset active with a
       count of 0. Head and tail count only with a count above 0, the
       successor only with ``set_succ_valid`` or a count of 1. ``set_leaf`` of
       the discard set is never written, and reaches ``release_leaf`` only
       with ``release_leaf_valid`` low.
     - ``pktz_queue`` 404-461, 463-497, 531-550, 651-660; ``pktz_dequeue``
       490-504
   * - ``pktz_queue`` ``set_config_ok`` (8 flops), ``flush_leaf_live``
     - decision to leave the leaf
     - Loaded in every cycle from ``set_leaf``, which is written at accept,
       and read only for an active set, whose load comes three cycles after
       the accept.
     - 2788869: ``pktz_queue`` 189-221, 336-349, 416-426, 524-541
   * - packet state, ``pktz_enqueue`` ``head_cell``, ``second_cell``,
       ``prev_cell``, ``cells_m1``, ``leaf``
     - slot A link writes and the commit: cell numbers, cell count, leaf
     - Read on a beat that is not a packet's first, at an abort or at the
       packet end. ``beat_first`` is the inverse of ``in_packet`` (reset), and
       a later beat is kept or aborts only after a kept first beat, which
       writes all of them but ``second_cell``. That one is written at the
       second beat and used only with a cell count above 0.
     - ``pktz_enqueue`` 55-69, 92-106, 113-127; ``pktz_ingress`` 94-101,
       121-136
   * - ``pktz_enqueue`` end, hold and commit registers, ``lwa_cell``,
       ``lwa_data``
     - commit to the queue manager, slot A write
     - Used only under ``end_valid``, ``hold_valid``, ``commit_valid`` and
       ``lwa_valid``, all reset.
     - ``pktz_enqueue`` 85-90, 113-119, 138-145
   * - ``pktz_ingress`` ``in_data``, ``in_keep``, ``in_last``, ``in_user``,
       ``leaf_admit`` (64 flops)
     - beats to the enqueue, admission of a first beat
     - Used only under ``in_valid`` (reset). ``leaf_admit`` is loaded in every
       cycle, reset cycles included, from reset registers.
     - ``pktz_ingress`` 47-63, 72-78, 94-101
   * - ``pktz_sched`` ``checkout_set``, ``checkout_leaf``, ``grant_group``
     - checkout accept, grants to the walkers
     - Used only under ``checkout_valid`` and ``grant_valid``, reset by
       ``rst_qtr``.
     - ``pktz_sched`` 119-144, 229-262; ``pktz_queue`` 171-185;
       ``pktz_dequeue`` 150, 170-180
   * - send walkers, ``pktz_dequeue`` ``walk_cell`` (3 per group),
       ``walk_leaf``, ``walk_one_cell``, ``walk_last_bytes_m1``,
       ``walk_cells_m1``, ``walk_cells_known``, ``walk_index``,
       ``walk_known``, ``walk_successor_done``
     - ``cell_ready``, grants (cell, flags, bytes, leaf), link reads
     - ``walk_active`` (reset) is set only at ``packet_take``, which writes
       all of them. ``cell_ready`` and every link read need ``walk_active``,
       only cells below ``walk_known`` are read, and a read result is written
       at ``walk_known``.
     - ``pktz_dequeue`` 131-137, 170-263, 265-297
   * - ``pktz_dequeue`` ``dispatch_second``, ``stage_read``, ``stage_data``
     - buffer read, departure, release, staging load
     - Each acts only under its stage's ``valid``, reset by ``rst_half``.
     - ``pktz_dequeue`` 319-357, 490-504, 566
   * - drain walker, ``pktz_dequeue`` ``drain_flush``, ``drain_leaf``,
       ``drain_cell``, ``drain_next``, ``drain_one_cell``,
       ``drain_cells_m1``, ``drain_cells_known``, ``drain_index``,
       ``drain_successor``, ``drain_successor_done``; release register
       ``hold_cell``, ``hold_flush``, ``hold_leaf``
     - drain reads, releases, departures, successors
     - Loaded in every ``DRAIN_IDLE`` cycle, and ``drain_state`` (reset)
       leaves ``DRAIN_IDLE`` only at ``packet_take``. ``drain_cells_m1`` is
       read only once the packet's first link read has written it
       (``drain_cells_known``, or ``drain_index`` above 0), and
       ``drain_next`` only in the ``DRAIN_HOLD`` cycles that follow the
       ``DRAIN_DATA`` cycle that wrote it. ``drain_successor`` is loaded in
       every ``DRAIN_CELL`` cycle, and a walk passes ``DRAIN_CELL`` before its
       first ``DRAIN_DATA`` cycle, the only state that reads it. The release
       register is used only under ``hold_valid``, reset by ``rst_half``, and
       is loaded with it.
     - 2788869: ``pktz_dequeue`` 365-427, 429-517, 519-534, 536-554
   * - staging and lane port registers, ``pktz_dequeue`` ``stage_word``,
       ``stage_bytes``, ``stage_first``, ``stage_last`` (4 per lane),
       ``stage_group``, ``dq_data``, ``dq_bytes``, ``dq_first``, ``dq_last``,
       ``port_group``
     - words to the lane ports, ``group_flight``
     - ``stage_count`` (reset) is above 0 only after a load, which writes all
       four words and ``stage_group``, and a port register takes a staging
       word only while it is. The lane takes the port registers only with
       ``dq_valid``, reset by ``rst_qtr``. ``group_flight`` reads
       ``stage_group`` only with ``stage_count`` above 0 and ``port_group``
       only with ``dq_valid``.
     - 2788869: ``pktz_dequeue`` 556-696; ``lane_infifo`` 135-143, 165-169
   * - AHB command and response, ``pktz_regs`` ``command_reject``,
       ``command_address``, ``command_write``, ``command_wdata``,
       ``line_rdata``, ``line_error``, ``host_address``, ``host_write``,
       ``host_wdata``, ``access_address``, ``access_write``
     - configuration writes, ``ahb_hrdata``, ``ahb_hresp``
     - The command is loaded as a request starts (``line_start``) and used in
       the next cycle (``line_execute``), and the response is taken on the
       acknowledge that follows. ``host_state``, ``host_request``,
       ``ahb_hreadyout`` and ``ahb_hresp`` are held idle by ``hresetn``
       itself, and a request rises only from the wait state of a transfer
       taken since, which loaded ``access_address`` and ``access_write``.
       ``line_linked``, ``line_execute`` and ``line_ack`` are reset only by
       ``host_reset_qtr``, so the line side's guard holds once ``hresetn`` has
       been applied (E3). ``line_reset_seen`` is cleared while the request is
       low. A request seen before it has been seen low after a line reset is
       rejected (``line_fresh``).
     - 2788869: ``pktz_regs`` 115-239, 241-313, 414-461

.. list-table:: Reads of unreset storage in ``pktz_lane``
   :header-rows: 1
   :widths: 22 18 40 20

   * - storage
     - read
     - guard
     - RTL lines
   * - FIFO entries, ``lane_infifo`` ``entry_data``, ``entry_bytes``,
       ``entry_first``, ``entry_last`` (``LANE_FIFO_WORDS`` each)
     - data words to the encapsulation and the CRC, part window (bytes,
       first and last flags, length)
     - ``written_total``, ``read_total`` and ``part_end_total`` are reset. The
       window takes only offsets below ``ahead``, the entries written beyond
       the part end, which is 0 while ``rst_qtr`` is high. The window
       registers are used only with ``window_valid`` (``window_held``,
       reset), and a data word only at ``word_read``, which needs
       ``part_remaining`` (reset) above 0, set from the window.
     - ``lane_infifo`` 171-179, 212-215, 225-293, 297-316, 319-353;
       ``lane_encap`` 103-105, 114-134
   * - ``lane_infifo`` ``dq_data_q``, ``dq_bytes_q``, ``dq_first_q``,
       ``dq_last_q``
     - entry writes
     - Written into an entry only with ``dq_valid_q``, reset.
     - ``lane_infifo`` 135-149, 165-169
   * - ``lane_infifo`` ``format_mod``, ``format_width``,
       ``format_position``, ``format_payload_words``
     - frame length, frame header, label packing
     - Loaded in every ``clk_qtr`` cycle, reset cycles included, from the
       top's ``cfg_*`` registers, which ``rst_qtr`` resets. The framer starts
       only on ``start_enable`` (``format_enable``, reset, and not
       ``rst_qtr``).
     - ``lane_infifo`` 135-154, 215; ``lane_framer`` 60-70;
       ``pktz_regs`` 489-497

The encapsulation, framer, scrambler and packer of the lane reset every
register of their own. The phase registers that pick macro slots and grant
halves (``line_seen`` and ``phase_one`` in ``pktz_linkmem`` and
``pktz_queue``, ``half_seen`` in ``pktz_dequeue``) have no reset. They follow
reset toggles and are right from the second ``clk_half`` cycle after their
domain's reset ends, and no access is requested before then.

At commit 7859f85 we found no unguarded read in the line clocks' logic. Before
it the scheduler table's deficit was masked by ``leaf_queued`` alone (E1). Its
guard is the 64-bit ``leaf_deficit_written`` vector and not an initialization
sweep that writes 0 to all 64 entries after each reset. A sweep would hold
checkouts for 64 write slots after every line reset and would need the
table's one write port, which the check-ins use, while the vector costs 64
flops and lets checkouts start in the first cycle after a reset. The
AHB handshake guards hold only once ``hresetn`` has been applied, so the rule
above of an AHB reset before the first register access stands (E3).

Line format
-----------

Each lane sends a stream of 64-bit line words cut into frames of
``cfg_payload_words`` words, the first of which is an unscrambled frame header.
A packet's bytes on one lane form its share, which is sent as one or more parts
and then a CRC word. A part covers only the share's bytes that are already in
the lane's FIFO when its header is sent, and its header gives their count, so
a part never runs dry. A late grant can therefore put idle words (all zeros)
only between parts, never inside packet data and never between a share's last
part and its CRC word (S1 in :doc:`design_review`).

Shares run on across frame boundaries, so a lane's remaining frame capacity is
the room in its FIFO, which is what its credits report. The frame header
points to the first header of either kind, part header or idle word, after the
words that finish the previous frame's part. That position is known when the
frame starts, because a part that has started is sent without a gap (S3).

Frames, parts, the CRC, the scrambler and the label order are specified in the
Line format section of :doc:`interface`, and the lane's implementation of them
in :doc:`lane`.

Floorplan and clocking
----------------------

Lane
~~~~

The lane's die area is held at the 62% utilization outline of its frozen
netlist, at most 2,540 um2, and the present outline is 97.5 x 25.9 um (see
Outlines and cell counts). Utilization here is the synthesized standard-cell
area over the lane's outline at the floorplan. The routed cell area over the
core is a separate figure, named as such (D7 in :doc:`design_review`), which
repairs and hold buffers raise, to 71.2% in run ``lane-signoff-2``. Data enters
on the west edge and leaves on the east, in the unit order of the table above.
Signals route on M1 to M6.

Top
~~~

The top die is 210.1 um wide and 370.4 um tall.

- The eight lanes stand in one column on the east edge, lane 0 at the north,
  with plain channels of 9.7 um between them.
- West of the lanes a strip holds the staging registers, the lane port
  registers and the capacity registers, along the lanes' west faces.
- West of the strip the eight buffer macros (16.7 x 84 um each) stand in two
  columns of four, bank 0 and bank 1, facing a shared channel. Bank 0 is
  mirrored so that both banks' pins face the channel. Slice s of both banks
  sits at the same height, so its bank select and read register stay local.
- West of the macros sit the ingress, the enqueue and the free-list and link
  macros (8.4 x 33.6 um).
- The two 64x64 macros (8.4 x 28 um) sit north of the lane column, near the
  AHB pins, with their pins to the west, where the queue manager and the
  scheduler sit.
- Signals route on M1 to M7.

.. list-table:: Pin sides
   :header-rows: 1

   * - level
     - edge
     - ports
   * - top
     - west
     - ``s_axis_*``, with ``s_axis_aclk`` in the middle of the group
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

Every data port between the top's units and a lane is registered on both sides
with only wire between the registers, so a boundary path fits one ``clk_line``
period even where a timing view loses the divided clock's period. ``lane_rst``
enters asynchronously set stages in the lane (see Resets). The symbol outputs
are driven by lane cells beside the lane's east pins, the output gates of
``sym_valid`` and ``sym_sof`` included, and the top has only wire and port
buffers between a lane's east face and the block's ports.

Clock trees
~~~~~~~~~~~

Both levels share one structure:

- The root of ``clk_line`` is the scan clock mux ``u_clkrst/u_mux_line``, and
  the root of ``hclk`` is ``u_clkrst/u_mux_hclk``. The mux wrapper
  ``pktz_clkmux`` instantiates the kit cells ``AO22x2_ASAP7_75t_R`` and
  ``INVx2_ASAP7_75t_R`` (the inverter on ``test_mode``), so each clock passes
  one pin of one AND-OR stage. A synthesized mux had become an OA222 that took
  each clock on two pins, which cost the top's tree five levels.
- In the lane, the layout adds a copy of the mux's AND-OR cell on the same
  inputs. The mux drives the ``clk_qtr`` divider gate and the copy drives the
  buffer ahead of the ``clk_half`` divider gate and the ``clk_line``
  registers, so each drives one load. The cell drives weakly, and each
  femtofarad on it cost every branch about 4.6 ps at SS.
- The dividers ``u_clkrst/u_icg_half`` and ``u_clkrst/u_icg_qtr`` are clock
  gates on ``clk_line``, enabled every second and fourth cycle by a two-bit
  counter. Their outputs carry generated clocks, and the divided trees are
  branches of the one ``clk_line`` tree. Their offset to ``clk_line`` is then
  the gate delay at both levels, and one balance serves all three clocks.
- The top's tree takes each lane's ``clk_line`` pin as a sink with the latency
  of the lane's timing view, so that the lane's registers are clocked at the
  top's arrival.
- Each memory clock pin drives off a leaf buffer of its own. Where the pin
  would land less than 20 ps before the registers that feed it at FF, that
  leaf hangs one level higher on its branch, because the memories' 50 ps hold
  time exceeds a register's clock-to-output and wire at FF. The read path pays
  for it out of the address register's setup slack to the memory (Buffer
  read).

.. list-table:: Clock budgets at SS with derates, from the top's ``clk_line`` port
   :header-rows: 1

   * - segment
     - budget
   * - port to each lane's ``clk_line`` pin
     - at most 300 ps
   * - lane pin to the lane's registers
     - at most 250 ps
   * - top's registers
     - balanced to the lanes' registers within the skew target
   * - insertion, ``clk_line``
     - at most 595 ps
   * - insertion, ``clk_half`` and ``clk_qtr``
     - at most 714 ps
   * - skew within each clock, top and lanes together
     - at most 100 ps
   * - each divided clock at the lane boundary registers
     - within 100 ps of the top's

The port wire runs from the east edge through the channel between lanes 3 and
4 to the mux at that channel's west mouth, on the top's upper layers with a
wide rule. The trunk to the lane pins runs from there along the lanes' west
face: one buffer at the mouth, one in the middle of each half of the lane
column, and one tap beside each lane's ``clk_line`` pin. In ``shift`` the scan
clock runs to a hub beside the mux, which feeds the mux, a second trunk of the
same shape to the lanes' ``scan_clk`` pins, and the ``hclk`` mux late enough
that the ``hclk`` and line trees reach their sinks together. ``s_axis_aclk``
leaves the branch that clocks the ingress port registers.

The top's port and capacity registers for each lane (``dq_*``, ``lane_idle``
and ``credit_return`` of the dequeue unit, 138 registers a lane) are clocked
from the taps that feed that lane's pins. The clock and reset unit has, for
each lane, a scan clock mux and a ``clk_qtr`` gate of its own
(``u_clkrst.g_lane[N]``) on the same enable as the top's divider gate. The mux
takes ``clk_line`` from the lane's tap of the ``clk_line`` trunk and the scan
clock from its tap of the scan trunk. Mux and gate sit beside the tap from
before the tree, and a chain of buffers between them lines the port registers
up with the lane's registers at SS. The two ends of a boundary path then share
the clock path up to the lane's tap in either mode. The staging registers
behind them (``clk_half``), and the configuration registers that drive the
lanes' ``cfg_`` ports, stay on the top's own tree. ``clk_qtr`` is one
generated clock on all nine gates, with its source at the root mux output.

Skew is not the boundary's hold budget (see Hold at the lane boundary). The
boundary is checked flat at FF after common path pessimism removal, lane by
lane, and hold cells go on the top side where that check needs them (D2).

The clock tree script measures the insertion, skew and boundary arrival
targets over top and lanes together, and the flat timing script checks the
boundary paths across both levels.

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

The straps of the top are set from the current below.

The top's grid takes the current of its own cells, the twelve memories and the
eight lanes from the chip's M8 straps down to every supply pin. The chip
reaches the block only on the top's M7 straps: seven M8 straps per rail cross
the die, 52.92 um apart, VDD at 13.23 um and VSS half a pitch above it, and
each crossing with an M7 strap of the same rail is a feed point. The sign-off
configuration lists these points, so the list follows the M7 straps. The top's
share of the static drop is 2.0% of the supply, 12.6 mV at SS (0.63 V) and
14.0 mV at the 0.70 V at which the sign-off's drop check runs. The lanes' 0.8%
comes on top of it.

Current
~~~~~~~

The power of the top's own cells is 14.6 mW at SS with the sign-off workload's
activity, from a power run on the routed layout of run ``top-route-4``. The
SRAMs are counted at 3, 1 and 0.5 mW. The lanes are counted at the 1.64 mW of their own
sign-off (run ``lane-signoff-2``), which runs at the typical corner.
The sign-off check reads the typical corner and adds the specification's
figures to the memories' own Liberty power (3.2 mW for a 256x128 and 6.2 mW
for each regfile), so it counts a 64x64 table at 6.7 mW, not 0.5 mW. The grid
is sized to the larger count, since that is the one that is judged.

.. list-table::
   :header-rows: 1

   * - load
     - count
     - specification, SS (mA each)
     - sign-off check, TT (mA each)
   * - fakeram_256x128
     - 8
     - 4.8
     - 8.8
   * - fakeregfile_128x64
     - 2
     - 1.6
     - 10.3
   * - fakeregfile_64x64
     - 2
     - 0.8
     - 9.6
   * - pktz_lane
     - 8
     - 2.6
     - 2.3
   * - top's own cells
     - 1
     - 23.2
     - 27.3
   * - all, per rail
     -
     - 87
     - 156

Resistances
~~~~~~~~~~~

Sheet resistances come from the kit's extraction rules (RESOVER at minimum
width) and via resistances from the platform's RC settings. The sign-off check
reads the same values within 2% on M5 to M7.

.. list-table::
   :header-rows: 1

   * - layer
     - sheet (ohm/sq)
     - strap
     - ohm per um of strap
   * - M1 and M2 rails
     - 0.563, 0.535
     - 0.018 um, in parallel
     - 15.2
   * - M5
     - 0.456
     - 0.120 um
     - 3.80
   * - M6
     - 0.380
     - 0.608 um
     - 0.625
   * - M7
     - 0.400
     - 0.544 um / 0.608 um
     - 0.736 / 0.658

V4 and V5 cuts are 11.8 ohm each and V6 cuts 8.2 ohm.

The deck sets the widths. M6 and M7 may be at most 0.64 um wide, and no width
up to that may be an even multiple of 32 nm, so 0.608 um is the widest strap on
either layer. Below that, more metal can only come from a finer pitch. V6 cuts
must stand 45 nm apart, so the M6-M7 vias are drawn at a cut pitch of 0.34 by
0.08 um (48 nm between cuts).

M7 between feed rows
~~~~~~~~~~~~~~~~~~~~

Between two feed rows of its rail an M7 strap carries the current of a stripe
of the die one pitch wide and 52.92 um long, fed from both ends. With a current
density J, a pitch P and a strap resistance r per um, the strap carries
J P L and drops r J P L^2 / 8 at mid-span (L = 52.92 um). The densest load is
a buffer bank column: four 256x128 over 16.7 um by 342 um, 6.2 uA/um2 by the
check's count (3.3 by the specification's).

.. list-table::
   :header-rows: 1

   * - M7 straps
     - current per strap (mA)
     - mid-span drop (mV)
   * - 0.544 um every 10.8 um (before)
     - 3.5
     - 17.2
   * - 0.544 um every 5.4 um
     - 1.8
     - 8.6

These figures take the bank's current on the straps over the column alone.
The M6 straps spread it over the channel beside the column, which about halves
it: the solved grid dropped 13 mV at the banks before and 3 to 7 mV after
(grid trials in run ``top-grid-1``). West
of the lane column, where the top routes its own signals on M7, the straps are
0.544 um wide every 5.4 um for each rail, 20% of the layer against 10%
before.

North band
~~~~~~~~~~

The chip's last VDD row crosses the die at 330.75 um, 37.5 um below the core's
north edge. The two queue tables sit in that band (338.2 to 366.2 um), so their
19.1 mA (check) climbs 7 to 35 um on the top's own M7 from the feed row, with
no VDD feed above them. Shared evenly by n M7 straps of r per um, the drop at a
table's top edge is (I / n) r (7.4 + 28 / 2) um, which is 269 mV / n for
0.608 um straps. On the grid before (0.544 um every 10.8 um) about eight
straps took part, which gives 38 mV, close to the 41 mV that the sign-off
found. Under 10 mV needs about 27 straps to share it, so:

- M7 straps 0.608 um wide every 2.7 um for each rail from the lanes' west edge
  east, over the lanes and the tables (45% of the layer there). The lanes
  take 36% of the core's area but held only 8% of the top's M7 wiring before.
  This puts 29 VDD straps within 30 um of the tables, and four times the V6
  vias onto the lanes' M6 pins.
- A second set of M6 straps, between those of the first, from the lane
  column's top edge north, so that M6 every 2.7 um spreads the tables' current
  to the M7 straps on either side of them.
- M5 straps every 2.7 um for each rail from the lanes' west edge east. The
  rows between and beside the tables are cut short by the macros' halo, and at
  5.4 um a row ran up to 4 um of rail (15 ohm per um) to its only strap.

M6
~~

The M6 straps take the current of a row band one pitch tall sideways to the
nearest M7 straps, at most half an M7 pitch away, and they cross every memory.
At 0.288 um every 5.4 um the west memories (the two 128x64, 10.3 mA each by the
check) dropped 12.5 mV on VSS, against 9.8 mV with 0.608 um straps at the same
pitch. So M6 is 0.608 um every 5.4 um for each rail, 23% of the layer outside
the lanes (11% before), and 45% in the north band.

Memories
~~~~~~~~

Each memory's supply pins are M4 bars across its width, one per rail every
1.5 um or less. Before, only the core's M5 straps that happened to cross a
memory joined them, one or two per rail on a 64x64 table, so each pin reached
the grid through one or two two-cut vias (5.9 ohm each) and the table's 9.6 mA
through one or two 0.12 um straps. A grid of its own over each memory now draws M5 straps every
1.08 um for each rail, seven or eight on a table, so each pin has that many
vias in parallel (0.8 ohm, 0.4 mV at 0.53 mA a pin), and the straps join the
core's M6 straps, which run on across the memory to the M7 straps. The core's
M5 straps stop at each memory's edge. In the routed layout every supply bar of
every memory now lands eight vias or more (15 on a 256x128), against one to
four before.

Routing cost
~~~~~~~~~~~~

West of the lanes the straps take twice the M6 and M7 they took before. The
cost in routing and timing is recorded with run ``top-grid-1``.

Scan
----

Scan uses mux-D scan flops (ASAP7 SDFH). Their QN output inverts the chain,
which the stitching accounts for. Chains are stitched by location after the
first global placement, with at most 2,000 flops a chain. The top has 8 chains
(``scan_in`` and ``scan_out`` bits 0 to 7) and each lane 3 chains on its own
ports, which the top brings out as bits 8+3i to 10+3i, so that each level can
be flushed alone. That gives room for 16,000 flops at the top and 6,000 in
each lane. The first synthesis has 12,632 flops at the top and 2,608 in a
lane, and the placed chains hold at most 1,791. The scan outputs are tied low
in the RTL, and the stitching connects them. The reset synchronizers and the
asynchronously set reset stages have no scan twin and stay out of the chains.

Once the clock tree is built, each chain is put in the order of the tree, and
keeps its flops, its ports and its synchronizer pairs. Its flops go by clock
branch (the divider gate, clock gate or clock mux above them), then by leaf
buffer, then by place, and branches and leaves go from the latest shift clock
arrival at FF to the earliest. A scan hop then mostly shares its clock path
down to one leaf, and the few hops between branches launch later than they
capture.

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
the next granted cell in that lane's FIFO. It takes 7 ``clk_qtr`` cycles, one
stage each, and is bounded at 9.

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
grant takes 4 at once. A lane served alone therefore needs 7 + 3 = 10 words
to sustain 36 Gb/s. In a group of N lanes the term is 4/N - 1, so 2-lane and
4-lane groups need 8 and 7 words. With all eight lanes at 16QAM the two grants
of every ``clk_qtr`` cycle are all used, so a grant held back by one cycle is
never made up. A walker's front cell is therefore ready as soon as its link
read has left, and the bench build at 10 words carries 35.70 Gb/s on a 16QAM
lane (run ``fifo10-2``). A lane's throughput is counted as the fraction of line words that are
not idle words, frame headers, part headers and CRC words included, times the
lane's label rate.

The 35.6 Gb/s target holds with all eight lanes backlogged at 16QAM when a
group's packets are 16 cells or longer, or when one visit of a leaf serves
several packets (64-byte packets at a quantum of 512 on eight single-lane
groups). Two cases stay under it, in both FIFO builds. Their figures are those
of the lowest lane over 20 seeds in each build, counted over 36,000
``clk_line`` cycles after the first 12,000 of the stream (``make
port-throughput``, run ``tput-4``). A frame header counts as a carried word,
one in every P words, so a lane's figure rises as its group's payload P falls.

- Two 4-lane groups with packets of 1 to 4 cells, a payload drawn from 16 to
  100 words and a cell limit of 240 carry 33.5 to 34.5 Gb/s on the lowest
  lane over the drawn payloads (22 to 98 words), less at the larger ones. At
  the ends of the range they carry 33.5 to 33.7 Gb/s (100 words) and 34.6 to
  34.7 (16 words, run ``tput-5``). The send walkers share one link read per
  ``clk_half`` cycle and a group has one read in flight, so a packet's start
  costs a grant cycle that is never made up.
- Single-lane groups whose every 64-byte packet is a visit of its own (eight
  leaves each, quantum 64, cell limit 7 or 6), each group's payload drawn
  from 16 to 4,095 words, carry 34.7 Gb/s on the lowest lane, whose payload
  is 1,000 words or more in every draw. A lane carries 34.8 Gb/s at 400 words,
  35.0 at 120 and 35.35 at 40. It reaches 35.6 Gb/s at 16 and 20 words but not
  at 24 (run ``tput-5``). A visit takes about 12.4 ``clk_half`` cycles from one
  checkout of a set to its next, where a lane sends such a packet with its
  part header and CRC word in about 12 (a probe of set 0 in a scratch bench,
  not kept).

The depth was first estimated at 12 words, within a range of 10 to 14. After
the first synthesis it is 14, the depth that brings the block nearest its
required size (see Outlines and cell counts). Beyond the minimum, 14 words
leave 4 spare words, which cover a grant late by 4 ``clk_qtr`` cycles at
16QAM, about 5.3 at 8QAM and 8 at QPSK without a gap in the lane's output. At
the 9-cycle bound 14 words still leave 2 spare. Depth sets how long a lane
covers a scheduler gap, not the throughput, and a late grant never puts an
idle word inside a part (see Line format).

``pktz_pkg`` takes ``LANE_FIFO_WORDS`` from the build define
``PKTZ_LANE_FIFO_WORDS`` when one is given, and is 14 otherwise. A bench build
at 10, the bottom of the range (``make bench-fifo10``), covers R6 in
:doc:`design_review`.

Queue table slots
~~~~~~~~~~~~~~~~~

At full rate with 64-byte packets the top commits one packet and departs one
packet every ``clk_half`` cycle (one cell in at 288 Gb/s, two grants per
``clk_qtr`` cycle). The queue and scheduler tables are 1R1W macros on
``clk_line``, which gives two read slots and two write slots per ``clk_half``
cycle. A commit takes one read and one write. Each group holds the leaf it
serves in registers, checked out of the tables when the leaf is selected and
checked back in when its service ends, so a departure needs no table access.
The second read slot therefore serves leaf selection and the second write slot
the check-in (S5 in :doc:`design_review`). The deficit may go negative, so no
packet length is needed before a leaf's first grant.

The link table has two fixed write slots per ``clk_half`` cycle, A for the
enqueue and B for the queue manager. Link reads are compared with the writes in
flight and forwarded from them, so no write waits in a queue and no read finds
a link that is still to be written (S4). :doc:`queue_pipeline` gives the slots
cycle by cycle.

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

Port margins
~~~~~~~~~~~~

The symbol budget counts from the mean ``clk_line`` arrival at the block's
registers. From a symbol register clocked at that mean arrival a path
therefore has 889 - 356 - 27 = 506 ps for the register's clock-to-output, the lane's output
gate, the wire and the top's port buffer. The lane's own constraints give its
``sym_`` pins 450 ps of output delay, which leaves 889 - 450 - 27 = 412 ps
inside the lane and 94 ps for the top's wire and port buffer.

An ingress input is valid at most 889 ps after the ``s_axis_aclk`` edge at the
pin and is taken by a port register at the next ``clk_half`` edge, 1,778 ps
later. The input wire and the register's setup thus have 1,778 - 889 - 27 =
862 ps, less the delay of the forwarded clock from the register branch to the
pin. ``s_axis_tready`` has the same 862 ps plus that delay. In the hold checks,
with the budgets' minimum of 0, the inputs gain that delay and ``s_axis_tready``
loses it. Driving the pin from the branch that clocks the port registers keeps
the delay short. The delay buffers then put the pin's edge at or after the
latest port register's clock, so an input that changes at the edge never
races a register on a later leaf, and only the one ``s_axis_tready`` path pays
for it in hold.

Clock insertion
~~~~~~~~~~~~~~~

With at most 300 ps from the port to a lane's ``clk_line`` pin and 250 ps from
the pin to the lane's registers, every lane register is reached within 550 ps.
That is 45 ps inside the 595 ps limit on ``clk_line`` and 164 ps inside the
714 ps limit on the divided clocks. The top's registers are balanced to the
lanes' arrival within the 100 ps skew target and meet the same limits.

Hold at the lane boundary
~~~~~~~~~~~~~~~~~~~~~~~~~

A boundary path is a flop, wire and a flop. At FF a scan flop's clock-to-output
is about 35 to 50 ps and its hold requirement within about 10 ps of zero, so
about 40 ps of hold margin remains at zero skew. Common path pessimism removal
credits only the clock path that both ends share. Where the two branches part
at the root mux, each is about 225 ps long, and 5% OCV on both (about 22 ps)
with the 8 ps hold uncertainty takes about 30 ps of the 40. About 10 ps is left
for real skew on a boundary path at FF, too little to budget as skew (D2 in
:doc:`design_review`).

The lane alone sees none of the top's register and wire ahead of its inputs,
so a minimum input delay of 0 asks its boundary registers to be buffered for
the whole clock-to-output that the top already provides. Flat at FF the
earliest arrival at any lane input came at least 40.6 ps after the lane's
registers are clocked, in either mode (run ``budget-1``), and 44.5 ps in
release 1.1 (run ``release-5``). The lane's
constraints count 25 ps of that as the minimum delay on ``dq_`` and ``cfg_``,
and ``make lane-budget`` fails when the flat figure falls within 10 ps of it.

The top's boundary registers for each lane are therefore clocked from the
trunk taps that feed that lane's pins, which moves the parting point to the
tap. The boundary is checked flat after common path pessimism removal, and the
check reports, for each lane and mode, the last clock pin that the worst
boundary path's two ends share, its hold and the clock arrival at both sides'
boundary registers. Any path left short is fixed with hold cells on the top
side. On the layout of run ``int-3`` (flat check ``flat-7``) no lane needs
any:

.. list-table:: Boundary hold at FF, by lane, release 1.1 (``d2-1``) and release 1.2 (``flat-7``)
   :header-rows: 1

   * - lane
     - ``func``, release 1.1
     - ``func``, release 1.2
     - ``shift``, release 1.1
     - ``shift``, release 1.2
   * - 0
     - +9.5 ps
     - +52.3 ps
     - +4.3 ps
     - +42.4 ps
   * - 1
     - +14.5 ps
     - +48.3 ps
     - +4.9 ps
     - +41.6 ps
   * - 2
     - +13.2 ps
     - +38.9 ps
     - +9.5 ps
     - +36.3 ps
   * - 3
     - +8.2 ps
     - +36.2 ps
     - +6.7 ps
     - +30.0 ps
   * - 4
     - +12.3 ps
     - +38.7 ps
     - +17.3 ps
     - +25.9 ps
   * - 5
     - +24.9 ps
     - +41.0 ps
     - +26.4 ps
     - +36.4 ps
   * - 6
     - +28.1 ps
     - +51.9 ps
     - +36.9 ps
     - +31.9 ps
   * - 7
     - +66.9 ps
     - +50.5 ps
     - +41.8 ps
     - +27.4 ps

In release 1.1 every lane's paths parted at the root mux output in ``func``
(5.5 ps of credit at FF) and at the scan clock hub in ``shift`` (13.1 ps). With
the taps the worst path of seven lanes parts at the lane's tap in ``func``
(15.7 to 16.7 ps of credit at FF), and of two in ``shift`` (24.4 and 25.1 ps).
The worst path of lane 0 in ``func`` and of lanes 2 to 7 in ``shift`` still
parts at the mux or the hub, so one of its ends is on the top's own tree, as
the ``cfg_`` registers are. The port registers land 3.4 to 7.5 ps after the
lane's registers at FF.

Outlines and cell counts
~~~~~~~~~~~~~~~~~~~~~~~~

The block was first estimated at 8 x 20,000 + 16,000 = 176,000 placed cells,
and the top re-estimated at about 22,000 for its named registers and their
selects. The first synthesis (run ``synth-1``) gave the counts that the design
now carries:

.. list-table:: Cell counts at the first synthesis, ``LANE_FIFO_WORDS`` = 14
   :header-rows: 1

   * - level
     - first estimate
     - first synthesis
     - registers
     - sign-off ceiling
   * - lane
     - 20,000
     - 6,365
     - 2,608
     - 12,800
   * - top
     - 16,000 (22,000 re-estimated)
     - 57,969
     - 12,632
     - 116,000
   * - block
     - 176,000
     - 57,969 + 8 x 6,365 = 108,889
     -
     -

The lane is a third of its estimate, because its datapath is 64 bits wide at
``clk_half`` and its largest store, the FIFO, is 14 x 135 flops. The top is 2.6
times its re-estimate, because on ASAP7 each of its 12,632 registers costs a flop,
an inverter that restores the flop's inverted output and an enable
multiplexer. Each FIFO word adds about 275 cells to a lane, 2,200 over eight
lanes, so no depth within 10 to 14 brings the block to 176,000. The depth is
14, the nearest, and no logic is added to reach a size.

The cell ceilings of the sign-off limits are twice the first synthesis counts,
2 x 6,365 = 12,730 rounded up to 12,800 for the lane and 2 x 57,969 = 115,938
rounded up to 116,000 for the top. They are coarse guards on synthesis. The
lane's outline binds first. The first floorplan had 1,565 um2 of cells, which
at 62% utilization need 1,565 / 0.62 = 2,524 um2, and the die is held at most
2,540 um2. The present outline of 96 rows of 0.27 um (25.9 um) by 97.5 um is
2,526 um2, an aspect of 3.8:1.

The top's height is set by the buffer columns, 4 x 84 um with three 2.16 um
gaps, 342.5 um, inside a die of 370.4 um. The lane column, 8 x 25.9 + 7 x 9.7 =
275 um, stands at the same middle height, which leaves room north of it for
the two 64x64 macros. The top's width is the lane (97.5 um), the staging strip,
two macro columns (2 x 16.7 um) with their shared channel, and the west logic,
210.1 um in all.
