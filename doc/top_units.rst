Top units
=========

This note specifies the top's clock and reset unit, the ingress, the enqueue,
the free list, the cell buffer and the registers. Their signals are listed in
:doc:`units`, and the queue manager, link table, scheduler and dequeue are
given in :doc:`queue_pipeline`. Cycle numbers are ``clk_line`` edges where a
table says so, and ``clk_half`` cycles elsewhere.

Clocks and resets (``pktz_clkrst``)
-----------------------------------

The scan clock muxes ``u_mux_line`` and ``u_mux_hclk`` give ``clk_line_root``
and ``hclk_root``. Each is a ``pktz_clkmux``, an ``AO22x2_ASAP7_75t_R`` with an
``INVx2_ASAP7_75t_R`` on ``test_mode``, so each clock passes one pin of one
AND-OR stage. A two-bit counter on ``clk_line_root`` enables the divider clock
gates:

.. list-table:: Divider counter
   :header-rows: 1

   * - counter value in a ``clk_line`` cycle
     - 0
     - 1
     - 2
     - 3
   * - ``u_icg_half`` enabled (``clk_half`` rises at the next edge)
     - no
     - yes
     - no
     - yes
   * - ``u_icg_qtr`` enabled (``clk_qtr`` rises at the next edge)
     - no
     - no
     - no
     - yes
   * - ``clk_half`` phase of the cycle (``line_phase``)
     - 0
     - 1
     - 0
     - 1

The counter adds one on every ``clk_line`` edge, through reset too, except at
the alignment edge, where it is loaded with 0. A counter value of 0 after an
edge makes that edge the start of a ``clk_qtr`` cycle. ``test_mode`` forces
both gates open. ``line_phase`` is bit 0 of the counter, and the free list and
the cell buffer use it to pick the ``clk_line`` edge of their macro accesses.

For each lane a further ``pktz_clkmux`` and ``pktz_icg`` (``g_lane[N]``) give
``clk_qtr_lane[N]``, which clocks that lane's port and capacity registers in
the dequeue unit. The mux takes ``clk_line_root`` and ``scan_clk`` like the
root mux, and the gate takes ``enable_qtr`` and ``test_mode`` like
``u_icg_qtr``, so each ``clk_qtr_lane[N]`` has the edges of ``clk_qtr``. The
layout feeds the mux from the taps beside that lane's pins (Specification,
Clock trees).

``clk_half`` leaves the block as ``s_axis_aclk`` (``assign s_axis_aclk =
clk_half`` in ``pktz_top``), with no other logic on it. The layout takes it
from the branch of the ``clk_half`` tree that clocks the ingress port
registers.

``rst_line_n`` goes through the reset synchronizer ``u_rstsync_line`` to
``line_in_reset``, which rises at once and falls on the eighth ``clk_line`` edge
after the release. Eight stages, not two, stretch even the shortest pulse on
``rst_line_n`` to eight ``clk_line`` cycles, so every register that the reset
reaches, the ingress ready register included, has acted before it releases.

``line_in_reset`` sets two stages at once: ``lane_rst``, which goes to all
eight lanes, and its copy ``align_rst``. Both are set asynchronously and
released on ``clk_line_root``: ``lane_rst`` at the edge after
``line_in_reset`` falls, and ``align_rst`` one edge later, as the input stage
of ``lane_rst`` in every lane. The edge at which ``align_rst`` falls is the
alignment edge A, the same edge at the top and in every lane. ``rst_line`` is
``align_rst`` itself. Because every stage from ``rst_line_n`` to the lanes is
set asynchronously, the lanes' symbol flags drop in the ``clk_line`` cycle in
which ``rst_line_n`` asserts.

``rst_half`` and ``rst_qtr`` are registers in their own clocks. A three-bit
count of ``clk_line`` cycles since A, held at 0 while ``align_rst`` is high and
stopping at 7, sets when they fall. Both rise at the first edge of their clock
after ``align_rst`` rises. Because the count stays 0 until A, even a reset
pulse of one ``clk_line`` cycle reaches both divided domains.

