Queue pipeline
==============

The queue manager (``pktz_queue``), the link table (``pktz_linkmem``), the
scheduler (``pktz_sched``) and the dequeue (``pktz_dequeue``) turn committed
packets into cell words at the lane ports. Each leaf's queue is a linked list
of packets. The packets' cells are chained in the link table, and the head,
tail and packet count sit in the queue table. A group that serves a leaf holds
that leaf's state in its own registers while it serves it, so that departures
need no table access.

We call a holder of queue state a *set*. Sets 0 to 7 are the groups, set 8 is
the flush set and set 9 is the discard queue. Sets 0 to 8 check leaves out of
the tables and back in. Set 9 lives in registers only.

Clock slots
-----------

Both 64x64 tables and the link table are clocked by ``clk_line``. Every
``clk_half`` cycle n has two ``clk_line`` edges: the middle edge, which ends
phase 0, and the edge that ends the cycle, which ends phase 1. Macro inputs
come from ``clk_half`` registers through a 2:1 phase select. Each unit derives
the phase from a ``clk_half`` toggle seen on ``clk_line``, so no divider state
crosses a unit boundary. Read data goes straight into a register.

.. list-table:: Macro slots in ``clk_half`` cycle n
   :header-rows: 1

   * - edge
     - link table
     - queue table
     - scheduler table
   * - middle of n
     - write slot A (``lwa`` of n-1); send read requested in n
     - commit read (commit in the read stage); commit write (applied in n-1)
     - none
   * - end of n
     - write slot B (``lwb`` of n-1); drain read requested in n
     - checkout read (request register); check-in write (applied in n-1)
     - checkout read; check-in write

Send reads return in a register that is valid throughout cycle n+1. Drain
reads are caught in a ``clk_line`` register on the middle edge of n+1 and are
valid in a ``clk_half`` register throughout n+2.

Link table
----------

One 16-bit entry per cell, four entries to a 64-bit word, written under mask.
The cell number's bits [8:2] select the word and bits [1:0] the entry.

.. list-table:: Link entry
   :header-rows: 1

   * - bits
     - inside a packet (c0 to ck-1)
     - linking entry (ck, queue head)
   * - [8:0]
     - next cell
     - first cell of the next packet
   * - [15:9]
     - k (cells less one) in c0's entry, else 0
     - [15] next packet is one cell; [14:9] its last cell's bytes less one

Write slot A belongs to the enqueue, at most one write per ``clk_half``
cycle. Write slot B belongs to the queue manager, which writes the linking
entry of a queue's tail cell when the next packet is committed. The slots are
fixed, so the two writers never wait.

A read requested in cycle n sees every write requested in cycle n or earlier.
The send read on the middle edge misses slot A of n-1 (same edge) and all
later writes, so it is compared with the slot A and B registers (n-1) and with
``lwa`` and ``lwb`` of n, and the newest match replaces the macro entry. The
drain read at the end of n misses slot B of n-1 and the writes of n, and is
forwarded in the same way. Writes requested in cycle n+1 or later are not
seen.

Queue state
-----------

.. list-table:: Queue table word (one per leaf)
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - head linking entry (head cell, one-cell flag, last cell bytes less one)
   * - [24:16]
     - tail cell
   * - [34:25]
     - packet count, 0 to 512

The scheduler table holds the deficit in bits [13:0], a signed byte count
from -8,192 to 8,191. Neither table is initialised, and no reset writes them.
A queue table entry counts only while the leaf's bit in ``leaf_queued`` is
high, and reads as all zeros otherwise. A deficit counts only while the leaf's
bit in ``leaf_deficit_written`` is high as well, and reads as 0 otherwise (see
Deficit after a reset). With these two masks the tables need no
initialisation pass.

Flops beside the tables: ``leaf_queued`` (the leaf holds packets),
``leaf_deficit_written`` (the leaf has been checked in since the last reset),
``leaf_owned`` (the leaf is checked out or on its way to a set), and
``leaf_cells`` (cells held by the leaf: plus the packet's cells one
``clk_half`` cycle after its commit, minus one for every released cell of the
leaf). The set registers hold leaf, head entry, tail, count, deficit, the
head packet's successor entry with a valid flag, and a walking flag (the head
packet is in the dequeue).

Queue manager pipeline
~~~~~~~~~~~~~~~~~~~~~~

Every ``clk_half`` cycle the apply stage takes one commit, one checkout load,
one check-in, one send departure, one drain departure, one successor from each
walker, and packet starts. Within a cycle they apply in this order: check-in
choice, checkout load, commit, successors, departures, packet starts, the
decision to leave the leaf, and checkout accept.

