Release 1.0
===========

The gate simulation of ``release-1`` failed at the top from one random start.
We traced it to a read of the scheduler table that no reset guards (design
review E1), closed the bench's gap that had hidden it (design review E2),
rebuilt both levels and ran the release sign-off. Runs are named as in
``runs.csv``.

First deficit read after a reset (``bench-e1``)
-----------------------------------------------

The scheduler table is written only at check-in, and until 7859f85 the
checkout's deficit was masked by ``leaf_queued`` alone, so a leaf's first
checkout after a reset took whatever the table held from power-up or from
before a line reset in mid-traffic. The fix is a 64-bit
``leaf_deficit_written`` vector, cleared by the ``clk_half`` line reset and set
when a check-in is registered, that masks the read together with
``leaf_queued``. An initialization sweep was the other way; the queue pipeline
description (Deficit after a reset) says why the vector was built.

The bench had started every run from zero, which is exactly the deficit that
the scheduler assumed. Every sign-off bench run now starts from random state
(``+verilator+rand+reset+2``) with its own seed, ``make bench`` runs every test
at seeds 1 to 5, and two tests were added: ``test=deficit_reset`` (negative
deficits from quantum 64 B and 1,518-byte packets, a line reset in
mid-traffic, reconfiguration, each leaf's first round after power-up and after
the reset checked by the reference model) and ``make xtraffic`` (four-state
traffic with the register files and buffer macros unknown at the start).

We built the bench twice, on the RTL before 7859f85 (a copy of ``rtl/`` with
the old ``pktz_queue.sv``) and on the current RTL, and ran:

.. list-table::
   :header-rows: 1

   * - run
     - before 7859f85
     - after
   * - ``test=workload``, random start, seeds 1 to 30
     - 30.53 to 36.00 Gb/s; seeds 9, 12, 14, 17, 25 and 28 under 35.6
       (33.01, 33.77, 34.82, 30.53, 34.71, 35.56)
     - 35.92 to 36.00 Gb/s, every run BENCH PASS
   * - ``test=deficit_reset``, seeds 1 to 30
     - BENCH FAIL at every seed (4 to 16 errors); the round after the line
       reset fails at every seed, the round after power-up at 27 of 30
     - BENCH PASS at every seed
   * - ``test=deficit_reset``, zero start
     - BENCH FAIL: the power-up round passes, the round after the line reset
       starves two carried leaves in each of the four groups
     - BENCH PASS
   * - ``make bench`` (12 tests, seeds 1 to 5)
     - 55 of 60; ``deficit_reset`` fails at all five seeds
     - 60 of 60
   * - ``make bench-poppy`` (each memory entry drawn on its own)
     - ``workload`` fails at 4 of 5 seeds (35.04 to 35.45 Gb/s),
       ``deficit_reset`` at all 5
     - 60 of 60
   * - ``make xtraffic``
     - XTRAFFIC FAIL: 5,260 unknown deficit samples, the first in set 6 at
       leaf 18's first checkout (1,239.3 ns); no unknown reached a set state,
       grant or output
     - XTRAFFIC PASS: 945 grants, no unknown sample

Every run of the current RTL passed with every assertion on. The twelve
sign-off entries take 10.6 s together, and pass in each form that the sign-off
command uses (plain, its gate-simulation random start, all ones, and its
mutant runs), since its own start and seed follow ours on the command line.

Weaknesses found on the way:

- The simulator's random start gives every entry of one memory model the same
  value for one seed, so one Verilator seed loads all 64 stored deficits
  alike. The second simulator draws each entry on its own, which is why
  ``make bench-poppy`` fails the old RTL more often. The sign-off command's
  gate simulation has the same limit.
- ``make xtraffic`` drives known bytes beyond ``tkeep``, so unknown data
  bytes there are not tried.
- ``make bench-fifo10`` (design review R6) fails at all five seeds at 35.11 to
  35.13 Gb/s, as it did from zero start. It stays a listed miss.

Rebuild after the fix (``top-e1``, ``top-e1b``)
------------------------------------------------

The lane's RTL did not change. Its synthesized netlist from the committed
make rules is byte-identical to ``release-1``'s (SHA-256 b4a7f1ae...), and so
are its final DEF, final netlist and the three Liberty views; the GDS differs
in its header's date stamps only.