.. list-table:: Release of ``rst_line_n`` (values after each ``clk_line`` edge)
   :header-rows: 1

   * - edge
     - ``line_in_reset``
     - ``lane_rst``
     - ``rst_line``
     - counter
     - divided edges
     - ``rst_half``
     - ``rst_qtr``
   * - e7, the seventh after the release
     - 1
     - 1
     - 1
     - runs
     -
     - 1
     - 1
   * - e8
     - 0
     - 1
     - 1
     - runs
     -
     - 1
     - 1
   * - e9
     - 0
     - 0
     - 1
     - runs
     -
     - 1
     - 1
   * - A = e10
     - 0
     - 0
     - 0
     - 0
     - as before
     - 1
     - 1
   * - A+2
     -
     -
     -
     - 2
     - ``clk_half``
     - 1
     - 1
   * - A+4
     -
     -
     -
     - 0
     - ``clk_half``, ``clk_qtr``
     - 0
     - 1
   * - A+6
     -
     -
     -
     - 2
     - ``clk_half``
     - 0
     - 1
   * - A+8
     -
     -
     -
     - 0
     - ``clk_half``, ``clk_qtr``
     - 0
     - 0

The ``clk_line`` logic runs from A+1, the ``clk_half`` logic from A+6 and the
``clk_qtr`` logic from A+12 (the first edges at which each samples its reset
low). If the release of ``rst_line_n`` misses the synchronizer's recovery time,
the whole table moves one edge later, at the top and in the lanes alike.

Loading the counter never shortens a divided clock cycle. If A is not already
a ``clk_qtr`` edge, the ``clk_qtr`` cycle around A lasts five to seven
``clk_line`` cycles and the ``clk_half`` cycle around it two or three. A later
line reset moves the divided clocks to the phase of its own alignment edge.
For ``s_axis_aclk`` this means that the high phase never changes and that,
when the counter's bit 0 is 0 at A, the low phase around A is one
``clk_line`` period longer. When bit 0 is 1, ``clk_half`` rises at A as it
would without the load, and no edge moves.

``hresetn`` goes through ``u_rstsync_hclk`` to ``rst_hclk``, which rises at once
and falls on the second ``hclk_root`` edge after the release. ``hresetn`` also
enters ``pktz_regs`` directly, where it is sampled at ``hclk_root`` edges, so it
must be released synchronously with ``hclk``.
``line_in_reset_hclk`` is ``line_in_reset`` through a two-flop synchronizer on
``hclk_root``, without reset.

Assertions in ``pktz_clkrst`` check that the counter adds one on every edge but
the alignment edge, that it is 0 after the alignment edge, and that the gate
enables follow the table above for the seven cycles after it.

The lane's ``lane_clkrst`` has the same structure. Its input stage
``reset_input``, set asynchronously by ``lane_rst``, is the counterpart of the
top's ``align_rst`` and falls at A. Its counter is 0 after A with the same
enables, and its ``rst_half`` and ``rst_qtr`` fall at A+4 and A+8. A copy of
the input stage, ``symbols_off``, holds the lane's ``sym_valid`` and
``sym_sof`` low (see :doc:`lane`).

Line reset alone
~~~~~~~~~~~~~~~~

``rst_line_n`` resets every top unit except the AHB side of ``pktz_regs``.

.. list-table::
   :header-rows: 1

   * - unit
     - during the reset
     - first cycle after it
   * - ingress
     - ``s_axis_tready`` low from the first ``clk_half`` edge after
       ``line_in_reset`` rises; a beat taken at that edge is lost, because
       ``rst_half`` rises at the same edge; ``s_axis_aclk`` keeps toggling
     - ``s_axis_tready`` high in ``clk_half`` cycle A+6; a beat taken at the
       end of it is the first beat of a packet
   * - enqueue
     - no cell, link or commit output
     - idle
   * - free list
     - all 512 cells free
     - cell 0 offered, ``free_count`` 512
   * - cell buffer
     - no macro enabled while ``rst_line`` is high; contents kept but no
       longer referenced
     - idle
   * - registers
     - configuration, lane formats and counters 0; requests answered with
       ERROR
     - a request raised after the line side has seen the request low is
       executed

