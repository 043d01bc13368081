Design review
=============

The design was reviewed from the requirements and the specification before
any RTL was written, again after the first changes to the line format and the
queue manager, and once more after the first full layout pass. Each finding
has a failing case worked through step by step, and was either fixed in the
specification or kept with a reason.

The last column names what covers a finding: a run of the top-level testbench
(``test=NAME``), an assertion in the RTL, a project check or a layout run. It
says nothing of the result, which is kept with the runs.

Findings on the first specification
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - An idle single-lane group with credits to spare is granted two cells
       of one 65-byte packet in consecutive ``clk_qtr`` cycles. The second
       cell overwrites the staging register while words of the first are
       still waiting in it.
     - serious
     - A group of N lanes is granted at most once every 4/N ``clk_qtr``
       cycles, the rate at which its lane ports empty the staging register.
     - ``test=lengths`` (65 bytes to an idle lane), staging assertion in ``pktz_dequeue``
   * - R2
     - With the queue tables on ``clk_half``, 64-byte packets at full rate
       need two read-modify-writes per ``clk_half`` cycle and get one, so the
       block delivers about 144 Gb/s.
     - serious
     - Both tables run on ``clk_line`` with fixed slots, two per ``clk_half``
       cycle.
     - ``test=workload``
   * - R3
     - Leaf 7 holds one packet whose last cell departs in the cycle a new
       packet is committed. One write order sends the old packet twice and
       frees its cells twice, the other links the new packet to a freed cell.
     - serious
     - ``pktz_queue`` alone owns queue state, applies a leaf's operations in
       order (commit first), forwards from writes in flight and frees a tail
       cell only after its link entry is handled.
     - ``test=races`` (second packet swept over 32 offsets), departure assertions in ``pktz_queue``
   * - R4
     - A 9,000-byte packet has written 128 cells when it is found too long,
       and nothing returns them. A few such packets leave the free list empty
       for good.
     - serious
     - The cells of a packet dropped part way go to a discard queue, which
       the dequeue releases without sending.
     - ``test=drops`` (``FREE_CELLS`` back to 512 when idle)
   * - R5
     - A 13-bit length cannot hold 8,192 bytes, and low-order bits alone give
       the same code for 1 and 129 bytes.
     - serious
     - The linking entry has a one-cell flag and the last cell's bytes less
       one, and the first cell's entry the cell count less one.
     - ``test=lengths`` (1, 64, 65, 129, 1,518 and 8,192 bytes)
   * - R6
     - A 9-stage credit loop needs all 12 FIFO words to keep a 16QAM lane at
       36 Gb/s. One late grant then empties the FIFO mid-packet, and 10 or 11
       words give only 28.8 or 32 Gb/s.
     - serious
     - The loop is 7 ``clk_qtr`` cycles, and parts keep a late grant from
       putting idle words in a packet (S1). With all eight lanes backlogged
       they take every grant slot, so a grant held back one cycle is never
       made up, and a walker's front cell is ready once its link read has
       left. A bench build at 10 words carries 35.70 Gb/s on a 16QAM lane
       (``fifo10-2``); the design has 14.
     - ``make bench-fifo10``; ``test=workload``; the grant-to-port latency
       assertion in ``pktz_dequeue``
   * - R7
     - A line reset stopped the dividers. No synchronous reset acted in the
       divided domains, ``s_axis_tready`` stayed high and the lanes kept
       stale words.
     - serious
     - The divider counters run through reset and are realigned on one
       ``clk_line`` edge. Each divided reset lasts a fixed number of its own
       cycles. ``s_axis_tready`` falls at the first ``clk_half`` edge of the
       reset, and ``sym_valid``, ``sym_sof`` and the AHB response follow the
       synchronized line reset directly.
     - ``test=resets``, ``test=phase``, ``make phase`` (all eighteen divided
       clocks against the top's, RTL and gates); ``divider_phase`` in
       ``pktz_clkrst``, ``count_aligned`` in ``lane_clkrst``
   * - R8
     - The ``clk_half`` stream had no clock or phase at the boundary. A host
       dividing on the other ``clk_line`` edge loses its whole margin, and a
       line reset alone moves the block's phase but not the host's.
     - serious
     - The block forwards ``clk_half`` as ``s_axis_aclk``, and the stream is
       timed against it at the pin (S2).
     - ``test=phase`` (``sym_sof`` counted in ``s_axis_aclk`` edges); sign-off
       port slack of ``s_axis_*``
   * - R9
     - ``hresetn`` during a register access leaves the line side's
       acknowledge high. The next access completes at once with old data and
       each later read returns the one before.
     - serious
     - After ``hresetn`` the ``hclk`` side starts no request until the
       synchronized acknowledge is low. A write in flight may or may not take
       effect, never twice.
     - ``test=resets``, ``command_stable`` in ``pktz_regs``
   * - R10
     - Configuration changed mid-packet. A remapped leaf resends freed cells,
       a group disabled mid-packet loses or resends cells, and a width or
       payload change mid-frame breaks shares and frames.
     - serious
     - Changes act at packet boundaries. A disabled group finishes its
       packet, drains to a frame end and reports idle. A format write to a
       busy group gets ERROR. A remap acts at the leaf's next packet.
     - ``test=config``, ``test=registers``
   * - R11
     - On a 4-lane group, 16 then 32 bytes and 32 then 16 bytes give the same
       lane streams, and a lane that gets no words cannot learn the share
       length.
     - serious
     - Every lane of the group gets a transfer for every packet, zero bytes
       allowed, and sends a part header for it.
     - ``test=groups`` (short packets rebuilt by the reference model)
   * - R12
     - A leaf with quantum 0 is never served, so its packets fill the buffer
       and all other leaves are dropped. The same follows a line reset, which
       clears the quanta, and holds for a leaf of a disabled group.
     - serious
     - Ingress drops packets of a disabled leaf, a per-leaf cell limit
       protects the buffer, and packets already queued are flushed (S6).
     - ``test=drops`` (a disabled and an over-limit leaf among live traffic)
   * - R13
     - In shift only the divided clocks reached ``scan_clk``. Chains with
       ``clk_line`` flops did not shift and their endpoints were unconstrained.
     - serious
     - Scan clock muxes at the ``clk_line`` and ``hclk`` roots of each level,
       and ``test_mode`` forces the divider gates open.
     - scan shift simulation (lane), sign-off timing in shift
   * - R14
     - Flip-flop dividers need about 335 ps of delay on the ``clk_line``
       sinks to balance the divided trees for hold, which breaks the 100 ps
       skew target.
     - serious
     - The dividers are clock gates on ``clk_line``, so the divided clocks
       are branches of one tree.
     - clock tree script
   * - R15
     - Top-to-lane paths have about 38 ps of hold at FF with zero skew. If the
       lane's divided-minus-``clk_line`` offset differs from the top's, no
       lane pin latency aligns both clocks.
     - serious
     - Equal offsets at both levels, the boundary held within 25 ps at FF,
       hold buffers on the top side.
     - flat timing script, clock tree script
   * - R16
     - The top's estimate of 16,000 cells leaves out staging, port
       registers, selects and repeaters, about 6,000 cells, which drives the
       FIFO sizing to 10 words.
     - serious
     - The top is re-estimated at about 22,000 cells, and 10 words are safe
       after R6.
     - first synthesis cell count (run ``synth-1``)
   * - R17
     - The kit's memory models OR new data into the old word and lack the
       write mask, so a reused cell reads back wrong.
     - minor
     - Our own simulation models of the three macros stand behind the
       wrappers.
     - ``test=drops`` (at least three times 512 cells written)
   * - R18
     - An IR split of 1% and 2% adds up to the 3% limit instead of staying
       under it.
     - minor
     - 0.8% in the lane and 2.0% at the top.
     - signoff ir, each level
   * - R19
     - If a packet could not cross a frame boundary, the room that the
       scheduler uses would be out of date by the length of the credit loop.
     - none
     - Shares cross frame boundaries, so a credit is plain FIFO room. The
       frame header points past the carried-over words.
     - ``test=groups``, ``test=lengths`` (16-word frames, shares across frame boundaries)
   * - R20
     - With the lane's ``clk_line`` pin on its west face, the clock runs from
       the top's east-edge port west past the lanes and back east to the
       packer, up to about 450 um.
     - minor
     - No change. The pin is placed to meet the 595 ps insertion target.
     - clock tree script

Second review
-------------

A second review of the specification, made in the same way, found the six cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - case
     - status
     - fix, or what remains
     - covered by
   * - S1
     - A grant arrives late while a lane is in the middle of a packet share,
       and the framer has to send idle fill inside the packet's data.
     - fixed
     - A share is sent as parts that cover only the bytes already in the
       FIFO, and idle words stand only between parts.
     - ``test=races`` (late grants), ``words_without_gap`` in ``pktz_lane`` and ``part_never_dry`` in ``lane_infifo``
   * - S2
     - ``s_axis_phase`` is a ``clk_half`` output with an 889 ps budget, one
       full ``clk_line`` period, so across corners the host cannot tell from
       it which ``clk_line`` edge is the ``clk_half`` edge.
     - fixed
     - ``s_axis_phase`` is replaced by ``s_axis_aclk``, a forwarded copy of
       ``clk_half``, and every other stream port is timed against it at the
       pin, 889 ps each way.
     - sign-off port slack of ``s_axis_*`` (run ``top-route-5``), every bench
       run (the host runs on ``s_axis_aclk``)
   * - S3
     - The frame header must point to a length header that starts later in
       the frame and is not yet known when the header is sent.
     - fixed
     - Idle words count as headers, and the pointer names the first header
       after the carried-over words, which is known at frame start.
     - ``test=groups`` (the decoder checks every frame's pointer in every run)
   * - S4
     - A departure reads the link entry of a tail cell whose write is still
       waiting in the shared write queue.
     - fixed
     - Link reads are forwarded from the writes in flight, and the two
       writers have fixed slots.
     - ``test=races``, departure assertions in ``pktz_queue``
   * - S5
     - The queue tables have no slot left for leaf selection or deficit
       updates.
     - partly fixed
     - Each group holds its leaf in registers, checked out at selection and
       checked in when its service ends, so a visit that serves several
       packets keeps a 16QAM lane at 36.0 Gb/s. A visit takes about 12.4
       ``clk_half`` cycles from one checkout of a set to its next, so when
       every 64-byte packet is a visit of its own the lowest lane carries
       34.72 Gb/s with the groups' payloads drawn from 16 to 4,095 words,
       under the 35.6 Gb/s target (listed as a miss).
     - ``test=workload`` (64-byte packets on eight lanes, quantum 512),
       ``test=races``; ``make port-throughput`` ``test=throughput_visits``
       (fails, ``tput-4``)
   * - S6
     - Packets of a disabled leaf or group hold their cells for as long as
       the leaf stays disabled.
     - fixed
     - They are flushed through the discard path and counted as dropped.
     - ``test=config`` (group disabled and quantum 0 with packets queued)

Review of the changes after the first full pass
-----------------------------------------------

The forwarded ingress clock, the symbol gating in the lane, the split of the
clock insertion between the levels, the grid, the cell ceilings and the lane
outline were reviewed by working cases at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - case
     - status
     - fix, or what remains
     - covered by
   * - D1
     - The symbol outputs seem short of time: 300 + 250 ps of insertion to
       the lane's output registers and their clock-to-output against the
       356 ps budget.
     - no finding
     - Port budgets count from the mean clock arrival at the registers, so
       the insertion delay is not part of the 356 ps. The insertion limits
       stand on their own.
     - sign-off output slack on ``sym_*`` at SS
   * - D2
     - Top-to-lane ``clk_qtr`` hold at FF. The two clock branches share
       little, and 5% OCV on about 225 ps each and the 8 ps hold uncertainty
       take about 30 of the 40 ps of a flop-wire-flop path, leaving about
       10 ps of real skew.
     - checked
     - The top's port and capacity registers for each lane are clocked
       from that lane's taps of the ``clk_line`` and scan trunks, through a
       mux and a ``clk_qtr`` gate of their own, so both ends share the clock
       path to the tap (I1). The boundary is timed flat at FF after common
       path pessimism removal, bit by bit and lane by lane, and hold cells go
       on the top side where it needs them.
     - flat timing script: hold through each of the 1,256 boundary bits, and
       each lane's parting point, hold and clock arrivals, failing a lane
       under 0 ps
   * - D3
     - An input launched by the host on its received ``s_axis_aclk`` arrives
       after the clock's flight, the host's tree and clock-to-output and the
       data's flight back.
     - stated
     - The 889 ps stays the budget, counted from the edge at the block's pin.
       The integration notes state what it holds and the input slack that
       the ingress registers leave.
     - sign-off input slack of ``s_axis_*``; :doc:`integration`
   * - D4
     - A line reset alone reloads the dividers, and in two of the four
       phases seems to give ``s_axis_aclk`` a cycle of one ``clk_line``
       period.
     - no short phase
     - The divide-by-2 gate opens on odd counts and the reload value is
       even, so a reload never shortens a phase. In half of the release
       offsets one low phase is stretched to 2.5 ``clk_line`` periods.
     - ``test=phase`` (releases at eight consecutive offsets, every phase of
       ``s_axis_aclk`` checked in every run)
   * - D5
     - With only a registered ``lane_rst``, a gate in the lane drops
       ``sym_valid`` two ``clk_line`` cycles after ``rst_line_n`` asserts.
     - fixed
     - ``lane_rst`` and its copy at the top are set as soon as the
       synchronized reset asserts, and the lane takes ``lane_rst`` through
       asynchronously set stages, so the symbol flags drop in the cycle in
       which the reset asserts. The release reaches every counter on one edge.
     - every line reset in the bench (flags low at the first ``clk_line``
       edge); ``make phase``
   * - D6
     - ``s_axis_tready`` gated from the reset synchronizer falls anywhere in
       the ``s_axis_aclk`` cycle, inside the host's sampling window.
     - fixed
     - ``s_axis_tready`` is a ``clk_half`` register, and the false path that
       the gate needed is gone.
     - bench monitor in every run (``tready`` changes only at
       ``s_axis_aclk`` edges); sign-off output slack of ``s_axis_tready``
   * - D7
     - A lane of 12,800 cells cannot fit the 2,540 um2 outline, and the stage
       at which the 62% is measured is not stated.
     - stated
     - The ceiling is a coarse synthesis guard and the outline binds first.
       Utilization is the synthesized cell area over the outline at the
       floorplan, and the routed cell area over the core is given beside it.
     - README targets table

Findings after the first release
--------------------------------

The top's gate simulation of release-1 failed ``test=workload`` from a random
start. The cause was traced in the RTL, and every read of storage without a
reset was then checked against the rule in the Resets section of
:doc:`specification`. Three findings came out of it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - In the top's gate simulation of release-1, ``test=workload`` from a
       random start (seed 2) carried 34.34 Gb/s on lane 0 with the
       synthesized netlist and 33.93 Gb/s with the final one, under the
       35.6 Gb/s target. The scheduler table is written only at check-in,
       and the checkout masked its deficit with ``leaf_queued`` alone. A
       leaf's first checkout after power-up therefore took the entry's random
       content, and after a line reset in mid-traffic the negative deficit it
       had checked in before the reset. The quantum added to random content
       wraps in 14 bits. The leaf either returns at once with nothing sent
       and checks in a negative deficit, which loses up to 8,192 / quantum
       visits, or is served up to about 8 KB beyond its quantum.
     - serious
     - ``leaf_deficit_written``, 64 flops beside ``leaf_queued``, is cleared
       by the ``clk_half`` line reset and set as a check-in is registered.
       The checkout takes the table's deficit only when both bits of its leaf
       are high, and the check-in forwarding covers a write not yet in the
       table (commit 7859f85). An initialisation sweep was not chosen,
       because it stalls checkouts for 64 write slots after every line reset
       and needs the write port of the check-ins.
     - ``test=deficit_reset`` (run ``bench-e1``: fails at seeds 1 to 30 and
       from zero start before the fix, passes at all after it);
       ``test=workload`` from random starts (``bench-e1``: 30.53 to 36.00
       Gb/s over seeds 1 to 30 before, 35.92 to 36.00 after; ``bench-r3``,
       with every memory entry drawn on its own: 24 of 30 seeds fail before,
       none after); the sign-off gate simulation of runs ``top-e1``,
       ``release-2`` and ``release-3``
   * - E2
     - Every bench run started from zero, so every memory model and every
       unreset flop began at 0. That is exactly the deficit that the
       scheduler assumed for a leaf never checked in, so no RTL run of the
       bench loaded a power-up deficit other than 0, and E1 showed first in a
       gate simulation from a random start.
     - serious
     - Every bench run starts from random initial state with its own seed,
       and ``make bench`` runs over several seeds. The memory models fill
       every entry on its own from the run's seed, where the simulator's
       random start gives all entries of one array a single value. A bench
       test of the deficit across resets and a four-state traffic run are
       added, the latter with unknown bytes beyond ``tkeep``. Every read of
       unreset storage is listed with its guard under Resets in
       :doc:`specification`.
     - ``make bench`` over seeds 1 to 5 from random initial state (run
       ``bench-e1``: 55 of 60 runs pass before the fix, 60 of 60 after);
       ``test=deficit_reset``; ``make xtraffic`` (5,260 unknown deficit
       samples before the fix, none after; ``xtraffic-3`` fails on a lane
       FIFO that keeps the unknown fill bytes); the bench and gate
       simulation of ``release-3``
   * - E3
     - After power-up with ``rst_line_n`` applied and ``hresetn`` not yet
       applied, ``line_linked``, ``line_execute`` and ``line_ack`` in
       ``pktz_regs`` keep their power-up values, because only
       ``host_reset_qtr``, the ``clk_qtr`` copy of the synchronized
       ``hresetn``, resets them. ``host_reset_last`` and the stages of
       ``u_sync_request`` and ``u_sync_host_reset`` have no reset at all.
       ``host_state`` also waits for ``rst_hclk``, so a power-up
       ``HOST_WAIT`` can raise a request with the unreset ``access_address``
       and ``access_write``, which the line side then executes.
     - minor
     - No change. The specification requires an AHB reset before the first
       register access, and ``hresetn`` holds the slave idle (P1) and clears
       the three flops through ``host_reset_qtr``. They stay
       out of the line reset so that the handshake runs through it and an
       access during a line reset is still answered, with ERROR. The start-up
       sequence of :doc:`integration` holds ``hresetn`` low from power-up
       together with ``rst_line_n``, so no request starts from power-up
       state.
     - ``test=resets`` (an access in the first cycle after each reset);
       ``make xcheck`` (both resets from an all-unknown start);
       ``make xtraffic``

Findings at releases 1.0 and 1.0.1
----------------------------------

The releases and their records were read again against the runs. F1 to F3
came from release 1.0, G1 to G4 from release 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - The free list's store write enable stuck at 1 (top mutant 100) was
       argued harmless because the extra write lands in an empty slot. With
       all 512 cells free, the write slot and the read slot of the store
       could share one address, and the extra write would then replace the
       next cell to be handed out.
     - minor
     - No change. The ready queue refills whenever it holds two or fewer,
       so the store never holds more than 510 of the 512 cells and its read
       and write slots never meet (lines in the mutant record). A full-buffer
       fill that reads 0 free cells caught a store that holds back its last
       entry, but was not kept (G1).
     - the argument in the mutant record; mutants at the top
   * - F2
     - Eight mutants (top 2, 5, 16, 23, 100; lane 27, 96, 98) survived
       release 1.0, and two of them (top 2, lane 96) fire an RTL assertion
       that mutant runs leave out.
     - minor
     - Lane 98 is killed by ``test=alignment``. The others have a written
       argument each, with the lines read, and top 16 and 23 are stopped by
       the flow's check of the macros' clock pins. They stay listed as
       survivors.
     - mutants at both levels; the pending row for the survivors
   * - F3
     - The simulator's random start gave every entry of a memory model one
       value per seed, and the four-state traffic run drove known bytes
       beyond ``tkeep``.
     - minor
     - The memory models fill every entry from ``+random_start`` and the
       instance name, and the four-state traffic run drives unknown bytes
       beyond ``tkeep``.
     - ``test=workload`` from random starts (``bench-r3``); ``make
       xtraffic`` (``xtraffic-3``)
   * - G1
     - The full-buffer fill written for F1 caught a store that holds back
       its last entry, which no kept run sees, and was dropped because a
       ``FREE_CELLS`` poll could miss the moment at 0 free cells. A fault
       that loses one cell per fill passes every kept bench run.
     - minor
     - Open. A fill that holds every group off, so the buffer stays full with
       ``s_axis_tready`` low, needs a change to the testbench, which stays
       locked through the hold-buffer work.
     - not covered yet
   * - G2
     - The memory models fill every entry from ``+random_start``, which
       replaces the simulator's random start, so the four gate starts of one
       sign-off entry load the same memory contents.
     - minor
     - Open, for the next change to the testbench: each entry drawn from the
       run's seed and the simulator's own seed.
     - not covered yet
   * - G3
     - Only the lane's chains were shift-simulated, so a broken stitch among
       the top's chains passed every check, and a stitch changed after the
       tree made one likelier.
     - serious
     - ``make scan-top`` shifts every chain of the top's final netlist with
       the lanes' final netlists, and ``make signoff`` runs it.
     - ``make scan-top`` (``scan-top-1``: passes, fails on a copy with one top
       stitch broken and on one with one lane stitch broken)
   * - G4
     - The top carried 11,329 hold buffers, 14% of its placed cells, and each
       lane 1,246, with the classes and causes read in the hold record.
     - serious
     - Each class fixed at its cause (H1 to H3).
     - ``make hold-buffers``; sign-off timing; ``make flat-timing``

Findings at the hold measurement of release 1.1
-----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - The repair kept 10 ps of hold in hand in the lane and 20 ps at the
       top over every class. Before repair 711 of the lane's 2,607 scan
       inputs lay under 10 ps and 2,714 of the top's 12,689 under 20 ps.
     - serious
     - The difference between the repair's estimate at global route and the
       extraction of the final layout was measured by class (``make
       hold-gap``). The repairs before routing aim at 3 ps, its first
       percentile at the top, and a hold repair on the extracted routes
       (``flow/hold_eco.tcl``) mends what routing takes under 3 ps. The 8 ps
       hold uncertainty of the constraints stays.
     - ``make hold-gap``; ``make hold-buffers``; sign-off hold at FF;
       ``make flat-timing``
   * - H2
     - Chains crossed between clock branches up to 307 times, and each hop
       between leaves paid the leaves' skew in shift (worst -24.5 ps before
       repair, ``checkout_deficit_line[7]`` to ``checkout_deficit_s[7]``).
       The two trees' means in shift lie within 2 ps of each other, so the
       cost is the leaves', not the trees'.
     - serious
     - Once the tree is built, each chain is ordered by branch, leaf buffer
       and place, from the latest shift arrival at FF to the earliest
       (``flow/scan_reorder.tcl``), with the same flops, ends and
       synchronizer pairs.
     - ``make scan-top``; ``make scan-lane``; equivalence of the lane's final
       netlist; shift hold at FF; ``make hold-buffers``
   * - H3
     - The flow's timer gave no reconvergence credit to the stream inputs,
       which count from the forwarded clock at its pin: about 32 ps of the
       worst -48.0 ps at the ingress. The rest was real, the port registers'
       leaves after the forwarded clock's tap. The lane's inputs counted a
       minimum delay of 0 from a register near the mean, so all 153 boundary
       registers were buffered for the top's whole clock-to-output (worst
       -26.1 ps before repair).
     - serious
     - The forwarded clock's edge at the pin is put no earlier than the
       latest ingress port register's clock by delay buffers, which the
       specification, the interface note and the integration notes state.
       The repairs give each stream input the credit of its shared clock
       path, measured on the database (``flow/port_hold_credit.tcl``). Inputs
       that count from a register's clock pin get none: sign-off gives none
       there either, as a trial that credited them showed (one scan input
       short by 7.5 ps at sign-off). The committed constraints keep 889 and
       0 ps at the pin. The lane's constraints count 25 ps of minimum input
       delay, against the earliest flat arrival of 40.6 ps at FF (Hold at the
       lane boundary in :doc:`specification`).
     - sign-off hold at FF on the stream inputs; ``make lane-budget``;
       ``make flat-timing``; ``make hold-buffers``
   * - H4
     - The readings before repair use parasitics estimated from placement,
       so their counts under each margin are estimates.
     - minor
     - The before and after figures of the hold record come from the final
       layouts, their extraction and the sign-off command.
     - the hold record
   * - H5
     - This table had no rows for the findings on the releases (F1 to F3,
       G1 to G4) or for these.
     - minor
     - Rows added above and here.
     - this table
   * - H6
     - laypnr's hold repair also pads endpoints that already meet its margin.
       On the layout of the flow of H1 to H3 its pass at global route found 4
       endpoints under 3 ps and added 2,077 buffers, and 1,215 buffers ended
       at the AHB write data registers, whose pins all lay above 0 ps with
       every hold buffer taken out.
     - serious
     - The top's repairs after the tree and after global routing take
       ``-hold_missed_only``, as the routed repair already did
       (``flow/repair_args.tcl``): 2,018 hold buffers at the top, with sign-off
       hold at +0.8 ps and setup 18.1 ps better. The lane keeps its repairs,
       under its target.
     - ``make hold-buffers`` (fails the top over 4,000); sign-off hold at
       FF; ``make flat-timing``; ``make lane-budget``
   * - H7
     - Each memory's clock pin hangs on a leaf buffer of its own, a few ps
       after its write registers' clocks, and the unshared branch's
       early/late spread makes up the rest of the 50 ps hold time of the
       memory model: 163 hold buffers end at memory pins.
     - minor
     - Each memory clock pin's leaf hangs one level higher on its branch
       where the pin lands under 20 ps before its registers at FF, and the
       flow's macro pin check holds each memory to an earliness window
       against its own registers in place of the 30 ps from the registers'
       mean (I3).
     - ``make hold-buffers`` (class counts); ``make memory-clock``; the
       flow's macro pin check; the hold record

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - I1
     - The specification had the top's boundary registers for each lane
       clocked from the trunk tap that feeds that lane's pin, but the layout
       hung them on the top's own tree, so a boundary path's two clock paths
       shared only the port wire and the root mux (5.5 ps of credit at FF),
       or the scan clock wire to the hub in ``shift`` (13.1 ps). With the
       top's padding of the lane inputs gone, flat boundary hold at FF was
       +8.2 ps in ``func`` (lane 3) and +4.3 ps in ``shift`` (lane 0) in
       ``release-5``.
     - serious
     - Each lane's port and capacity registers at the top take ``clk_qtr``
       from a mux and gate of their own in the clock and reset unit, fed from
       that lane's taps of both trunks and lined up with the lane's registers
       by a buffer chain. They part at the tap in both modes (16.9 to
       28.0 ps of credit at FF), and the worst boundary hold at FF rose to
       +25.0 ps (``func``) and +28.1 ps (``shift``), with no hold cell at a
       lane input (``d2-7``). The routed hold repair at the top aims at 6 ps
       since (sign-off read 3.1 ps under 0 on the first layout, ``d2-4``).
       The top's hold buffers rose from 2,018 to 2,255, most at registers
       fed from input ports, away from the boundary, and sign-off setup at SS
       fell from +111.4 to +71.4 ps.
     - ``make flat-timing`` (boundary by lane, both modes, SS and FF, seen
       failing at a 10 ps limit, ``d2-2``); ``make phase`` (the eight new
       gates against the top's); locked testbench; ``make scan-top``;
       sign-off slack
   * - I2
     - Every lane branch is balanced to the FIFO branch, which runs through
       the ``clk_qtr`` divider gate, a buffer and an entry gate. ``clk_half``
       lands 2.6 ps over its 250 ps share at SS, and the figure came from a
       probe that was not kept.
     - minor
     - The lane insertion is a committed check in ``make checks``, seen to
       fail at 250 and 240 ps. No gate level came off the FIFO branch:
       sized, cloned or unbuffered divider gates made it later, and entry
       gates from the line root took 14 to 22 ps off the FIFO but put the
       other branches 8 to 20 ps later through the scan clock mux, with a
       two-cycle exception on the FIFO's read paths that the top's flat
       timing would not see. The mux, which every branch shares, now has a
       copy that drives the root buffer, so each drives one load, and the
       ``clk_half`` stage aims 4 ps ahead of the FIFO for its measured
       offset at extraction: 240.6, 244.6 and 242.2 ps.
     - ``make lane-insertion``; lane sign-off; ``make equiv-lane``; ``make
       phase``; the lane clock record
   * - I3
     - Buffer macro clock pins sit on a later branch than their write
       registers (H7): at FF the registers' mean lay up to 7.0 ps before the
       memory pin, 163 hold buffers ended at memory pins, and the top's
       worst hold in ``func`` at FF was +1.1 ps at a buffer macro's
       ``wd_in[37]``.
     - minor
     - Each memory clock pin's leaf buffer hangs one level higher on its
       branch where the pin lands under 20 ps before its registers at FF,
       paid from the address register's setup slack to the memory (least
       +228.8 ps at SS at a buffer macro after the move). Buffer macros now
       land 9.2 to 19.8 ps before their write registers at FF: 27 buffers at
       memory pins, 1,769 at the top. A second level loads nets that clock
       hundreds of registers and cost more hold than it saved, so the two
       queue tables, on one branch with two buffer macros, land up to
       6.5 ps after their registers at the flow's check (2.0 to 3.6 ps
       before them on the final extraction), and the register files keep
       12 buffers.
     - ``make hold-buffers`` (class counts); ``make memory-clock``; the
       flow's macro pin check (fails on the tree of release 1.1); sign-off
       hold at FF
   * - I4
     - The lane's hold repairs after the tree and global routing still pad
       endpoints that meet their margin (220 hold buffers, 59 of them from
       the pass after global routing).
     - minor
     - The lane's repairs take ``-hold_missed_only`` as the top's do: 161
       hold buffers, none from the pass after global routing, and 178, 2 of
       them from that pass, with the tree of I2. Sign-off hold at FF is then
       +10.7 ps in ``shift`` and +11.7 ps in ``func``. At the top, sign-off
       read up to 10.0 ps less hold than the routed repair on the same
       endpoints (``corr-1``), mostly on inputs whose reference register the
       repair had picked before extraction, and 5.9 ps with the constraints
       read again after it (``corr-2``; 5.1 ps in the lane). The routed repair
       now reads them again and aims at 6 ps at both levels: sign-off hold at
       FF is +4.2 ps at the top on ``int-2`` and +5.3 ps on ``int-3`` (I7).
     - ``make hold-buffers``; ``make hold-correlation``; sign-off hold at
       FF; ``make flat-timing``
   * - I5
     - The lane lost 17.5 ps of setup at SS in release 1.1 (``lane_rst`` to
       ``u_clkrst.divider_count[1]``) and its wire grew 12.8%, neither traced,
       and the hold record cited figures of probes that were not kept.
     - minor
     - Traced (``lane-trace-1``, ``wire-1``): 12.3 ps of the setup came from
       two hold buffers that the lane's repairs padded onto ``lane_rst``, and
       7.6 ps from the flop's scan input, which the chain order no longer
       holds constant. The wire grew on the nets that carry a scan hop
       (6,131 of 7,271 um), so the chain order by branch and leaf set it. The
       lane's repairs no longer pad, and ``lane-int-1`` has no hold buffer on
       ``lane_rst``, but the path reads +98.4 ps there, 4.2 ps under
       release 1.1; that difference was not traced. The chain order by place
       within each branch was not tried. The AHB and memory figures are read
       again by committed probes (``hold-paths-2``, ``memclk-1``).
     - ``make path-trace``; ``make wire-classes``; ``make memory-inputs``;
       ``make hold-paths``; sign-off setup
   * - I6
     - The hand-off views existed only in a build folder after ``make
       views``, so integration got them only by running the flow, and the
       sign-off command's rebuilt item had nothing to judge at either level.
     - minor
     - The LEF, the Liberty views at SS, TT and FF and the stand-alone
       constraints of both modes at each corner are kept in ``views/LEVEL/``
       and renewed by ``make renew-views RUN=NAME``. ``make signoff`` writes
       the views before the command, whose ``[[rebuilt]]`` entries compare
       the kept views with them. Two builds of release 1.1 gave the same
       views byte for byte (``views-1``).
     - sign-off rebuilt item at both levels (``rebuilt-1``, seen failing in
       ``rebuilt-bad-1``); ``lane-views-1``
   * - I7
     - On the first layout with every change of the release (``int-2``) the
       top had 2,162 hold buffers, over the 2,018 of release 1.1. 1,869 sat
       on the stream inputs, each of which needs 45 to 52 ps at FF in
       ``shift``, where it counts from the register at the mean clock
       arrival, and the repair built that delay from BUFx2 cells of about
       13 ps, since the platform bars the HB delay cells.
     - minor
     - The top's hold repairs take the four HB delay cells in a call of their
       own after setup repair (``HOLD_DELAY_CELLS``). Freed for the whole
       repair, they went into setup repair too, which put an HB1xp67 on
       ``test_mode``, and sign-off failed slew at the lane clock muxes
       (``hold-db1``). With hold repair alone the top has 1,097 hold
       buffers, 746 of them at registers fed from input ports, and sign-off
       reads setup +95.6 ps at SS and hold +5.3 ps at FF (``int-3``). The
       lane, within its target, keeps its BUFx2 cells.
     - ``make hold-buffers``; sign-off slack and electrical; sign-off drc
       and lvs on ``int-3``

