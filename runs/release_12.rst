Release 1.2
===========

Release 1.2 works through the clock trees that release 1.1 left open at the
lane boundary, in the lane's own tree and at the memories, and keeps the
hand-off views in the repository. The die outlines and the mission targets
are those of release 1.1. This record holds the integration of the changes,
the release run and the before and after table against release 1.1. The
changes themselves and their runs are in the boundary clock record
(``runs/boundary_clock.rst``), the lane clock record (``runs/lane_clock.rst``),
the hold record (``runs/hold_recovery.rst``, sections Memory clock pins and
Routed repair against sign-off) and the hand-off record
(``runs/handoff_views.rst``). Runs are named as in ``runs.csv``.

What changed
------------

- Each lane's port and capacity registers at the top (138 a lane) take
  ``clk_qtr`` from a scan clock mux and a clock gate of their own, fed from
  that lane's taps of the ``clk_line`` and scan clock trunks and lined up with
  the lane's registers by a buffer chain (design review D2, I1). This is an
  RTL change after the freeze (commit 759b138). ``clk_qtr`` stays one
  generated clock, on all nine gates.
- The lane's scan clock mux has a copy on the same inputs that drives the root
  buffer, so the mux and its copy each drive one load, and the ``clk_half``
  balance stage aims 4 ps ahead of the FIFO branch (I2). No gate level came off
  the FIFO branch: every way of doing so that was timed made the lane later as
  a whole (lane clock record).
- Each memory clock pin's leaf buffer hangs one level higher on its branch
  where the pin lands less than 20 ps before the registers that feed it at FF
  (H7, I3). A tree buffer left with no load by the move goes. The flow's macro
  pin check holds each memory to a window against its own registers.
- The lane's repairs after the tree and after global routing buffer only the
  endpoints under their margin, as the top's do (I4). The repair on the routed
  database reads both modes' constraints again on the extracted wires and aims
  at 6 ps at both levels, the margin that ``corr-1`` and ``corr-2`` support.
- The LEF, the Liberty views and the stand-alone constraints of both levels are
  kept in ``views/``, renewed by ``make renew-views``, and judged by the
  sign-off command's rebuilt item (I6). ``make signoff`` writes the views
  before the command runs.
- New checks: ``make lane-insertion`` (each lane clock at most 250 ps from the
  lane pin at SS, on the sign-off extraction), the flat check's report by lane,
  ``make clock-cells`` (the cells of each clock tree), ``make
  hold-correlation`` and the probes ``path-trace``, ``wire-classes``,
  ``memory-inputs`` and ``memory-clock``.

Integration
-----------

The lane of the merged flow (``lane-int-1``) built to the layout of
``lane-clk-3`` from synthesis: the routed repair found its worst hold at
9.05 ps, over the 6 ps margin, and changed nothing. Its whole sign-off run
passed every item but rebuilt, since the views were not yet renewed.

The first top on it (``int-1``) stopped twice in the tree step before it built.
The memory move emptied a tree buffer that drove only the two queue tables'
leaves; that buffer now goes. The macro pin check then stopped on two buffer
macros at 1.5 and 2.0 ps before their registers, under its 5 ps floor: the
floor is now 0 ps, which still fails the tree of release 1.1 (-9.9 ps).
``int-1`` then built, and sign-off failed one slew item:

.. code-block:: text

   fail slew/shift/SS: 1 pins over; worst u_clkrst.g_lane[7].u_mux_lane.u_mux/A2 0.3218 ns (at most 0.32)

The pin is the mux's select, driven by its inverter, which the placer had left
97 um away by its logic. Each lane mux's inverter now goes beside the mux
before the tree (``int-2``), and sign-off passed slack, electrical and macros
(``so12b_top``). The tree came out differently, and the top's hold buffers fell
from 2,411 to 2,162.

Hold buffers at the top
-----------------------

The top's 2,162 hold buffers miss the 2,018 of release 1.1 that this release
holds to, within the limit of 4,000. 1,869 of them sit on the stream inputs
(1,527 on ``s_axis_tdata``, 320 on ``s_axis_tkeep``), against 1,532 in
release 1.1, while those at the memories fell from 163 to 61. In ``shift``
every input counts from the register at the mean clock arrival, and sign-off
derates that register's early path and the ingress register's late path. On
``int-2`` the two part at the tree's second level (``clkbuf_2_0_0``, 181 ps of
shared path at FF); in release 1.1 they parted a level lower (``clkbuf_3_1_0``,
214 ps), so each stream bit now needs a few ps more. Before repair, 520 of the
583 stream registers' inputs are under 0 ps of hold in ``shift`` at FF, against
439 (``make hold-paths``; worst -52.3 and -50.5 ps).

The count follows where the tree puts that register rather than any one change:
the same flow without the per-lane gates (``x1``) repaired 2,420 after the tree
and 81 after global routing, and with release 1.1's lane views and without the
inverter placement (``x2``) 2,234 and 151. No attempt aimed at the stream
registers was made, so the target stays open in ``signoff/pending`` with its
figure.

Before and after
----------------

Release 1.1 is ``release-5``; release 1.2 is ``int-2`` with ``lane-int-1``.
Hold buffers come from ``make hold-buffers``, placed cells from its count
(taps and fill left out), the clock figures from ``make lane-insertion``,
``make flat-timing`` (``flat-6``) and ``make clock-cells``, and the rest from
the sign-off command's reports of each run.