hclk reset alone
~~~~~~~~~~~~~~~~

``hresetn`` resets the AHB side of ``pktz_regs`` only, which it holds idle
(see AHB side). The transfer in flight is abandoned. If its request had
reached the line side, the access may or may not take effect, and it never
takes effect twice. The configuration, counters and all line clock logic
carry on.

Ingress (``pktz_ingress``)
--------------------------

Every AXI4-Stream input is registered on ``clk_half`` before any logic. The
beat is taken when ``s_axis_tvalid`` and ``s_axis_tready`` are high at a
``clk_half`` edge. ``s_axis_tready`` is a ``clk_half`` register loaded with
``~rst_half & ~line_in_reset``, with nothing between it and the port. It falls
at the first ``clk_half`` edge after ``line_in_reset`` rises and rises at A+6,
and it changes only at rising edges of ``s_axis_aclk``, so never inside the
host's sampling window. The ingress never stalls the stream otherwise.

A beat in the port registers in ``clk_half`` cycle n is handed to the enqueue
in the same cycle. The beat signals of :doc:`units` are combinational from the
port registers and the packet state: ``beat_data`` is the data register, the
drop decision and ``beat_bytes_m1`` (ones in ``tkeep`` less one, or 63 before
the last beat) are computed in cycle n.

The ingress tracks packets itself: the first beat after reset or after a beat
with ``tlast`` starts a packet, and ``s_axis_tuser`` is read on it only.

.. list-table:: Drop rules
   :header-rows: 1

   * - beat
     - condition
     - action
   * - first
     - leaf disabled (quantum 0, or its group disabled), or the leaf holds at
       least its cell limit, or no free cell (``free_valid`` low)
     - not stored; rest of the packet thrown away; ``cnt_dropped``
   * - later
     - no free cell, or the beat is the 129th of the packet
     - ``beat_abort`` in this cycle (``beat_valid`` low); the cells already
       written are committed to the discard queue; rest of the packet thrown
       away; ``cnt_dropped``
   * - any other
     -
     - ``beat_valid``, stored

The leaf checks use a register of per-leaf admission bits, rebuilt every
``clk_half`` cycle from ``leaf_quantum``, ``group_enable[leaf_group]``,
``leaf_cells`` and ``leaf_limit``. A first beat therefore sees the
configuration and cell counts of the previous cycle, and the path from the
port register to the cell buffer enable is one 64:1 select of one bit. The free
cell check uses ``free_valid`` of the same cycle, which is the cell that the
enqueue takes. ``cnt_dropped`` is a one-cycle pulse in the cycle after the
decision, once for each dropped packet.

Enqueue (``pktz_enqueue``)
--------------------------

Every beat with ``beat_valid`` takes the free cell offered in its cycle
(``free_pop``) and writes it to the cell buffer in the same cycle
(``wr_valid``, ``wr_cell`` = ``free_cell``, ``wr_data`` = ``beat_data``).

For a packet of cells c0 to ck, with the last beat in cycle m:

.. list-table::
   :header-rows: 1

   * - cycle
     - slot A write (``lwa_*``, registered)
     - commit
   * - n+1, for beat i (2 <= i <= k) in cycle n
     - ``link[c(i-1)]`` = c(i); for i = k this is cycle m+1
     -
   * - m+2
     - ``link[c0]`` = {k, c1}, when k >= 1
     -
   * - m+3
     -
     - ``commit_*``

Beats 0 and 1 write no link, so the head link in m+2 never meets another write:
the beats in m+1 and m+2 can only be beats 0 and 1 of the next packet. The
commit follows the packet's last slot A write by one cycle. Every packet, one
cell or more, takes the same three cycles from its last beat to its commit, so
commits leave in the order of the packets' last beats.

An abort in cycle m is handled like a last beat in m with the cells written so
far: ``commit_discard`` is set, ``commit_last`` is the last cell written and
``commit_last_bytes_m1`` is 63.

Free list (``pktz_freelist``)
-----------------------------