The top was rebuilt from synthesis to GDS with the committed flow
(``top-e1``) and timed by the sign-off command with ``--only``. Against
``top-c1`` (the layout of ``release-1``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-c1``
     - ``top-e1``
   * - synthesized cells (synthesis report)
     - 58,117
     - 58,195
   * - sequential cells, final
     - 12,637
     - 12,701
   * - ``clk_line`` tree: leaf buffers, latency, skew, register slew
     - 572; 463.1 to 477.9 ps; 14.8 ps; 38.2 ps
     - 318; 465.0 to 480.5 ps; 15.5 ps; 46.2 ps
   * - clock buffers, final
     - 678
     - 418
   * - hold buffers
     - 9,251
     - 11,329
   * - detailed route wire length
     - 1,077,646 um
     - 1,025,064 um
   * - setup, SS func
     - +95.5 ps
     - +95.1 ps
   * - hold, FF func / FF shift / SS shift
     - +16.1 / +11.0 / +27.2 ps
     - +16.7 / +4.4 / +16.5 ps
   * - electrical (slew, capacitance)
     - none over
     - one pin over
   * - power on the workload, TT
     - 109.5 mW
     - 109.0 mW

The added logic is 64 flops and their gates in the queue, yet the tree
builder, with the same arguments, drew the ``clk_line`` leaves quite
differently: 318 leaf buffers against 572, about 40 registers a leaf against
22, with the register clock slew up to 46 ps. The spread between registers on
neighbouring leaves grew, and hold repair in both modes added 2,078 buffers.
Traced from each hold buffer to the first pin that is not a hold buffer's in
the final netlists (a chain that ends at several kinds of pin is shared
between them):

.. list-table::
   :header-rows: 1

   * - the chain of hold buffers ends at
     - ``top-c1``
     - ``top-e1``
   * - scan inputs (SI) of the next flop on a chain
     - 4,710
     - 5,260
   * - D of the ingress port registers
     - 2,030
     - 3,028
   * - buffer macro pins (``fakeram_256x128``)
     - 347
     - 949
   * - inputs of other cells
     - 925
     - 1,034
   * - D of other registers, register file pins and the rest
     - 1,239
     - 1,059

The worst hold before repair at the ingress registers went from -82.4 to
-94.7 ps. The shift hold at FF is now set by the port ``scan_in[1]`` into the
first flop of its chain (``u_regs.leaf_limit[542]``), a chain head that moved
with the new placement: +4.4 ps at sign-off against the flow's 20 ps margin.
Every other shift path at FF has +16.7 ps or more.

A trial with 24 sinks a leaf (``top-e1-cts24``, ``-sink_clustering_size 24``)
gave 682 leaf buffers, 10,527 hold buffers at global route and +82.6 ps of
setup after the tree, but 17 ps more insertion (482.1 to 494.7 ps) and
``s_axis_aclk`` 8.4 ps from its registers at FF. It was not kept: the hold
buffers are a listed figure and not a target, while the insertion and the
forwarded clock's balance are.

The one new violation class is electrical. ``hold28021``, a BUFx2 that the
hold repair at global route put in front of the 16 write-mask pins of the
free-cell FIFO's register file, had a slew of 611 ps at SS against 320 ps. The
stock global-route step repairs slew before its timing repair and never after
it. ``flow/top_grt_after.tcl`` now runs a slew repair after the hold repair,
and the hold repair again only if that took hold under its margin. On
``top-e1``'s tree database it found that one violation, resized one cell and
added one buffer, left hold at +20.0 ps, and so ran no second hold repair
(``top-e1b``). Sign-off with ``--only`` then passed electrical (13 of 13),
slack (48 of 48), corners, parasitics, routing, power and bench, with setup
+99.0 ps at SS and hold +16.8 ps (func) and +4.4 ps (shift) at FF. These
figures were written to ``runs/signoff.csv`` by that run (``make record`` with
``RECORD_CHECKS=bench,size,placement,routing,power,timing``), since a release
run compares its figures with the file and cannot write it.

That run's power, 96.6 mW, left the lanes out: with ``--only`` and its own
output folder there was no whole lane run beside it, so each lane counted only
what its Liberty view states, which is nothing, where a whole run counts each
lane at the 1.563 mW of its own sign-off. The top's own cells and memories
gave the same 69.6 mW either way. A second record run of the power check
alone (``top-e1b-power``), with the lane's whole run of ``top-e1`` (identical
lane) in place, wrote the corrected figure, 109.1 mW.

Release sign-off (``release-2``)
--------------------------------

