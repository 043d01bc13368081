Lane boundary clocking at the top
=================================

The specification had the top's boundary registers for each lane clocked from
the trunk tap that feeds that lane's ``clk_line`` pin (design review D2), and
the layout of release 1.1 did not do it (I1). This record holds the flat check
that now reports each lane's boundary, its figures on the release, the
structure that clocks the port registers from the taps, and the figures of the
layout built with it. Runs are named as in ``runs.csv``.

Cause
-----

The tree builder builds the top's own tree with the lanes' ``clk_line`` pins
off the net. The clock tree script then hangs the lane trunk (``clk_trunk_0``
at the channel mouth, ``clk_trunk_1`` for each half of the column,
``clk_trunk_2`` one tap per lane) and the top's tree on the root mux. In
release 1.1 the top's boundary registers for the lanes were ``clk_qtr``
registers of the dequeue unit behind the top's single ``clk_qtr`` gate. In
``shift`` the lanes are clocked from a second trunk (``clk_scan_trunk``) that
leaves the scan clock hub, while the top's registers take the scan clock
through the ``clk_line`` mux, so a tap of the ``clk_line`` trunk is not on a
lane's clock path in that mode at all.

Flat check by lane
------------------

``make flat-timing`` now reports, in each mode and corner and for each lane,
the worst hold path through the lane's ports, the last clock pin that its
launch and capture paths share (read from the path's full clock report), the
common path credit taken there, the spread of early and late arrival at the
lane's own clock pin (what parting there would credit), and the mean clock
arrival at both sides' boundary registers. A lane under
``BOUNDARY_HOLD_LIMIT_PS`` (0 ps) fails the session, and a report that cannot
be read fails it too. The existing checks and their verdicts are unchanged.

``d2-1`` ran it on the sign-off netlists and parasitics of ``release-5``:

.. code-block:: text

   lane     last common clock pin        credit at pin    hold  clock arrival top/lane, boundary registers
   u_lane3  u_clkrst.u_mux_line.u_mux/Y     5.5   15.8     8.2  clk_qtr 253.7/236.2
       u_lane3/u_infifo.cap_idle$_DFF_P_/QN to u_dequeue.lane_idle[3]$_DFF_P_/D, 8.2 ps, lane clock enters at clk_trunk_212483/Y
   FLAT PASS: func FF

   u_lane0  clk_scan_hub12491/Y            13.1   24.3     4.3  scan_clk 326.8/310.2
       u_lane0/u_infifo.cap_idle$_DFF_P_/QN to u_dequeue.lane_idle[0]$_SDFF_PP0_/D, 4.3 ps, lane clock enters at clk_scan_trunk_212496/Y
   FLAT PASS: shift FF

Every lane parted at the same pin in a mode, and the top's side landed 13 to
23 ps after the lane's at FF (1 to 12 ps at SS): the chain that lines the two
up works at SS, and the two paths do not scale alike. The new check was seen
to fail once: ``d2-2`` ran the ``func`` FF session with
``BOUNDARY_HOLD_LIMIT_PS=10`` and gave ``FAIL`` on lanes 0 (+9.5 ps) and 3
(+8.2 ps), ``FLAT FAIL: func FF`` and make's exit status 2.

Fix
---

- RTL: the clock and reset unit has, for each lane, a ``pktz_clkmux``
  (``clk_line_root`` and ``scan_clk``, on ``test_mode``) and a ``pktz_icg`` on
  ``enable_qtr``, in ``g_lane[N]``. The dequeue unit clocks each lane's
  ``dq_*``, ``lane_idle`` and ``credit_return`` registers from that lane's
  gate (138 registers a lane). Nothing else changes, and the staging
  registers stay on the top's ``clk_half`` tree.
- Constraints: ``clk_qtr`` is one generated clock on the nine gates, with its
  source at the root mux output. ``d2-3`` tried the definition in the flat
  session of ``d2-1`` on the top's gate and lane 0's: with the source at one
  gate's own clock pin the timer warned ``generated clock clk_qtr has a pin
  with no way from its master clk_line`` and gave the second gate's registers
  61.5:72.4 ps instead of 217.0:252.4 ps, while with the source at the
  ``clk_line`` port each kept its own latency. The committed definition takes
  the root mux output, which every gate shares too. ``signoff help timing``
  asks a divided clock under a new name for a limits entry of its own, which
  the locked limits do not have, so no clock was added.
- Flow: mux and gate are placed beside the lane's ``clk_line`` pin before the
  tree, and the tree builder builds the gates' branches as part of the root
  tree. The clock tree script then moves each mux's ``clk_line`` input to the
  lane's tap and its scan input to the lane's scan trunk tap, and puts
  ``BUFx4`` buffers between mux and gate until the port registers' mean comes
  nearest the lane's registers (the lane pin's arrival and the view's latency)
  at SS. The flat and ratio scripts copy a clock defined on several gates into
  the lanes from the gate that the lane has.
- Hold: the routed hold repair at the top aims at 6 ps, up from 3. On the
  first layout (``d2-4``) sign-off read hold 3.1 ps under 0 at an AHB input
  in ``shift`` (``ahb_hwdata[5]`` to ``u_regs.host_wdata[5]``) and 0.07 ps
  under at ``u_cellbuf.macro_write_data[20]`` in ``func``, where the repair's
  own extraction had them above its 3 ps.

The tree report of ``d2-7``:

.. code-block:: text

   u_lane4 port clock: u_clkrst.g_lane\[4\].u_mux_lane.u_mux on clk_trunk_213253, 138 registers
   slow: u_lane4 registers 481.3 ps, its port registers 497.0 ps, 4 delay buffers
   fast: u_lane4 registers 257.7 ps, its port registers 261.2 ps, 4 delay buffers
   slow: u_lane7 registers 481.3 ps, its port registers 471.6 ps, 2 delay buffers
   u_lane4 port clock: u_clkrst.g_lane\[4\].u_mux_lane.u_mux scan input on clk_scan_trunk_213334

Three layouts led there. ``d2-4`` and ``d2-6`` left mux and gate where global
placement had put them until the tree was built; ``d2-6`` differs from
``d2-4`` in the routed repair's margin alone. ``d2-5`` took the muxes off the
root before the tree, as the lanes' pins are. The builder then made the
gates' branches unlike each other: with no chain, the port registers of lanes
0 to 2 landed 163 to 239 ps after the lanes' registers at SS, and lane 7's
75 ps after, and the setup repair after the tree stood at -17.9 ps when the
run was stopped. That change was taken back. ``d2-7`` places mux and gate at
the tap before the tree; against ``d2-6`` it has 86 fewer hold buffers and
more hold at sign-off, for 19.1 ps of setup.

Results
-------

``d2-6`` and ``d2-7`` are ``make final-top`` with the fix, on the lane of
``release-5``, each followed by ``signoff run signoff/pktz_top.toml --only
slack`` (``d2-6`` also with ``sdc``, ``constrained``, ``exceptions`` and
``clocks``), ``make flat-timing`` on that run's extraction and ``make
hold-buffers``; ``make scan-top`` and ``make phase`` ran on both.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-5`` (``d2-1`` for flat)
     - ``d2-6``
     - ``d2-7``
   * - flat boundary hold at FF, ``func`` / ``shift``
     - +8.2 / +4.3 ps
     - +23.7 / +27.2 ps
     - +25.0 / +28.1 ps
   * - parting point of the ``dq_`` and ``cap_`` paths, ``func`` / ``shift``
     - root mux / scan clock hub
     - lane's ``clk_line`` tap / lane's scan trunk tap
     - the same
   * - credit there at FF, ``func`` / ``shift``
     - 5.5 / 13.1 ps
     - 17.0 to 18.0 / 24.9 to 27.7 ps
     - 16.9 to 17.6 / 25.2 to 28.0 ps
   * - port registers after the lane's registers at FF, ``func``
     - 13.0 to 23.5 ps
     - 1.9 to 5.4 ps, lane 3 16.9 ps
     - 1.5 to 5.8 ps, lane 4 17.2 ps
   * - sign-off setup, SS, ``func``
     - +111.4 ps
     - +90.5 ps
     - +71.4 ps
   * - sign-off hold, FF, ``func`` / ``shift``
     - +1.1 / +0.8 ps
     - +2.9 / +1.4 ps
     - +4.5 / +4.0 ps
   * - flat setup at SS / hold at FF, ``func``
     - +129.9 / +1.2 ps
     - +86.5 / +3.3 ps
     - +67.4 / +4.8 ps
   * - flat insertion at SS, ``clk_line`` / ``clk_half`` / ``clk_qtr``
     - 503.7 / 509.9 / 518.7 ps
     - 517.0 / 523.2 / 532.1 ps
     - 512.8 / 519.0 / 527.9 ps
   * - flat skew at SS, ``clk_line`` / ``clk_half`` / ``clk_qtr``
     - 25.8 / 29.8 / 31.8 ps
     - 30.3 / 40.0 / 45.3 ps
     - 39.6 / 37.5 / 42.1 ps
   * - divided clock at the lane boundary, SS / FF
     - 19.7 / 29.6 ps
     - 29.1 / 19.5 ps
     - 29.9 / 19.7 ps
   * - top hold buffers (limit 4,000)
     - 2,018
     - 2,341
     - 2,255
   * - placed cells at the top, taps and fill left out
     - 71,644
     - 72,437
     - 73,131

By lane, at FF (hold, then clock arrival top / lane at the boundary
registers):

.. list-table::
   :header-rows: 1

   * - lane
     - ``func``, ``d2-1``
     - ``func``, ``d2-7``
     - ``shift``, ``d2-1``
     - ``shift``, ``d2-7``
   * - 0
     - +9.5, 250.7 / 234.6
     - +34.1, 243.8 / 239.0
     - +4.3, 326.8 / 310.2
     - +37.6, 324.9 / 327.2
   * - 1
     - +14.5, 245.1 / 232.1
     - +43.6, 238.3 / 236.0
     - +4.9, 321.3 / 303.0
     - +43.1, 316.8 / 321.6
   * - 2
     - +13.2, 247.9 / 232.6
     - +42.8, 237.8 / 236.3
     - +9.5, 324.0 / 309.9
     - +46.1, 326.7 / 332.3
   * - 3
     - +8.2, 253.7 / 236.2
     - +38.2, 242.4 / 239.5
     - +6.7, 329.8 / 315.8
     - +41.3, 334.0 / 337.9
   * - 4
     - +12.3, 251.0 / 234.8
     - +25.0, 254.8 / 237.6
     - +17.3, 327.1 / 321.5
     - +28.1, 348.9 / 338.5
   * - 5
     - +24.9, 247.7 / 232.0
     - +40.0, 237.9 / 234.8
     - +26.4, 323.9 / 314.9
     - +43.0, 328.1 / 331.7
   * - 6
     - +28.1, 248.4 / 231.9
     - +46.9, 240.1 / 235.1
     - +36.9, 324.5 / 322.7
     - +44.1, 338.4 / 340.1
   * - 7
     - +66.9, 257.7 / 234.2
     - +56.6, 243.2 / 237.4
     - +41.8, 333.8 / 329.4
     - +45.6, 342.5 / 344.1

At SS every lane holds by at least 76.9 ps (``func``) and 85.1 ps (``shift``)
in ``d2-7``. The paths from the ``cfg_`` registers of the register block still
part at the root mux or the hub; they set lane 6's worst figure in ``shift``
at FF (+44.1 ps) and those of five lanes in ``func`` and three in ``shift`` at
SS. No hold buffer of the top ends at a lane input, in any of the runs.

The top's hold buffers rose by 237 and the sign-off setup fell by 40.0 ps
(now ``u_ingress.in_user[0]`` to ``u_cellbuf.macro_enable[1]``), both away
from the boundary. ``make hold-buffers`` counts, by the pins that the chains
end at, 1,673 at registers fed from input ports against 1,380, 255 at other
registers' D pins against 129, 99 at register file macros against 41, and 11
at buffer macros against 122. The lowest sign-off hold in ``func`` is at the
cell buffer's write data registers (``u_ingress.in_data[126]`` to
``u_cellbuf.macro_write_data[126]``, +4.5 ps); in ``d2-6``'s report of the
same kind of path the write data register is clocked 49 ps after the ingress
register at FF. The tree from
the root differs once the eight gates hang on it, and moves the write
registers against the memories and the ingress registers (H7, I3); that was
not traced further. The 2,018 of ``release-5`` is missed, within the limit of
4,000. The routed repair's larger margin added 121 cells in ``d2-6`` (73 in
``d2-4``) and 23 in ``d2-7``.

