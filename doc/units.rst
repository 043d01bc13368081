Unit interfaces
===============

These are the signals between the units of ``pktz_top``. Every unit is one
module in its own file under ``rtl/top``. A signal named ``*_valid`` is a
one-cycle request in its clock. All resets inside the block are active high
and synchronous, except inside the reset synchronizers and in the
asynchronously set stages that carry the line reset to the lanes
(``lane_rst`` and ``align_rst`` at the top, ``reset_input`` and
``symbols_off`` in each lane).

Clocks and resets (``pktz_clkrst``)
-----------------------------------

``pktz_clkrst`` owns the scan clock muxes, the divider clock gates, their
two-bit ``clk_line`` counter, and the reset synchronizers. Its outputs:

.. list-table::
   :header-rows: 1

   * - signal
     - description
   * - ``clk_line_root``
     - ``clk_line``, or ``scan_clk`` when ``test_mode`` is high
   * - ``clk_half``, ``clk_qtr``
     - divider clock gate outputs; forced open in ``test_mode``; ``clk_half``
       also leaves the block as ``s_axis_aclk``
   * - ``clk_qtr_lane[N]``
     - ``clk_qtr`` from a mux and gate of lane N's own, for that lane's port
       and capacity registers in the dequeue unit
   * - ``hclk_root``
     - ``hclk``, or ``scan_clk`` when ``test_mode`` is high
   * - ``line_in_reset``
     - ``rst_line_n`` synchronized to ``clk_line_root`` in eight stages,
       asserted at once and released on a clock edge; clears the
       ``s_axis_tready`` register
   * - ``lane_rst``
     - sent to every lane; set at once by ``line_in_reset`` and released at
       the ``clk_line_root`` edge after ``line_in_reset`` falls
   * - ``rst_line``, ``rst_half``, ``rst_qtr``
     - resets of the ``clk_line``, ``clk_half`` and ``clk_qtr`` logic
   * - ``rst_hclk``
     - ``hresetn`` synchronized to ``hclk_root``; ``pktz_regs`` also takes
       ``hresetn`` itself, which holds the AHB slave idle while it is low
   * - ``line_in_reset_hclk``
     - ``line_in_reset`` synchronized to ``hclk_root``

The counter is reloaded on the alignment edge, two ``clk_line`` edges after
``line_in_reset`` falls. The top's ``align_rst`` and each lane's ``reset_input``
follow ``lane_rst`` by one edge, so all nine counters are loaded on the same
edge and are equal. ``rst_line`` falls at the alignment edge, ``rst_half`` two
``clk_half`` cycles after it and ``rst_qtr`` two ``clk_qtr`` cycles after it.

Wrappers (``rtl/common``) hold the only instances of kit cells and macros:
``pktz_icg`` (clock gate), ``pktz_clkmux`` (scan clock mux, an
``AO22x2_ASAP7_75t_R`` with an ``INVx2_ASAP7_75t_R`` on ``test_mode``), ``pktz_sync``
(two-flop synchronizer), ``pktz_rstsync`` (reset synchronizer), ``pktz_ram_cell``
(``fakeram_256x128``) and ``pktz_rf_128x64``, ``pktz_rf_64x64``
(``fakeregfile_128x64`` and ``fakeregfile_64x64``, with bit write masks).
Simulation models of the three macros and of the kit cells that the wrappers
instantiate stand under ``tb/models``.

Ingress to enqueue (``clk_half``)
---------------------------------

``pktz_ingress`` registers the AXI4-Stream beat, decides drops, and hands
each beat on:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``beat_valid``
     - 1
     - a beat to store
   * - ``beat_data``
     - 512
     - cell data
   * - ``beat_first``, ``beat_last``
     - 1
     - first and last beat of the packet
   * - ``beat_leaf``
     - 6
     - leaf of the packet
   * - ``beat_bytes_m1``
     - 6
     - bytes in the beat less one (63 except on the last beat)
   * - ``beat_abort``
     - 1
     - the packet is dropped from this beat on; its stored cells go to the
       discard queue (``beat_valid`` is low with it)

Ingress reads the free list's ``free_count``, the leaf's cell count
``leaf_cells[leaf]`` from ``pktz_queue`` and the leaf's configuration from
``pktz_regs``.

Enqueue
-------