.. list-table:: Commit
   :header-rows: 1

   * - cycle
     - stage
     - action
   * - c
     - input
     - ``commit_*`` from the enqueue
   * - c+1
     - read
     - queue table read of the leaf on the middle edge; ``leaf_cells`` updated
   * - c+2
     - apply
     - route to the owning set, the discard set or the table; compute the new
       entry; ``lwb`` of the tail's linking entry registered
   * - c+3
     - write
     - table write on the middle edge; ``lwb`` presented to the link table

.. list-table:: Checkout
   :header-rows: 1

   * - cycle
     - stage
     - action
   * - a
     - accept
     - request taken if its set is idle and its leaf is not owned; set
       pending, leaf owned
   * - a+1
     - request
     - both tables read at the end of the cycle
   * - a+2
     - capture
     - read data caught on the middle edge
   * - a+3
     - apply
     - set registers loaded, deficit plus the leaf's quantum

A commit to a leaf that is not owned is a read-modify-write of the table: an
empty queue takes the packet's linking entry as its head; otherwise slot B
writes the linking entry into the tail cell's link. The tail becomes the
packet's last cell and the count goes up by one.

Forwarding: a commit read misses the writes of the two previous apply cycles
(the commit write of cycle n-2 is on the same edge as the read), and a
checkout read also misses the check-in write of the third. The apply stage
keeps three cycles of both writes and takes the newest match, check-in before
commit within one cycle. A commit and a check-in of one leaf never write the
table in the same cycle, because a commit to an owned leaf goes to its set.

Check-in
~~~~~~~~

A set leaves its leaf at a packet boundary (no packet in the dequeue) when the
queue is empty, the deficit is 0 or below, its group is disabled, or the leaf
has been remapped to another group or given quantum 0. The set then waits in
the returning state until its check-in write is granted. One returning set
checks in per ``clk_half`` cycle, taken round robin over sets 0 to 8 from the
set after the one that checked in last, so a set checks in no later than the
ninth cycle in the returning state.
The write carries the queue entry and the deficit, which is cleared when the
queue is empty and otherwise kept only if negative. Until that cycle the leaf
stays owned and commits go to the set, so a commit in the cycle of the
check-in is written back with it. From the next cycle commits go to the
table, and the forwarding above covers the write in flight.

Deficit after a reset
~~~~~~~~~~~~~~~~~~~~~

A check-in that leaves its leaf empty writes a deficit of 0, but only a
check-in writes the scheduler table, and a reset writes neither table. After
power-up an entry holds random content. After a line reset in mid-traffic a
leaf keeps the negative deficit that it checked in before the reset, because
the reset empties its queue without a table write. Until commit 7859f85 the
checkout masked the deficit with ``leaf_queued`` alone, so a leaf's first
checkout after a reset loaded that old value. Random content plus the quantum
wraps in 14 bits. A sum of 0 or below returned the leaf at once with nothing
served and checked in a negative deficit, which costs up to 8,192 / quantum
visits. A positive sum served the leaf up to about 8 KB beyond its quantum.

``leaf_deficit_written`` holds one bit per leaf. The ``clk_half`` line reset
clears it, and a check-in sets its leaf's bit in the apply cycle in which the
check-in is registered, beside the check-in's update of ``leaf_queued``.
The checkout load adds the quantum to the table's deficit only when both bits
of its leaf are high, and to 0 otherwise.

The bit is set when the check-in is registered, not when its table write
lands a cycle later, so that it changes in the same edge as ``leaf_queued``
for the same check-in and needs no phase of its own. A checkout whose read
was made before the write landed takes the deficit from the check-in
forwarding (``checkin_write[0]`` to ``[2]``), which holds the check-ins of the
three apply cycles before its load. A leaf also stays owned until its
check-in is applied, so its next checkout is accepted one cycle later at the
earliest and reads the table one ``clk_half`` cycle after the write.

Two fixes were weighed: this vector, and an initialisation sweep that writes
0 to all 64 entries after every reset and holds checkouts until it ends. We
built the vector. It costs 64 flops and no new state machine, and checkouts
go on from the first cycle after a reset. The sweep would stall checkouts for
64 write slots after every line reset, and it would need the scheduler
table's write port, which the check-ins use.

Packets and departures
~~~~~~~~~~~~~~~~~~~~~~

A set with packets and no packet in the dequeue raises ``packet_ready``; its
walker takes the head packet (``packet_take``) and the set marks itself
walking. The set departs the packet when the walker reports it: the count goes
down by one, the successor entry becomes the head, and for a group the deficit
is charged the packet's length, (k x 64) + last bytes, with k from the walker.

The successor of the head packet is the linking entry in its last cell ck. It
is known in one of two ways:

