Mutants of the top
==================

Run ``mut-1`` (``signoff run signoff/pktz_top.toml --only mutants``, 603 s,
six cores) drew 30 mutants over all modules and 20 more in control logic, and
ran every bench run against each.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
   * - all modules
     - 24 of 30 (80%)
     - 85%
   * - control logic
     - 18 of 20 (one more proved equivalent)
     - 70%

The lane's own draw (run ``mut-lane-1``) caught 27 of 30 and 18 of 20.

Survivors
---------

Each survivor was applied by hand to a copy of the RTL and run in the
simulator, to find what it changes at the ports.

- **2** (``lane_encap``, the share-open flag stuck at 0 in one branch). The
  flag only enters the lane's drained test, which needs the group disabled
  with a share open, the FIFO empty and no transfer or credit for 12
  ``clk_qtr`` cycles. Round robin grants an eligible group within 8 cycles,
  so the top never stalls a packet that long. This is a reasoned bound, not a
  proof. The RTL assertion ``first_part_flag`` fails on every split share in
  the mutant, but mutant runs leave assertions out.
- **5** (``pktz_queue``, the deficit table read moved to the other
  ``clk_line`` slot). The table is written only on phase-0 edges, so a read in
  either slot of the same cycle returns the same word, and forwarding covers
  the write in flight. No port behaviour changes.
- **13, 23** (``clk_line`` inverted at the clock pin of a buffer macro and of
  the deficit table). The macro then acts on the falling edge, half a period
  after registers that hold their inputs for a whole period, which a
  zero-delay simulation cannot tell apart. Timing checks see it.
- **14** (the lane's divider counter reloaded on every cycle of a line reset,
  so its divided clocks stop during reset). The divided resets are reloaded
  at the release and act at A+4 and A+8 as in the design, the symbol outputs
  are held in reset to A+5 and the top ignores the lane's capacity outputs to
  A+12, so no port differs.
- **31** (``lane_infifo``, a bit of ``part_end_select`` stuck at 1 in one
  lane). Not analysed yet.