``pktz_enqueue`` (``clk_half``) takes one free cell per beat from
``pktz_freelist`` (``free_valid``, ``free_cell``, ``free_pop``), writes it to
``pktz_cellbuf`` (``wr_valid``, ``wr_cell``, ``wr_data``), writes the links
within the packet to ``pktz_linkmem`` in write slot A (``lwa_valid``,
``lwa_cell``, ``lwa_data``, at most one per ``clk_half`` cycle), and at the end
of the packet sends a commit:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``commit_valid``
     - 1
     - one packet committed
   * - ``commit_discard``
     - 1
     - the packet was dropped after some cells were written; it goes to the
       discard queue
   * - ``commit_leaf``
     - 6
     - leaf
   * - ``commit_first``, ``commit_last``
     - 9
     - first and last cell
   * - ``commit_cells_m1``
     - 7
     - cells less one
   * - ``commit_last_bytes_m1``
     - 6
     - bytes of the last cell less one

A commit is sent no earlier than the ``clk_half`` cycle after the packet's last
write in slot A.

Link entries
~~~~~~~~~~~~

The link table holds one 16-bit entry per cell: next cell in [8:0], packet
information in [15:9]. For a packet of cells c0 to ck:

- ``link[ci]`` for i < k: next = c(i+1). ``link[c0]`` (k > 0) also holds
  k, the cell count less one, in [15:9]; it is written at the end of the
  packet. Other entries inside a packet hold 0 in [15:9].
- ``link[ck]`` links the packet to the next one of its queue: next = the next
  packet's first cell; [15] = that packet is one cell; [14:9] = its last cell's
  bytes less one. It is written by ``pktz_queue`` (write slot B) when the next
  packet is committed.

A queue's head holds the same linking entry for its head packet.

Free list
---------

``pktz_freelist`` (``clk_half``): ``free_valid`` and ``free_cell`` give the next
free cell, ``free_pop`` takes it. ``rel_valid`` and ``rel_cell`` return a cell,
at most one per cycle. ``free_count`` (10 bits) counts free cells. After reset
all 512 cells are free and the first is given out in the first cycle: cells are
handed out from a counter until each has been used once, then from the FIFO in
the ``fakeregfile_128x64`` (four 16-bit slots a word, written under mask).

Cell buffer
-----------

``pktz_cellbuf``: eight ``fakeram_256x128`` in two banks of four; cell bit 8
selects the bank and bits [7:0] the row. Writes and reads are requested from
``clk_half`` logic, and reach the macros through ``clk_line`` address, enable
and data registers. Macros write on phase-0 edges and read on phase-1 edges.

- Write: ``wr_valid``, ``wr_cell``, ``wr_data`` during ``clk_half`` cycle n; the
  macro row is written at the start of cycle n+1.
- Read: ``rd_valid``, ``rd_cell`` during cycle n; the macros read at the middle
  edge of cycle n+1; ``rd_data`` (512, from a ``clk_half`` register) is valid
  throughout cycle n+2.

Queue manager, link table, scheduler and dequeue
------------------------------------------------

``pktz_queue`` owns every leaf's queue state, ``pktz_linkmem`` the link table
with write slots A and B and the read ports, ``pktz_sched`` the grants and
credits, and ``pktz_dequeue`` the buffer reads, link walks, cell releases, the
discard path, the staging registers and the lane port registers
(``dq_*`` out, ``cap_*`` in). Their pipelines are given cycle by cycle in the
specification.

``pktz_queue`` also gives ``leaf_cells[l]`` (10 bits, cells held by leaf l,
committed or in flight) to ingress, and pulses ``cnt_accepted``,
``cnt_dropped_flush`` and ``cnt_sent`` for the counters. ``pktz_sched`` gives
``group_busy[g]`` (set g holds a leaf, or a cell granted to group g is in
flight).

Configuration (``pktz_regs``)
-----------------------------

``pktz_regs`` is the AHB-Lite slave on ``hclk_root`` and holds the
configuration in ``clk_qtr`` registers:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``leaf_group[l]``
     - 3
     - group of leaf l
   * - ``leaf_quantum[l]``
     - 12
     - quantum in bytes; 0 disables the leaf
   * - ``leaf_limit[l]``
     - 10
     - cell limit of leaf l
   * - ``group_enable[g]``
     - 1
     - group enable
   * - ``group_width[g]``, ``group_mod[g]``
     - 2
     - width and modulation codes
   * - ``group_payload[g]``
     - 12
     - payload words

It also builds each lane's ``cfg_*`` from the group that covers the lane, and
reads ``group_busy``, ``cap_idle``, ``free_count`` and the counter pulses
(``cnt_accepted``, ``cnt_dropped`` from ingress, ``cnt_dropped_flush``,
``cnt_sent``).