- If the count is 1 when a commit arrives, the tail is ck, so the commit's own
  linking entry is the successor and is kept at once.
- If the count is 2 or more when the packet starts, the entry was written at
  an earlier commit. The set raises ``successor_read`` and the walker reads
  the link of ck and returns it.

``depart_ready`` is high when the successor is known or the count is 1. The
dequeue never grants a packet's last cell without it. Both conditions hold
until the departure: the count only grows while the packet is walked, and a
commit that raises it from 1 supplies the successor in the same cycle.

Scheduler
---------

The scheduler runs on ``clk_qtr``.

Leaf selection
~~~~~~~~~~~~~~

Per group, the candidates are the leaves that hold packets, are not owned,
are mapped to the group and have a quantum above 0, while the group is
enabled. Each group searches its 64 candidates round robin from the leaf after
the one it selected last. The flush search takes the lowest leaf that holds
packets, is not owned, and has quantum 0 or a disabled group. The search is a
64-bit find-first in one ``clk_qtr`` cycle (3.56 ns), so we have not
pipelined it. Up to two checkout requests leave per ``clk_qtr`` cycle, taken
round robin over the idle sets; the queue manager accepts one per
``clk_half`` cycle. A set is idle again once it has checked in, and check-ins
also go round robin (see Check-in), so equal groups get equal shares of the
visits. A set requested in one cycle is skipped in the next,
because its idle flag may not yet show the accepted request.

Deficit round robin
~~~~~~~~~~~~~~~~~~~

Each visit adds the quantum to the deficit. The group serves whole packets
while the deficit is above 0 and the queue is not empty, and each packet is
charged its length at its departure. The deficit may go negative by up to one
packet, so no length is needed before the first grant. Deficits written at
check-in lie in -8,191 to 0, and a visit that finds the deficit still 0 or
below after the quantum checks the leaf back in at once.

Grants
~~~~~~

.. list-table:: Grant conditions for group g of N lanes
   :header-rows: 1

   * - condition
     - reason
   * - ``cell_ready[g]``: the walker's front cell has its link read, or is the
       packet's last cell with ``depart_ready``
     - release and departure at a fixed delay after the grant
   * - every lane of the group has 4/N credits, counting this cycle's returns
     - the FIFO never overflows
   * - no grant to g in the previous 4/N - 1 cycles
     - a lane port sends one word per cycle, so staging is free again
   * - the width code is valid and g is a multiple of N
     - striping
   * - slot B only: another group with no lane in common with slot A, and
       ``drain_wait`` low
     - two grants never meet on one lane; the drain walker gets a release
       cycle

Slot A goes to the first eligible group from a rotating start, slot B to the
next. Each lane credit counter starts at ``LANE_FIFO_WORDS``, takes one per
``cap_credit`` and gives 4/N per grant, in the same stage as the grant.

Dequeue
-------

Send walkers
~~~~~~~~~~~~

Each group has a walker with up to three known cells of its packet. The
walker always reads the link of its newest known cell, until it knows the
packet's last cell, and then reads that cell's link only when
``successor_read`` asks for it. The read of c0 also gives k. One send read
leaves per ``clk_half`` cycle, round robin over the walkers, and a walker's
next read leaves in the cycle its data arrives, so one walker reads one link
per ``clk_qtr`` cycle and stays ahead of a four-lane group granted every
cycle.

Dispatch pipeline
~~~~~~~~~~~~~~~~~

Both grants of a ``clk_qtr`` cycle advance their walkers in its first
``clk_half`` cycle, so the next grant decision sees both.

.. list-table:: Grant to lane port (grant register loaded at t)
   :header-rows: 1

   * - ``clk_half`` cycle
     - slot A
     - slot B
   * - t, first half
     - ``rd_valid``; walker advances
     - walker advances; cell registered
   * - t, second half
     - buffer read (middle edge); departure to the queue manager
     - ``rd_valid``
   * - t+1, first half
     - ``rd_data``; cell released; staging loaded on the middle edge
     - buffer read; departure
   * - t+1, second half
     - staging to the port register at the end
     - ``rd_data``; cell released; word p to the port register, the rest to
       staging

The first word of a granted cell is at the lane port two ``clk_qtr`` cycles
after the grant in both slots. A lane at position p of a group of N lanes
takes words p, p+N and so on of the cell, one per ``clk_qtr`` cycle, with
``dq_bytes`` from the packet's last cell bytes (0 beyond the packet),
``dq_first`` on its first word of the packet's first cell and ``dq_last`` on
its last word of the packet's last cell.

Staging
~~~~~~~

Each lane has four 128-bit staging words with byte counts and flags. The
grant spacing leaves every staging register empty when it is loaded, and an
assertion checks it at both load points.