Free cells are offered from a four-entry ready queue in ``clk_half``
registers: ``free_valid`` is "queue not empty" and ``free_cell`` its head. After
reset the queue holds cells 0 to 3 and a counter holds 4, so a cell is offered
in the first cycle after reset. While the counter is below 512 it refills the
queue, one cell a cycle whenever the queue holds two or fewer. After that the
refill comes from the store.

The store is a FIFO in ``u_store`` (``pktz_rf_128x64``), four 9-bit cells in
16-bit slots a word, each written under its slot mask, with a 9-bit read and
write slot pointer. It is clocked by ``clk_line_root`` and enabled in phase 0
only, so it reads and writes on the middle edge of a ``clk_half`` cycle:

- A released cell (``rel_valid``, ``rel_cell``) goes into the ready queue at
  the end of its cycle if the queue has room after this cycle's pop and
  refill. Otherwise it is registered and written to the store at the middle
  edge of the next cycle.
- A refill from the store is made in a cycle when the queue holds two or
  fewer. The read at the middle edge returns the word, and the slot is pushed
  into the queue at the end of the same cycle (one ``clk_line`` period).

A pop and a release in the same cycle both take effect. A released cell can be
offered from the next cycle on. Since a release goes to the store only when the
queue is full, the queue is never empty while the store holds a cell, and a
refill never reads the slot written on the same edge. ``free_count`` is kept
as its own counter (+1 per release, -1 per pop), and ``free_valid`` equals
``free_count != 0`` in every cycle. Assertions check both.

Cell buffer (``pktz_cellbuf``)
------------------------------

Eight ``pktz_ram_cell`` macros in two banks of four slices. Cell bit 8 selects
the bank and bits [7:0] the row; slice s holds bits [128s+127:128s] of the
cell. The macros share one set of ``clk_line`` registers: the row address,
write enable, a chip enable per bank and the 512-bit write data.

.. list-table:: Requests in ``clk_half`` cycle n
   :header-rows: 1

   * - ``clk_line`` edge
     - register load
     - macro operation
   * - middle of n
     - write request of n (address, bank enable, write enable, data)
     - read requested in n-1
   * - end of n
     - read request of n (address, bank enable, bank select)
     - write requested in n
   * - middle of n+1
     -
     - read requested in n
   * - end of n+1
     - ``rd_data`` register (``clk_half``) from the bank select
     -

So a write requested in n is in the macro at the start of n+1, and ``rd_data``
of a read requested in n is valid throughout n+2 and held until the next read.
Only the addressed bank is enabled. The write data register reloads at every
``clk_line`` edge with no enable, because in the read slot the macro ignores
it. The read path runs from the macro clock (middle edge) through the macro,
the 2:1 bank select and the wire to the ``rd_data`` register in one
``clk_line`` period: 889 - 27 = 862 ps, of which about 240 ps is the derated
macro clock-to-output.

Registers (``pktz_regs``)
-------------------------

The AHB-Lite slave runs on ``hclk_root``. It holds one transfer at a time, and
the configuration and counters live in the line clocks. The two sides meet in a
four-phase request and acknowledge through ``pktz_sync`` synchronizers:
``host_request`` (hclk) to the ``clk_qtr`` side, and ``line_ack`` and
``line_linked`` (``clk_qtr``) back to ``hclk_root``. The command (word address,
direction, write data bits [27:0]) is loaded as the request rises and held
while it is high. The answer (read data and error) is loaded by the line side
before the acknowledge rises and held while it is high.

AHB side
~~~~~~~~