Run and not run
---------------

- Run: the locked testbench on the changed RTL (``make bench``, 12 tests at
  five seeds, all BENCH PASS); ``make phase`` on RTL and on the gates of
  ``d2-6`` and ``d2-7``, with the eight new gates compared with the top's
  ``clk_qtr`` gate (PHASE PASS, both selftests failing as they must); the new
  comparison seen failing once, with lane 5's gate enable forced open from
  1,500 ns in a copy of the testbench on the RTL (exit 1, ``top clk_qtr of
  lane5's ports`` mismatches); ``make scan-top`` on both (SCAN PASS, 33,545
  flops); ``make hold-buffers`` (HOLD PASS); sign-off ``slack`` on ``d2-4``,
  ``d2-6`` and ``d2-7``; ``make flat-timing`` on each one's extraction.
- Sign-off ``sdc`` (21 of 21 items), ``constrained`` (19 of 19),
  ``exceptions`` (3 of 3) and ``clocks`` (19 of 19) passed on ``d2-6``, with
  the constraints of ``d2-7``; ``design`` (14 of 14), ``crossings`` (9 of
  9) and ``rtl`` (7 of 7) passed on ``d2-7``.
- Not run: the whole sign-off of either level, mutants, coverage, gate
  simulation, equivalence of the top, ``make views`` (so the ratio script's
  change and the lane input budget were not run on the new layout), CI, and
  the README's figures, which stay those of release 1.1. The lane was not
  rebuilt: ``d2-4`` to ``d2-7`` use the lane of ``release-5``.
