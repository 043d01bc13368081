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