- **100** (control: the free list's store write enable stuck at 1). The extra
  write lands in the slot written next, which is always empty, and the real
  release write lands there before any read. No port behaviour changes.
- **104** (control: the round-robin start among groups fixed). It turns the
  group round robin into a fixed priority, which only delays groups, because
  spacing holds any set of groups to two grants a ``clk_qtr`` cycle. A phase of
  the workload run with eight single-lane groups did not keep three groups
  backlogged, since the ingress rate equals the lanes' total, and did not
  catch it; that phase was taken out again.

Two more (16 and 20) only show with ``test_mode`` high and are set aside by
the sign-off check, since ``test_mode`` is held low for it.

What is open: the catch rate is under its bar; survivor 31 needs a look, and
104 needs a test that holds three or more groups backlogged while the discard
path drains.

Survivors of ``release-2``
--------------------------

The release sign-off left five survivors at the top (2, 5, 16, 23, 100) and
three in the lane (27, 96, 98). Each was applied to a copy of ``rtl/`` and
followed from the changed line to the ports. The sign-off command takes
twelve bench runs at most, so the run of the groups test at its second seed
(``test=groups +seed=2``) gave its place to ``test=alignment``. Runs
``bench-m3`` (bench builds on the design and on each copy) and ``mutsta-3``
(timing of the top with mutants 16 and 23) hold the figures below.

- **Lane 98** (``lane_clkrst``, ``lane_rst`` inverted into ``align``). The
  divider counter is 1, not 0, after the alignment edge, so every lane's
  divided clocks run one ``clk_line`` cycle ahead of the top's. The first
  port difference is each lane's first label after a release, at A+52
  instead of A+53. ``test=phase`` did not see it, because it learns the
  ``sym_sof`` phase from the first frame and all eight lanes move together.
  The interface note (Symbol labels) now gives the rule: ``sym_sof`` only in
  a cycle that begins at an odd edge from A, and a lane's first label after a
  line reset at A+4j+1, with ``sym_sof``. A monitor applies it in every run,
  and ``test=alignment`` releases the line reset at each of the four old
  divider counts and once in mid-traffic, and requires the lanes of one group
  to start together. Killed.
- **Lane 27** (``lane_infifo``, the full-run compare held at 1). In the
  lane's draw the mutant is one 13-bit compare, for the offset of 12 entries
  beyond the part in progress. It changes a word only when the FIFO holds 13
  or more entries ahead. The credit loop keeps two or more credits in flight,
  and at most 12 were seen over every test and two QPSK patterns built to
  fill the FIFO (a probe build that reads inside the design, which the bench
  may not do). The mutant passes every run. No test reaches it from the
  top's ports; this rests on the credit count and those runs, not on a proof.
- **Top 2 and lane 96** (``lane_encap``, ``share_open`` held low). The flag
  is read only by the framer's drained test (``lane_framer.sv``, line 55). A
  lane's ``cfg_enable`` falls only after its group is no longer busy
  (``pktz_regs.sv``, line 500), which covers every grant and transfer in
  flight, and the lane's quiet count restarts on every transfer and credit.
  While a share is open after its last transfer, the FIFO holds data or the
  encapsulation is busy, so the drained test is false with or without the
  flag. The part header's first-part flag comes from the FIFO's window, not
  from ``share_open``, so the frames are the same. The interface note (Group
  enable) now states that a lane never stops inside a share. Three rounds
  that disable every group while each of its lanes shows a share open were
  written for the groups test. They passed on both mutants, as the argument
  says, and also on a copy that, besides holding ``share_open`` low, lowers
  ``cfg_enable`` without waiting for the group, since the group's remaining
  transfers keep arriving within the lane's quiet count. Seen to fail on no
  bad input, they were not kept. No test at the top's ports kills either
  mutant. A bench of the lane alone would, and the sign-off command counts
  such a bench only outside a release.
- **Top 100** (``pktz_freelist``, the store's write enable held at 1). The
  extra write goes to the slot of the next release. The store holds
  ``store_count`` live slots from ``store_read``, releases enter it only when
  the ready queue would be full, and the queue refills whenever it holds two
  or fewer, so it keeps at least two cells while the store holds any. The
  store then never holds more than 510 of the 512 cells (508 or 509 with the
  buffer drained), the written slot is never live, and the read and write
  slots never meet. Lines read: ``pktz_freelist.sv`` 22 to 152, the register
  file model, ``pktz_enqueue.sv`` 43 to 45, ``pktz_dequeue.sv`` 491 to 500.
  A test that fills all 512 cells three times through one four-lane QPSK
  group, requires a ``FREE_CELLS`` read of 0 and drains with every packet
  checked passed on the mutant, as the argument says, and failed on a store
  that holds back its last entry, which no other run saw. It was not kept:
  the buffer sits at 0 free cells only for moments, and when the rounds ran
  at the end of the drops test the register polls missed the 0 in two of six
  rounds on the design (fewest 1), so the test would fail the design by
  chance.
- **Top 5** (``pktz_queue``, the deficit table read in the other
  ``clk_line`` slot). Address and valid are ``clk_half`` registers, and the
  table is written only at ``clk_half`` edges, so a read at the middle edge
  returns the word that the read at the end edge would. The forwarding covers
  the same three check-in writes, and ``leaf_deficit_written`` masks the
  value after the read in both. Lines read: ``pktz_queue.sv`` 92 to 108, 187
  to 330 and 552 to 610, the register file model. No port can differ in a
  simulation without delays.
- **Top 16 and 23** (``clk_line`` inverted at the clock pin of one buffer
  macro, and at the read clock of the deficit table). Every input of the
  macro is a rising-edge register held a whole period, and its output is
  sampled at a later rising edge with no write between, so the macro does
  the same operation half a period early. Lines read: ``pktz_cellbuf.sv`` 20
  to 144, ``pktz_queue.sv`` 97 to 108 and 248 to 280, both macro models. No
  simulation without delays can see them. The timing is in the second table:
  the synthesized netlist still meets the half-cycle paths, and the release
  layout with the inversion edited in fails them. A flow run on each mutant
  stops at the macro clock pin check after the tree (no rising ``clk_line``
  arrival at the pin); with that stop lifted in a scratch copy, the repair
  closed the paths. The flow's check, which runs in ``make signoff`` and not
  in CI, is what catches these two.

.. list-table:: The alignment check on the design and on lane 98 (``bench-m3``)
   :header-rows: 1

   * - runs
     - lane 98
     - design
   * - ``test=alignment``, seeds 1 to 5
     - BENCH FAIL at every seed (1,415 to 1,418 errors; the first at A+52)
     - BENCH PASS at every seed (48 first labels, 1,374 ``sym_sof`` checked)
   * - the other eleven sign-off runs, seed 1
     - all eleven BENCH FAIL, through the monitor
     - all pass; ``make bench`` 60 of 60 at seeds 1 to 5

.. list-table:: Worst setup slack at the mutated macro pin, SS (``mutsta-3``)
   :header-rows: 1

   * - netlist
     - 16, into / out of the macro
     - 23, into / out of the read port
     - design, the same pins
   * - synthesized, ideal clocks
     - +15.7 / +113.1 ps
     - +151.2 / +113.8 ps
     - +460.2 / +557.6 ps and +541.1 / +558.3 ps
   * - release layout with an inverter edited in
     - -99.0 / -222.6 ps
     - -120.5 / +4.5 ps
     - +295.4 / +277.4 ps and +284.2 / +493.0 ps
   * - flow run on the mutant, pin check lifted
     - +64.9 / +1.4 ps
     - +74.7 / +63.7 ps
     - +288.3 / +268.1 ps and +272.3 / +503.5 ps

The edited layout has no parasitics on the inverter's nets and no repair,
and the flow runs were timed with the flow's own extraction, not the sign-off
command's. The flow stops for these mutants through the pin check's "no
rising arrival" error, not through its 30 ps offset rule; the offset of an
inverted pin was not measured. Mutant runs leave assertions out, so the bad
inputs were run with ``+verilator+noassert``.

Survivors after the port-fault mends
------------------------------------

The mends of design review P1 to P7 and the walker's early ready (R6) drew
three new survivors at the top, which took the catch over all modules from 26
to 23 of 30, under its bar of 26 (``mut-ci-2``, the CI part of the top on the
mended RTL, and ``record-9``). The control draw still catches 19 of 20, and
the lane's draws are unchanged. Each new survivor was applied to a copy of the
RTL and run through the port tests (``make port-tests PORTS_RTL=...``) and
the locked bench at seeds 1 to 3 (``make bench BENCH_RTL=...``).

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - locked bench, seeds 1 to 3
     - port tests
   * - 4
     - bit 1 of lane 5's port-word group inverted (``pktz_dequeue``)
     - every run passes
     - ``busy_4`` and ``narrowed_4_4to2`` fail in both builds: group 6 reads
       busy while lane 5 carries group 4, so enables of groups 4 and 6 are
       answered ERROR
   * - 24
     - applied as every port word's term of ``group_flight`` stuck at 0
       (``pktz_dequeue``), a stronger form than the one drawn (below)
     - every run passes
     - every run passes
   * - 29
     - applied as every leaf a flush candidate (``pktz_sched``); the command
       draws one leaf's term alone (below)
     - every run passes
     - on the every-leaf copy, ``fairness`` and ``fairness_q3`` fail in both
       builds (lane 0 at 0.56 Gb/s against 1.33 and 2.79), and every
       throughput case drops (``throughput_long`` 34.8 to 34.9 Gb/s)

The sign-off command counts only the configuration's own bench at a release,
and mutant runs leave assertions out, so the port tests did not raise the
count. They kill 4; the copy of 29 was wider than the drawn mutant, which
they do not kill (next section). Mutant 29 survives the locked bench because the flush set hands a
live leaf back at its first packet boundary (P7), so a live leaf that it
checks out is not flushed. In the stronger form of 24, ``group_busy`` can
fall one ``clk_qtr`` cycle early, while the group's last word sits in a lane's
port register. The lane takes that word at the next edge, before
``cfg_enable`` falls, and no test found tells the one cycle apart at the
ports. The drawn form never changes ``group_busy`` (Survivors 24 and 2 at the
ports, below). The command did not prove the mutant equivalent within its
time. The top's catch over all modules is a listed miss
(``signoff/pending``).

Bench cases for survivors 4 and 29
----------------------------------

The sign-off bench already has the command's twelve runs, so both cases end
existing runs.

- ``test=config`` ends with group 4, four lanes of 8QAM, kept busy by a
  feeder that holds up to three of its 1,024- to 2,048-byte packets in the
  buffer. Its own ``GROUP_CFG`` value is written eight times, then its enable
  is cleared and at once set four times. Every write must be answered OKAY,
  the register must read back enabled, and a packet of the group must
  complete before each enable and after the last. The quiet point after it
  requires every packet committed after an enable to arrive.
- ``test=races`` ends with a check-in round. Eight single-lane 16QAM groups
  take all 64 leaves, leaf l on group l mod 8, at quantum 16 and a cell limit
  of 4, and 64-byte packets go to leaves 0 to 63 in turn at the full stream
  rate. Over 3 us after 0.5 us, every lane must carry the mean rate within
  10%, and every leaf must send at least half of its group's mean per leaf.
  Disabling the groups then flushes the queues.

Mutant 4 fails the first case through group 6, which reads busy while lane 5
carries group 4, so the rewrites are answered ERROR (mutant log of
``tbm-4``)::

    ERROR at 18115.370 ns: write of 003c000d to 050 completes with ERROR
    ERROR at 18307.370 ns: write of 003c000d to 050 completes with ERROR

Mutant 29 is narrower than the copies of ``mut-probe-1`` made it. The
command mutates the flush term of one leaf of the unrolled search, leaf 22,
and the copies made every leaf a flush candidate. The first version of the
round followed the port case ``fairness`` with one leaf a group (leaves 8 to
15, quantum 16, 2 us). It failed the every-leaf copy (lane 0 sent no packet,
0.58 Gb/s of frame headers against a mean of 10.11) but never gave leaf 22 a
packet, and 29 survived ``tbm-3``. With all 64 leaves in the round, the lanes
stay within 1.4% of the mean on the mutant, because group 6 visits its seven
other leaves instead, and the leaf check catches it::

    check-in round, Gb/s per lane over 3000 ns: 11.35 11.39 11.41 11.45 11.48 11.52 11.28 11.56; mean 11.43
    ERROR at 30548.707 ns: leaf 22 sent 0 of the 42 packets of group 6 in the check-in round

A copy with leaf 57 as the flush candidate fails the same way (1 of group 1's
41 packets). On the design the lanes carry 11.52 to 11.60 Gb/s and every leaf
sends 5 or 6 packets. A copy with leaf 22 alone gave the same mutant log
lines as the command's mutant 29. On that copy the port cases ``fairness``
and ``fairness_q3`` pass (every lane at 1.33 and 3.02 Gb/s), since they use
leaves 8 to 15, so the port tests do not kill the command's mutant 29. The
throughput cases were not run on it.

We added no narrowed-group case. The busy case already kills 4, and of the
draw's other survivors only 24 concerns the group of a lane's words, on which
the port cases ``narrowed_*`` pass (``mut-probe-1``). The lane check of the
round kills no mutant of this draw and is kept as the rule for groups.

.. list-table:: Catch of the top's draw (``signoff run ... --only design,bench,coverage,mutants -j 6``)
   :header-rows: 1

   * - run
     - bench
     - all modules (bar 26)
     - control (bar 14)
     - survivors over all modules
   * - ``release-8``
     - release 1.3
     - 23 of 30
     - 19 of 20
     - 2, 4, 5, 16, 23, 24, 29
   * - ``tbm-3``
     - a6f0e9b, leaves 8 to 15 in the round
     - 24 of 30
     - 19 of 20
     - 2, 5, 16, 23, 24, 29
   * - ``tbm-4``
     - e931e2e
     - 25 of 30
     - 19 of 20
     - 2, 5, 16, 23, 24

The draw is the same 30 and 20 mutants as in ``release-8``, and no mutant
caught there survives. Control survivor 100 stays. The catch over all modules
is still under its bar, by one, and the survivors left are those argued
above. In the lane's draw (``tbm-5``) the bench catches 29 of 30 and 19 of 20,
with 2 proved equivalent, as before. The sign-off checks of ``tbm-4`` took
94 s (bench), 90 s (coverage) and 424 s (mutants), and those of ``tbm-5`` 82,
132 and 182 s.

.. list-table:: Simulated end of each run, ``make bench`` at seed 1 (``tbm-1`` before, ``tbm-6`` after)
   :header-rows: 1

   * - run
     - before (ns)
     - after (ns)
   * - ``test=config``
     - 17,631
     - 22,375
   * - ``test=races``
     - 23,755
     - 34,539
   * - the other ten
     - 226,166
     - 226,166
   * - all twelve
     - 267,553
     - 283,081 (+5.8%)

``make bench`` (``tbm-6``) passes 60 of 60 runs and took 5.4 to 7.5 s a seed
for the twelve runs, against 4.9 s at seed 1 in ``tbm-1``, on a machine that
other jobs shared. ``make bench-fifo10`` (``tbm-7``) passes at seeds 1 to 5
with 35.70 Gb/s, 0.35 to 0.50 s a run; it runs only the workload, so the new
cases were not run at ten FIFO words. Gate-level simulation was not run.

Survivors 24 and 2 at the ports
-------------------------------

Two probes looked for a port difference of the two survivors that the new
cases leave, each applied to a copy of the RTL: mutant 24 as drawn, a stronger
form of it where every port-word term clears the chain (``m24s``), mutant 2 in
lane 1 alone and in every lane. A scratch harness, not kept, runs the design
and an edited copy side by side in one simulation with the same inputs,
compares every port output at every falling edge of ``clk_line`` and ``hclk``,
and counts from the design's own signals the states in which the mutant acts
differently. Its stimulus mixes the port tests' cases with a stress case of
leaf flushes and moves, group 5 disabled and enabled again, group 4 widened
over lane 5 and line resets. It was seen to fail on one bad input: with the
lane hold in ``pktz_regs`` removed (``cfg_enable`` from the covering groups
alone), 5 of 54 runs differ at the ports.

Mutant 24 cuts the chain of ``group_flight[5]`` after lane 2's port-word term,
so that group 5 loses ``walk_active[5]``, its ``dispatch_second``,
``stage_read`` and ``stage_data`` terms, and lanes 0 to 2's terms. Group 5 can
only be a single-lane group on lane 5, so lanes 0 to 2 never carry its words.
A walker takes a packet only from an active set, which then walks and stays
out of ``SET_IDLE`` until the packet's last cell departs in ``stage_read``.
The set returns a cycle later and is idle a cycle after that at the earliest,
when the cell is already in lane 5's staging or, on the bypass path, in its
port register. ``~set_idle | group_flight``, the input of ``group_busy``, is
therefore the same in the mutant (lines read at 16d08bb: ``pktz_dequeue``
203-697 in part, ``pktz_queue`` 170-187, 403-535 in part and 675-676,
``pktz_sched`` 263-270, ``pktz_regs`` 335-378, 410-412 and 491-537). The
earlier text of this record described the stronger form, not the drawn one.

Mutant 2 leaves ``share_open`` low, which only the framer's drained test
reads. That test also needs the lane's enable low for 12 quiet ``clk_qtr``
cycles, and the enable falls only once the owning group is no longer busy,
which by the argument above is after the packet's last word has left the top's
port registers. With all of a share's words in the lane, an open share keeps
the FIFO or the encapsulation busy until its CRC word, so an open share, an
empty FIFO and an idle encapsulation never meet a settled disable.

.. list-table:: Probes of survivors 24 and 2
   :header-rows: 1

   * - run
     - what ran
     - result
   * - ``probe-24-1``, ``probe-24-2``
     - ``make port-tests`` on the mutant 24 copy, with assertions and without
     - 196 of 196 pass in both
   * - ``probe-24-3``
     - the sign-off bench's twelve runs at seeds 1 to 3, assertions left out
     - 36 of 36 BENCH PASS
   * - ``probe-24-4``
     - side by side, mutant 24, 54 runs (521,426 ``clk_qtr`` edges)
     - no port difference; ``group_flight[5]`` differs at 19,692 edges and the
       input of ``group_busy`` at none; 6,850 slot B dispatches, 13,571 bypass
       loads and 45,975 check-ins
   * - ``probe-24-5``
     - side by side, the stronger form, 54 runs
     - no port difference; ``group_busy`` differs at 29,926 edges, always
       while the lane is busy and takes the word before its quiet count
       matters
   * - ``probe-2-1``
     - ``make port-tests`` on the lane 1 copy
     - 188 of 196 pass; ``busy_2``, ``narrowed_0_2to1``, ``fairness`` and
       ``fairness_q3`` stop in both builds at the RTL assertion
       ``first_part_flag`` of lane 1, not on a check
   * - ``probe-2-2``, ``probe-2-3``, ``probe-2-4``
     - port tests without assertions on the lane 1 and the all-lanes copies;
       the sign-off bench at seeds 1 to 3 on the lane 1 copy
     - 196 of 196, 196 of 196 and 36 of 36 pass
   * - ``probe-2-5``, ``probe-2-6``
     - side by side, lane 1 and all lanes, 54 runs each
     - no port difference; an open share with an empty FIFO and an idle
       encapsulation at no ``clk_half`` edge of any lane, with shares open at
       345,000 to 418,000 edges a lane; the quiet count never above 3 while a
       share was open
   * - ``probe-2-7``, ``probe-2-8``
     - side by side, mutant 2 in every lane with the lane hold removed, and
       the lane hold removed alone
     - the same 5 of 54 runs differ, with the same counts: the difference
       comes from the lane hold alone

Neither probe is a proof. No run reached a lane waiting inside a share, so the
bound that a share's words arrive within the lane's quiet count was not
measured; the argument for mutant 2 rests on the lane hold instead. The
harness gives each instance its own random start, and its stimulus for the
mutant builds is an earlier version of the stress case than the control
build's (the control's own 54 runs showed no port difference either).
Mutants 5, 16 and 23 keep the arguments above: 5 reads the same word in either
slot, and 16 and 23 act half a period early, which no simulation without
delays can see.
