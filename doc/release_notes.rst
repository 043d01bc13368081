Release notes
=============

Release 1.3.1
-------------

Release 1.3.1 is the block at commit bf7b3c4, run by ``release-9``: ``make
signoff`` from a clean clone of that commit into an empty build folder, left
untouched until it ended, with the sign-off command's release bars
(``--release``) on both levels. The lane passes (SIGNOFF PASS, 29 passed). The
top is not signed off: it gives SIGNOFF FAIL with 30 items passed, and its
mutants over all modules catch 25 of 30, under the bar of 26. The RTL, the
constraints, the flow and both layouts are those of release 1.3, and the final
DEFs are byte for byte those of ``release-8``. What changed:

- In the sign-off testbench, ``test=config`` ends with a busy 4-lane
  group written again with its own value and re-enabled at once, and
  ``test=races`` with a check-in round over all 64 leaves that checks each
  lane's rate and each leaf's share. They kill the top's mutants 4 and 29.
- The two lane throughput misses are listed on the lowest lane over 20 seeds
  in each FIFO build: two 4-lane groups with packets of 1 to 4 cells carry
  33.51 to 34.51 Gb/s, and single-lane groups whose every 64-byte packet is a
  visit of its own 34.72 Gb/s. ``make port-throughput`` runs those draws.
- The specification's table of unreset storage cites commit 2788869 for the
  rows read after the port-fault mends.

Open in release 1.3.1: the top's mutants over all modules (25 of 30; the
survivors 2, 5, 16, 23 and 24 change no port in a simulation without delays),
the two lane throughput cases under 35.6 Gb/s, and the items carried from
release 1.3.

Release 1.3
-----------

Release 1.3 is the block at commit 25f4f93, run by ``release-8``: ``make
signoff`` from a clean clone of that commit into an empty build folder, left
untouched until it ended, with the sign-off command's release bars
(``--release``) on both levels. The top is not signed off: its mutants over
all modules catch 23 of 30, under the bar of 26.

.. list-table:: Verdicts of ``release-8``
   :header-rows: 1

   * - level
     - verdict
     - setup, SS
     - hold, FF
   * - ``pktz_lane``
     - SIGNOFF PASS (29 passed)
     - +98.4 ps
     - +10.7 ps
   * - ``pktz_top``
     - SIGNOFF FAIL (30 passed; mutants failed, listed)
     - +121.4 ps
     - +4.9 ps

The release mends faults that tests of ``pktz_top`` from its ports found in
release 1.2. The die outlines, the mission targets and the locked testbench
are unchanged. What changed:

- While ``hresetn`` is low the AHB slave is idle, with ``ahb_hreadyout`` high
  and ``ahb_hresp`` low, and takes no transfer; no power-up state outlives
  ``hresetn`` (RTL 8d67075). ``hresetn`` must be released on an ``hclk`` edge.
- An access that overlaps a line reset ends with ERROR and no effect, or with
  OKAY and the access made after the reset, apart from a reset that asserts in
  the transfer's last three ``hclk`` cycles (5625949).
- Lanes that a narrowed group gave up stay idle (b534871), and a lane's words
  count as busy for the group of their cell alone, so enables of a busy 2- or
  4-lane group are taken (c134a43).
- Check-in is round robin over the returning sets (e4866ea), and a flush hands
  its leaf back once the leaf is live again (4fc6340).
- The drain walker frees one discarded or flushed cell per two ``clk_half``
  cycles, so a backlogged lane keeps its rate under sustained overload
  (f6c3905).
- A walker's front cell is ready once its link read has left (2788869): the
  ten-word FIFO build carries 35.70 Gb/s, and two 4-lane groups with long
  packets 35.99 to 36.00 Gb/s.
- ``make views`` writes ``shift`` Liberty views of both levels, kept in
  ``views/``, and the top's sign-off times ``shift`` with the lane's ``shift``
  view, so the lanes' scan entry pins are timed (hold +31.9 ps at BC).