A clean clone with an empty build folder at commit a3814b5 built both levels
with ``make final-lane`` and ``make views-lane final-top``, the first steps of
``make signoff``. Its top DEF and netlists equal those of ``top-e1b`` byte for
byte, and its GDS differs in the date stamps only. The checkout was then
brought to 657196a, which adds the record of ``top-e1b``, and ``make signoff``
ran there: its flow steps found every layout up to date, and the sign-off
command ran on both levels with ``--release``, then the lane's scan shift, the
project's checks, the views and the slack table. While the top's sign-off ran,
the checkout was brought to 3600b3d, which corrects the record's power row
(above); the command reads the record at the end of its run, as a probe on
the lane showed (``record-probe-1``: the lane's ``synth_cells`` row, changed
to 9,999 a few seconds after the start, failed the record check). No other file
changed between a3814b5 and 3600b3d. The verdicts:

.. code-block:: text

   SIGNOFF PASS pktz_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pktz_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` ended with status 0. ``--release`` refused nothing that an
ordinary run accepts; the pending list held only ``fifo10_throughput``, a row
of the project's own for a bench build that sign-off does not run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pktz_lane``
     - ``pktz_top``
   * - setup, SS (func)
     - +120.1 ps
     - +99.0 ps
   * - hold, FF (func / shift)
     - +5.7 ps
     - +16.8 / +4.4 ps
   * - gate simulation, synthesized and final netlists, each from three
       random starts and all ones
     - 24 of 24 items
     - 24 of 24 items
   * - mutants, all / control logic
     - 29 of 30 / 18 of 20 (2 proved equivalent)
     - 26 of 30 (1 set aside) / 19 of 20 (1 proved equivalent)
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 99.8% (551 of 552)
   * - static IR drop, VDD / VSS
     - 0.241% / 0.230%
     - 1.374% / 1.390%
   * - power on the workload, TT
     - 1.563 mW
     - 109.1 mW, lanes included
   * - placed cells, without fill and taps
     - 8,385
     - 80,271
   * - synthesized cells
     - 6,449
     - 58,175

The project's checks in the same run (``flat-3`` and ``phase-3`` are its
flat timing and divider phase parts): SCAN PASS (the lane's chains of 869
flops), XCHECK PASS, XTRAFFIC PASS, SLVT PASS (0 of 147,351 cells), FLAT PASS
in func and shift at SS and FF, PHASE PASS in RTL and gates with each
selftest failing as it must, HANDOFF PASS for all twelve stand-alone
constraint files, and the slack table written. The feed points (FEED PASS,
385 VDD and 392 VSS points) and the floorplan check of both levels
(FLOORPLAN CHECK PASSED, top chains of 1,800 flops at most) were run on the
same build after it.

.. list-table:: Flat timing, ``flat-3`` against ``flat-2``
   :header-rows: 1

   * - figure
     - ``flat-2``
     - ``flat-3``
   * - insertion at SS, ``clk_line`` / ``clk_half`` / ``clk_qtr``
     - 507.1 / 514.0 / 523.3 ps
     - 499.4 / 506.3 / 515.5 ps
   * - skew at SS, ``clk_line`` / ``clk_half`` / ``clk_qtr``
     - 24.0 / 30.7 / 32.8 ps
     - 22.8 / 27.0 / 49.4 ps
   * - ``clk_qtr`` at the lane boundary, SS / FF
     - 10.3 / 22.9 ps
     - 24.0 / 17.5 ps
   * - hold on the 1,256 boundary bits, FF (func)
     - +60.6 ps
     - +38.3 ps

The ``clk_qtr`` skew rose by 16.6 ps and the boundary hold fell by 22.3 ps
with the tree's new leaf clustering (above); both stay within their limits.

Mutants not caught, by their draw's text:

- Top 5, queue: the scheduler table read moved to the other ``clk_line``
  slot. Top 16 and 23: ``clk_line`` inverted at a macro's clock pin, which a
  simulation without delays cannot see. Top 100: the free list's write enable
  held at 1, whose extra write lands in an empty slot. These four survived
  ``mut-2`` too.
- Top 2 and lane 96 hold ``share_open`` of a lane's encapsulation low, which
  only the framer's drain after a group is disabled reads. Lane 98 inverts
  ``lane_rst`` into the lane's divider alignment, and lane 27 holds the FIFO's
  run of full entries at 1.

No better test was written for them in this pass. The bars hold at both
levels, and the eight are listed as open.