Findings at the ports after release 1.2
---------------------------------------

Simulations of ``pktz_top`` from its ports, from a random start of every flop
and memory entry in the default and the ten-word build, gave P1 to P6, and P7
came with the tests of P4. P8 came from the views and the top's sign-off
configuration. A port case is a run of the port testbench (``make
port-tests``), named as in its case list and run with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - With ``rst_line_n`` released 30 ``clk_line`` cycles before
       ``hresetn``, about one power-up in ten left the AHB slave in its
       power-up state through ``hresetn``: ``ahb_hreadyout`` stayed low after
       the first address phase, or every transfer ended at once with OKAY and
       read data 0, or ``ahb_hresp`` was high on an idle bus. A transfer
       state machine that powered up waiting, with its transfer marked as
       taken during ``rst_hclk``, was never restarted by ``hresetn``, and the
       request and both outputs had no reset. With ``hresetn`` alone, a write
       made two ``hclk`` edges into the reset was taken and made.
     - serious
     - ``hresetn`` itself holds the slave idle at every ``hclk`` edge at which
       it is low: ``ahb_hreadyout`` 1, ``ahb_hresp`` 0, request low, nothing
       captured. ``rst_hclk`` alone only abandons a request in flight. A
       transfer at the first edge at which ``hresetn`` is high, or later, is
       answered normally whichever reset is released first. This needs
       ``hresetn`` released synchronously with ``hclk``, which the interface
       states.
     - port cases ``power_up`` and ``power_up_ahb_first`` (40 random starts
       each), ``hreset_alone``, ``hreset_first``
   * - P2
     - A ``LEAF_CFG`` write with ``rst_line_n`` asserted about 11 or 20
       ``clk_line`` cycles after its address phase was answered OKAY after
       the reset, which had cleared it, and a ``PKT_DROPPED`` read that
       overlapped a reset returned the count from before it with OKAY. The
       line side decided the rejection as it started a request and executed
       it a cycle later, when ``rst_qtr`` could have risen, and an
       acknowledge that runs through the reset could reach ``hclk`` ahead of
       ``line_in_reset_hclk``.
     - minor
     - A request that executes while ``rst_qtr`` is high is rejected, and the
       ``hclk`` side answers ERROR when it saw ``line_in_reset_hclk`` while
       the request was up. A line reset asserting in the last three ``hclk``
       cycles of a transfer (12 ns at 250 MHz) can still leave an access
       made before it answered OKAY. No logic closes that window, and the
       interface states it.
     - port cases ``line_reset_write``, ``line_reset_read``
   * - P3
     - Group 4 narrowed from 4 lanes to 2 or 1, or group 0 from 2 to 1,
       raised ``cfg_enable`` on the lanes it gave up whenever it was busy:
       they sent frames of idle words in the old format, ``STATUS`` showed
       them busy, and an enable of a group on them was answered ERROR. A
       lane kept the group of its last format, and that group's busy state
       enabled it.
     - serious
     - A lane that no enabled group covers stays enabled only while its last
       group is busy and that group's present width still covers it.
     - port cases ``narrowed_4_4to2``, ``narrowed_4_4to1``,
       ``narrowed_0_2to1``
   * - P4
     - Rewrites of a busy 4-lane or 2-lane group's own ``GROUP_CFG`` value
       were answered ERROR (14 to 25 of 17 to 25), and a disable followed at
       once by an enable was refused and left the group disabled. A lane's
       staged and port words counted for every group whose stored width
       covered the lane, so groups 5 to 7, never written, read busy while
       lanes 5 to 7 carried group 4's cells.
     - serious
     - Each lane records the group of its staged cell and of its port word,
       and counts for that group alone.
     - port cases ``busy_4``, ``busy_2``; ``test=config`` (group 4 of four
       lanes rewritten and re-enabled while busy)
   * - P5
     - Eight equal single-lane groups with a quantum of 1 byte: lanes 0 to 6
       carried 1.51 Gb/s and lane 7 0.59 Gb/s. Check-ins went to the lowest
       returning set, one per ``clk_half`` cycle, so set 7 and the flush set
       waited with their leaves owned, and the scheduler did not select them.
     - serious
     - Check-ins go round robin over the returning sets, so a set checks in
       no later than the ninth ``clk_half`` cycle in the returning state.
     - port cases ``fairness``, ``fairness_q3``; ``test=races`` (check-in
       round over all 64 leaves)
   * - P6
     - One backlogged single-lane 16QAM leaf with packets of 4,000 to 8,192
       bytes at the full stream rate: after about 10 us the lane carried 0.35
       to 0.95 Gb/s, ``FREE_CELLS`` read 5 to 14 and ``PKT_DROPPED`` climbed.
       The drain walker returned one cell per five ``clk_half`` cycles, a
       fifth of the ingress rate, so every returned cell went at once to a
       packet that could not complete, whose cells joined the discard queue.
     - serious
     - The drain walker reads a cell's link in the cycle in which the cell's
       number returns and releases one cell per two ``clk_half`` cycles
       through a release register. The ingress admission rule is unchanged.
     - port cases ``overload``, ``overload_mixed``, ``overload_short``
   * - P7
     - A disable followed at once by an enable could leave a backlogged leaf
       owned by the flush set for good, every packet of it flushed, because
       the flush set kept a leaf until its queue was empty.
     - serious
     - The flush set hands the leaf back at a packet boundary once the leaf
       is live again (quantum not 0, group enabled), and its remaining
       packets are sent.
     - port cases ``busy_4``, ``busy_2`` (the enable after a disable);
       ``test=config``
   * - P8
     - Every Liberty view, the lane's included, was written from the
       ``func`` constraints, whose case analysis removes the scan arcs, and
       the top's sign-off read that lane view in both modes. The 24 chain
       heads ``scan_in[8:31]`` and the eight lane scan enables, wired
       straight to the lanes' pins, ended on macro pins with no check in
       ``shift``, and no endpoint was reported unconstrained.
     - minor
     - ``make views`` writes a ``shift`` timing view of each level at each
       corner from the level's ``shift`` constraints. The top's sign-off
       times ``shift`` at the corners WC, TC and BC, where the lane macro
       takes its ``shift`` view (:doc:`integration`, Scan).
     - top sign-off slack in ``shift`` at WC and BC