- ``make port-tests`` runs in CI and in ``make signoff``, and ``make
  port-throughput`` measures the lane throughput cases.
- The top's tree gives a memory that one level up leaves behind its window the
  net of its registers' tree that lands it nearest the aim, and the repair
  after global routing repairs the slew on ``test_mode``.

Open in release 1.3: the top's mutants over all modules (23 of 30), the two
lane throughput cases under 35.6 Gb/s (4-lane groups with packets of 1 to 4
cells, 33.82 to 34.02 Gb/s; a visit a 64-byte packet, 34.99 Gb/s), and the
items carried from release 1.2.

Release 1.2
-----------

Release 1.2 is the block at commit da18ac5, signed off by run ``release-6``:
``make signoff`` from a clean clone of that commit into an empty build folder,
left untouched until it ended, with the sign-off command's release bars
(``--release``) on both levels. Every own check of the project passed in the
same run.

.. list-table:: Verdicts of ``release-6``
   :header-rows: 1

   * - level
     - verdict
     - setup, SS
     - hold, FF
   * - ``pktz_lane``
     - SIGNOFF PASS (29 passed)
     - +98.4 ps
     - +10.7 ps
   * - ``pktz_top``
     - SIGNOFF PASS (31 passed)
     - +95.6 ps
     - +5.3 ps

The release works through the clock trees. The die outlines, the mission
targets and the locked testbench are those of release 1.1. What changed:

- Each lane's port and capacity registers at the top take ``clk_qtr`` from a
  scan clock mux and a clock gate of their own, fed from that lane's taps of
  the ``clk_line`` and scan clock trunks (RTL commit 759b138). The flat hold
  over the lane boundary at FF is +36.2 ps in ``func`` and +25.9 ps in
  ``shift``, against +8.2 and +4.3 ps, and ``make flat-timing`` reports each
  lane's parting point, hold and clock arrivals.
- The lane's scan clock mux has a copy that drives the root buffer, and its
  clocks reach the registers in 240.6, 244.6 and 242.2 ps at SS, within the
  250 ps share. ``make lane-insertion`` checks it in every release run.
- Each memory clock pin's leaf buffer hangs one level higher where the pin
  would land less than 20 ps before the registers that feed it at FF.
- The lane's repairs pad no endpoint that meets its margin, and the repair on
  the routed database of both levels reads the constraints again on the
  extracted wires and aims at 6 ps.
- The top's hold repairs use the kit's HB delay cells, in a call of their own
  after setup repair: 1,097 hold buffers at the top against 2,018.
- The LEF, the Liberty views per corner and the stand-alone constraints per
  mode and corner of both levels are kept in ``views/`` (Integration notes,
  Views), and the sign-off command holds them equal to those that
  ``make signoff`` builds.
- The top's setup at SS is +95.6 ps against +111.4 ps, and its power on the
  workload at TT 109.10 mW against 108.90 mW.

Rebuilding is as for release 1.0 below. ``make signoff`` from a clean
checkout of the release commit took 40 min 53 s in ``release-6``.

Open in release 1.2: the ten-word FIFO build (35.11 to 35.13 Gb/s) and the
seven surviving mutants with their arguments. No gate level came off the
lane's FIFO branch, and the worst boundary path of some lanes still parts at
the root mux or the scan clock hub, since a ``cfg_`` register is on the top's
own tree.

Release 1.1
-----------

Release 1.1 is the block at commit 068299a, signed off by run ``release-5``:
``make signoff`` from a clean clone of that commit into an empty build folder,
left untouched until it ended, with the sign-off command's release bars
(``--release``) on both levels. Every own check of the project passed in the
same run.

.. list-table:: Verdicts of ``release-5``
   :header-rows: 1

   * - level
     - verdict
     - setup, SS
     - hold, FF
   * - ``pktz_lane``
     - SIGNOFF PASS (28 passed)
     - +102.6 ps
     - +7.6 ps
   * - ``pktz_top``
     - SIGNOFF PASS (30 passed)
     - +111.4 ps
     - +1.1 ps (func), +0.8 ps (shift)