A transfer is taken at an ``hclk_root`` edge with ``ahb_hsel``, ``ahb_htrans``
NONSEQ or SEQ and ``ahb_hready`` high. Its data phase always has wait states
(``ahb_hreadyout`` low). ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` are
registers.

.. list-table:: Transfer
   :header-rows: 1

   * - state
     - ``hreadyout``, ``hresp``
     - leaves when
   * - idle
     - 1, 0 (or 1, 1 in the second ERROR cycle)
     - a transfer is taken: to wait, or to error if its size is not a word,
       its address is not aligned or not mapped
   * - wait
     - 0, 0
     - ``rst_hclk`` high: stay. ``line_in_reset_hclk`` high: to error.
       Otherwise the link is up and the synchronized acknowledge is low:
       raise the request, to request
   * - request
     - 0, 0
     - ``rst_hclk`` high: drop the request, to idle. Acknowledge high: drop
       the request, take the read data; to error if the line side answered
       with an error or a line reset was seen while the request was up, else
       to idle with OKAY
   * - error
     - 0, 1
     - next cycle, to idle with 1, 1 (the second ERROR cycle)

At every ``hclk_root`` edge at which ``hresetn`` is low the slave goes to idle
with ``ahb_hreadyout`` high, ``ahb_hresp`` low and the request low, and
captures nothing, so no power-up state survives ``hresetn``. A transfer
sampled at the first edge at which ``hresetn`` is high, or later, is taken
while ``rst_hclk`` is still high and waits with the request low until
``rst_hclk`` falls. It is then answered normally whichever reset is released
first, with ERROR while the line logic is still in reset. ``rst_hclk`` alone
only abandons a request already in flight. After ``hresetn`` the request is
raised only when ``line_linked`` has been seen low and then high again. The
line side drops ``line_linked`` while it sees ``rst_hclk``, and raises it once
it has seen the request low afterwards, so an acknowledge still on its way
from a request cut off by ``hresetn`` is never taken as the answer to the next
transfer.

Apart from the first transfer after ``hresetn``, which also waits for the
link, an access that completes with OKAY has 6 or 7 wait states at ``hclk`` =
250 MHz, and 7 with ``hclk`` at the ``clk_qtr`` period, when its address phase
ends 3 or more ``hclk`` cycles after the previous access completed. An access
closer to a previous one that raised a request waits for that acknowledge to
fall, and has one more wait state for each cycle less. With its address phase
in the previous access's last data cycle it has 9 or 10 at 250 MHz, and 10 at
the ``clk_qtr`` period. The count follows from the handshake. The request
rises one ``hclk`` cycle after the address phase and passes two ``clk_qtr``
synchronizer edges. The command is loaded at the third edge and executed and
acknowledged at the fourth. The acknowledge passes two ``hclk`` synchronizer
edges, and ``ahb_hreadyout`` rises at the next.

Line side
~~~~~~~~~

The line side runs on ``clk_qtr``. When it sees the request high with the link
up and no acknowledge pending, it loads the command, executes it in the next
cycle (read select, write checks, register write, answer registers) and raises
the acknowledge in the cycle after. It drops the acknowledge when it sees the
request low.

The handshake keeps running through a line reset, so an access never waits for
the reset to end. ``line_fresh`` is cleared by ``rst_qtr`` and set when the
request is seen low. A request that the line side starts while ``line_fresh``
is low or ``rst_qtr`` is high, or executes while ``rst_qtr`` is high, is
rejected: it has no effect and is answered with ERROR and read data 0. A
request left high across a line reset is therefore never executed.

A line reset that asserts after the line side has executed a request undoes
the access, while the acknowledge, which runs through the reset, can still
reach ``hclk_root`` first. So the ``hclk`` side records ``line_in_reset_hclk``
while the request is up (``line_reset_seen``) and answers ERROR when that
record or ``line_in_reset_hclk`` is high as the acknowledge arrives. The first
sample after the request rises is left out, because it was taken before the
rise, and a reset that only it shows has its effect before the request is
executed or makes the line side reject it. An access that overlaps a line reset
thus ends with ERROR and no effect, or with OKAY and the access made after the
reset, except that a line reset asserting within the last three ``hclk``
cycles of the transfer can leave an access made before it answered OKAY. No
logic closes that window: it is the two synchronizer cycles of
``line_in_reset_hclk`` and the final data-phase cycle, 12 ns at 250 MHz.
``line_in_reset_hclk`` gives ERROR without a request while the synchronized line
reset is high. A request that reaches the line side after the ``clk_qtr`` logic
has left reset, and after the request has been seen low, is executed.
``line_in_reset_hclk`` falls by A+7 at ``hclk`` = 250 MHz, two ``hclk`` edges
after ``line_in_reset``, and a request that rises after A+4 is first seen high
by the line side at A+16, after ``line_fresh`` was set at A+12. An access whose
address phase ends after A+3 at 250 MHz therefore completes normally, which
gives the interface's rule for accesses after A+8 its margin.

Register behaviour
~~~~~~~~~~~~~~~~~~

The map, fields and reset values are those of :doc:`interface`. Fields
outside the listed bits read 0 and are ignored on write. Writes to read-only
registers are ignored with OKAY.

A ``GROUP_CFG[g]`` write is checked against the configuration before it:

.. list-table::
   :header-rows: 1

   * - check
     - ERROR when
   * - format
     - width, modulation or payload differ from the current values and the
       group is not idle (enabled, ``group_busy``, or a lane under its current
       width not ``lane_idle``)
   * - base (enable written 1)
     - width code 3, or g not a multiple of the width
   * - payload (enable written 1)
     - under 16 words, or 8QAM and not a multiple of 3
   * - modulation (enable written 1)
     - modulation code 3
   * - lanes (enable written 1)
     - a lane of the new width is covered by another group that is enabled or
       busy, or is not idle and still holds another group's format

A write that only clears the enable bit passes every check. ``LEAF_CFG`` writes
are always taken. ``STATUS`` bit g is the group idle condition above, and bit
8+i is ``lane_idle[i]``.

The counters are ``clk_half`` registers: ``PKT_ACCEPTED`` counts
``cnt_accepted``, ``PKT_DROPPED`` adds ``cnt_dropped`` and ``cnt_dropped_flush``
(both in one cycle add 2) and ``PKT_SENT`` counts ``cnt_sent``. They are reset by
``rst_half``. ``FREE_CELLS`` reads ``free_count``.

Lane formats
~~~~~~~~~~~~

Each lane's ``cfg_*`` are ``clk_qtr`` registers. Lane i takes the format of the
enabled group that covers it, looked up among groups i (width 1), i rounded
down to even (width 2) and i rounded down to a multiple of 4 (width 4):
``cfg_enable`` 1, the group's modulation, width code and payload, and
``cfg_position`` = i less the group's base. With no enabled group covering it,
the other fields keep their values, which the lane needs to finish its frame,
and ``cfg_enable`` stays 1 only while the lane's last group is busy and that
group's present width still covers the lane. So a disabled group's lanes see
the enable fall only after its packet in flight, and the lanes that a
narrowed group gave up stay at 0. The lane check above keeps a lane's format from
changing until the lane is idle, and an assertion checks that no format field
changes while ``lane_idle`` is low.

Timing notes
------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - note
   * - AXI4-Stream inputs to port registers; ``s_axis_tready`` register to
       its port
     - 889 ps against ``s_axis_aclk`` at its pin
     - no logic before the port registers or after ``tready``; see
       :doc:`specification`, Port margins
   * - ``line_in_reset`` to ``lane_rst`` and ``align_rst``; ``lane_rst`` to
       the lanes' ``reset_input`` and ``symbols_off``
     - asynchronous set; release in 889 ps
     - assertion passes the set inputs with no clock edge; the release is a
       recovery check of one ``clk_line`` period
   * - port registers to cell buffer ``clk_line`` registers
     - 889 ps
     - leaf admission select, ``beat_valid``, bank enable
   * - ``u_store`` read to ready queue
     - 889 ps
     - middle edge to ``clk_half`` edge
   * - cell buffer macros to ``rd_data``
     - 889 ps
     - middle edge to ``clk_half`` edge
   * - ``release_count`` to ``rst_half``, ``rst_qtr``
     - 889 ps
     - ordinary ``clk_line`` to divided clock paths
   * - ``host_*`` to ``command_*``; ``line_rdata``, ``line_error`` to
       ``ahb_hrdata`` and the AHB state
     - asynchronous
     - held stable by the handshake while sampled; constrain as a bus crossing
       (maximum delay, no hold check)