Release
~~~~~~~

A sent cell is released in the ``clk_half`` cycle in which its data arrives:
after its buffer read, after its link was read, and, for a last cell, one
``clk_half`` cycle after its departure was applied. Any slot B write to that
cell's link was requested no later than the departure, so it lands before
slot A of any new owner can write the link. Releases of leaf cells decrement
``leaf_cells``.

Credit loop
-----------

.. list-table::
   :header-rows: 1

   * - ``clk_qtr`` cycle
     - stage
   * - 1
     - lane capacity register (``cap_credit``)
   * - 2
     - top input register (``credit_return``)
   * - 3
     - credit update and grant
   * - 4
     - buffer read
   * - 5
     - read register to staging and the port register
   * - 6
     - lane input register
   * - 7
     - FIFO write

The loop is 7 ``clk_qtr`` cycles against the bound of 9. Stages 4 and 5 rest
on an assertion that a granted group's base lane is valid at its port two
cycles after the grant.

Discard and flush
-----------------

A commit with ``commit_discard`` joins the discard set (set 9) like a commit
to an owned leaf, and does not count in ``leaf_cells`` or
``cnt_accepted``. The flush set (set 8) checks out a leaf found by the flush
search and keeps it until it is empty, or until the leaf is live again
(quantum not 0 and its group enabled). It then hands the leaf back at the next
packet boundary, after the packet in the drain walker, and the leaf's
remaining packets are sent.

The drain walker serves the discard set first and the flush set otherwise. It
walks one packet at a time and releases each cell without a buffer read. It
reads the link of a cell through the drain port in the cycle in which the
cell's number returns, so it walks one cell per two ``clk_half`` cycles. Each
walked cell waits in a release register for a ``clk_half`` cycle with no send
release. The walker raises ``drain_wait`` while that register holds a cell,
which holds grant slot B back, so the free cycle comes within two ``clk_qtr``
cycles. While the release port is free the walker therefore returns one cell
per two ``clk_half`` cycles, half the rate at which the ingress takes cells.
Each packet that leaves the flush set pulses ``cnt_dropped_flush``.

Configuration changes
---------------------

- A leaf remap or a quantum of 0 takes effect when the serving set leaves the
  leaf after the packet in the dequeue, or at the leaf's next selection.
- A disabled group finishes the packet in the dequeue, checks its leaf in and
  grants nothing more.
- A leaf with packets and quantum 0 or a disabled group is flushed, until it
  is live again.
- ``group_busy[g]`` is high while set g holds a leaf or any cell of g is in
  the walker, the dispatch pipeline, staging or the port registers. Each
  lane's staging and port register record the group of the cell that they
  hold, and count for that group alone, whichever group's width covers the
  lane.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - commit and departure of one leaf in one apply cycle, one packet queued
     - commit first: its linking entry is the successor, the departure makes
       it the head, count stays 1
   * - departure applied in cycle m, commit in m+1, one packet queued
     - the queue is empty at m, so the commit sets the head and writes no link
   * - commit to a checked-out leaf
     - applied to the set registers; slot B writes the tail's link if the
       queue is not empty
   * - commit to a leaf whose checkout is in flight
     - written to the table; the checkout read takes it by forwarding, or in
       the apply cycle of the load it is applied to the loaded copy
   * - commit in the check-in cycle of its leaf
     - applied to the set and written back with the check-in
   * - link read against a write in flight
     - the newest write requested up to the read's cycle is forwarded
   * - read of a tail cell's link before its write
     - never sent: ``successor_read`` needs a count of 2, which only a
       commit that has already requested the write can give
   * - several sets returning in one cycle
     - one checks in, round robin (see Check-in); the others keep their
       leaves owned until their turn
   * - two checkout requests for one set or one leaf
     - the first is accepted, the later one finds the set pending or the leaf
       owned and is dropped
   * - two grants in one ``clk_qtr`` cycle
     - always to two groups with no lane in common
   * - send release and drain release in one cycle
     - send release first; the drain walker waits
   * - check-in of a leaf, then its checkout by another set
     - the checkout read sees the check-in write directly or by forwarding

Assertions
----------

In the RTL, checked by every simulation with assertions enabled:

- staging is never loaded while it holds unsent words;
- the two grants of a cycle go to different groups, and grants go only to
  groups with a cell ready;
- no lane credit exceeds ``LANE_FIFO_WORDS`` and no grant takes more credits
  than a lane has;
- a granted group's base lane sends two ``clk_qtr`` cycles after the grant;
- every released cell entered a walk since its last release (a 512-bit map
  used only by the assertion);
- a departure leaving packets behind knows the next head, and every
  ``packet_take`` follows a ``packet_ready``.