The release takes the hold buffers back to their causes: 220 in each lane
against 1,246, and 2,018 at the top against 11,329. The RTL and the locked
testbench are those of release 1.0.1. What changed:

- The flow's hold repairs aim at 3 ps, and a repair on the routed database
  with extracted parasitics mends what routing takes under it. At the top the
  repairs before routing buffer only the endpoints under that margin.
- The scan chains are ordered by clock branch, leaf buffer and place once the
  tree is built, with the same flops, ends and synchronizer pairs as before.
- ``s_axis_aclk`` leaves no earlier than the latest ingress port register is
  clocked. A host input that changes at the block's edge cannot race a port
  register (Integration notes, Ports and budgets).
- The lane's ``dq_`` and ``cfg_`` inputs count a minimum delay of 25 ps
  after the lane's registers are clocked. A level that drives a lane must hold
  them that long; the top holds them 44.5 ps at the least, flat at FF.
- Cell area fell by 4.8% in the lane and 6.6% at the top; the power on the
  workload at TT moved from 109.1 to 108.9 mW at the top.

Rebuilding is as for release 1.0 below. ``make signoff`` from a clean
checkout of the release commit took 1 h 6 min in ``release-5``. An earlier run
of the same sources, ``release-4``, failed the top's record item on a power
figure written without the lanes; the figure was renewed, and nothing else
changed.

Open in release 1.1: the ten-word FIFO build (35.11 to 35.13 Gb/s), the lane's
``clk_half`` insertion (252.6 ps, 2.6 ps over its 250 ps share), the boundary
registers' own trunk tap (design review D2) and the seven surviving mutants
with their arguments. The top's hold at sign-off has +0.8 ps in hand at FF in
``shift`` and +1.1 ps in ``func``, and the flat hold over the lane boundary
+4.3 ps in ``shift``.

Release 1.0.1
-------------

Release 1.0.1 is the block at commit 341f5d3, signed off by run ``release-3``:
``make signoff`` from a clean clone of that commit into an empty build folder,
left untouched until it ended, with the sign-off command's release bars
(``--release``) on both levels. Every own check of the project passed in the
same run.

.. list-table:: Verdicts of ``release-3``
   :header-rows: 1

   * - level
     - verdict
     - setup, SS
     - hold, FF
   * - ``pktz_lane``
     - SIGNOFF PASS (28 passed)
     - +120.1 ps
     - +5.7 ps
   * - ``pktz_top``
     - SIGNOFF PASS (30 passed)
     - +99.0 ps
     - +16.8 ps (func), +4.4 ps (shift)

The release changes the tests and nothing else: the RTL, the constraints, the
flow and both layouts are those of release 1.0, and ``release-3`` rebuilt the
layouts byte for byte (the GDS files differ in their date stamps only). What
changed:

- The buffer and register file models fill every entry on its own from the
  run's seed (``+random_start``). The simulator's own random start gave all
  entries of one array a single value.
- The four-state traffic check drives unknown bytes beyond ``tkeep`` and
  follows them through the buffer to the lanes, the CRCs and the outputs.
- Every bench run checks that each lane's first label after a line reset,
  and every ``sym_sof``, falls in the cycle that the interface note gives
  from the alignment edge, and ``test=alignment`` releases the line reset at
  each phase of the old divider count. It replaces the groups test's second
  seed among the twelve sign-off runs.
- The interface note states that a lane never stops inside a share.
- Each mutant that survived release 1.0 is followed to the ports in the
  mutant record. Seven survive (top 2, 5, 16, 23 and 100, lane 27 and 96),
  each with the reason that no test at the top's ports can see it.

Rebuilding is as for release 1.0 below. ``make signoff`` from a clean
checkout of the release commit took 2 h 36 min in ``release-3``.

Open in release 1.0.1 are the items of release 1.0 below, with two changes.
The ten-word FIFO build gives 35.11 to 35.13 Gb/s over seeds 1 to 5. Of the
surviving mutants, lane 98 is killed, and the other seven are listed with
their arguments rather than without a test.

Release 1.0
-----------

Release 1.0 is the block at commit 3600b3d, signed off by run ``release-2``:
``make signoff`` on a clean checkout, with the sign-off command's release bars
(``--release``) on both levels. The layouts were built into an empty build
folder by the make rules that ``make signoff`` runs first, at commit a3814b5,
and the sign-off steps followed on the same checkout brought to 3600b3d, which
changes only the sign-off record (the run record Release 1.0 gives the
sequence). Every own check of the project passed in the same run.

.. list-table:: Verdicts of ``release-2``
   :header-rows: 1

   * - level
     - verdict
     - setup, SS
     - hold, FF
   * - ``pktz_lane``
     - SIGNOFF PASS (28 passed)
     - +120.1 ps
     - +5.7 ps
   * - ``pktz_top``
     - SIGNOFF PASS (30 passed)
     - +99.0 ps
     - +16.8 ps (func), +4.4 ps (shift)

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

The repository holds the sources and the means to build every result; the
build folder is never committed.

- RTL of both levels (``rtl/``), frozen at f1aada7 with one change after the
  freeze, 7859f85 (design review E1).
- Constraints for the functional and shift modes of each level
  (``constraints/``), the flow settings and scripts (``flow/``, ``tools/``),
  and the sign-off configurations with the locked limits (``signoff/``).
- The testbench and its reference model (``tb/``), and the project's own
  checks (``tests/``, ``scripts/``).
- The documents in ``doc/``, and the run records in ``runs/`` with the
  sign-off record ``runs/signoff.csv``.

``make views`` writes the hand-off views into ``build/views/LEVEL/`` for both
levels: GDS, LEF abstract, Liberty at SS, TT and FF (each written in a
session of its own), the final netlist, SPEF at each corner, the pin list and
stand-alone constraints per mode and corner. The integration notes describe
them, with their limits.

Rebuilding it
~~~~~~~~~~~~~

From a clean checkout of the release commit, with the tools that ``tools/``
names and the ASAP7 kit as installed on the build machine:

.. code-block:: sh

   make signoff

This builds both levels from the sources to GDS, runs the sign-off command on
each with the release bars (the lane first, since the top's sign-off reads the
lane's), then the project's own checks, the hand-off views and the table of
slack between the line clocks. It takes about two and a half hours on 15
cores (2 h 36 min in ``release-3``) and needs up to 36 GB for the top's
sign-off. The layouts repeat exactly at the pinned
thread counts; the GDS files differ from run to run only in their date stamps.
``make ci`` runs the checks that need no layout of the top, in about ten
minutes.

Open in this release
~~~~~~~~~~~~~~~~~~~~

- A bench build at 10 FIFO words (design review R6) carries 35.13 Gb/s on a
  16QAM lane with all eight lanes backlogged, under 35.6 Gb/s. The design has
  14 words, and 12 are the least that meet the target.
- The lane's ``clk_half`` takes 252.3 ps from the lane pin to its registers,
  2.3 ps over its 250 ps share of the insertion budget. The flat insertion of
  the divided clocks, 506.3 and 515.5 ps at SS, meets its 714 ps.
- Each lane's boundary registers are not clocked from their own trunk tap
  (design review D2). The flat check of hold on every boundary bit stands in
  (+38.3 ps at FF).
- The top has 11,329 hold buffers, about half on scan stitches between
  neighbours on different branches of the tree. Ordering the chains by branch
  was not tried.
- Mutants that the bench does not catch: five at the top and three in the
  lane (run record Release 1.0). Both levels meet the bars, but no better
  test was written for them in this release.
