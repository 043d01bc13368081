Lane clock insertion and hold repair
====================================

The lane's tree roots the three line clocks at the ``clk_line`` pin and
balances every branch to the FIFO's. The lane's share of the insertion budget
is 250 ps per clock at SS, counted from the lane pin to the registers as the
mean of the early and late arrivals. This record covers the check that now
measures it, the clock paths that set it, the options that were timed to take
a gate level off the FIFO branch, the copy of the scan clock mux that took
8 to 10 ps off the lane's clocks instead, and the lane's hold repair without
padding. Runs are named as in ``runs.csv``.

Insertion check
---------------

``make lane-insertion`` (part of ``make checks``) reads the sign-off run's
final lane netlist and its SS extraction, times them in ``func`` with the
lane's constraints, and prints each clock's register count, mean, earliest and
latest register. It fails when a mean is over 250 ps, and when an input, a
register arrival or its verdict line is missing. ``INSERTION_LANE_RUN`` names
another sign-off run folder.

On the release lane (``lane-ins-2``, the sign-off run of ``release-5``) it
gives the 252.6 ps of ``lane-ins-1`` for ``clk_half``, and fails:

.. code-block:: text

   clock      registers    mean ps     min ps     max ps  latest register
   clk_line          41      250.5      244.8      252.6  u_clkrst.release_count[2]$_DFFE_PP_/CLK over 250
   clk_half         504      252.6      248.1      257.1  u_infifo.window_first$_DFF_P_/CLK over 250
   clk_qtr         2064      249.9      236.0      263.3  u_infifo.g_entry[10].data[2]$_DFF_P_/CLK

   INSERTION FAIL: limit 250 ps

It was also seen to fail at a 240 ps share (``LANE_INSERTION_LIMIT_PS=240``,
``lane-ins-3`` and ``lane-ins-4``) and on a missing run folder
(``INSERTION FAIL: no file /nonexistent/layout/final.v``). On the final lane
of this work (``lane-ins-4``, on ``lane-clk-3``) it passes:

.. code-block:: text

   clock      registers    mean ps     min ps     max ps  latest register
   clk_line          41      240.6      234.9      242.6  u_clkrst.release_count[2]$_DFFE_PP_/CLK
   clk_half         504      244.6      240.0      249.0  u_infifo.window_first$_DFF_P_/CLK
   clk_qtr         2064      242.2      229.5      255.5  u_infifo.g_entry[9].last$_DFF_P_/CLK

   INSERTION PASS: limit 250 ps

Clock paths
-----------

The capture clock of the latest FIFO register at SS on the release extraction
(early arrivals, ``lane-ins-2``):

.. code-block:: text

   Cap   Slew  Delay   Time   Description
   1.0   14.6    2.0    2.0 ^ clk_line (in)
   0.6    8.1   20.1   22.2 ^ port_clk_line658/Y (BUFx6f_ASAP7_75t_R)
   2.6   27.5   35.3   57.6 ^ u_clkrst.u_mux_line.u_mux/Y (AO22x2_ASAP7_75t_R)
   4.3   22.6   36.4   94.2 ^ u_clkrst.u_icg_qtr.u_icg/GCLK (ICGx5_ASAP7_75t_R)
  23.7   32.1   36.3  131.2 ^ clk_qtr_gates1750/Y (BUFx16f_ASAP7_75t_R)
  24.8   56.3   34.5  167.4 ^ u_infifo.g_entry[10].u_icg.u_icg/GCLK (ICGx8DC_ASAP7_75t_R)
         81.1   19.0  186.3 ^ clk_entry12_leaf3740/A (BUFx12f_ASAP7_75t_R)
  18.5   33.1   47.4  233.8 ^ clk_entry12_leaf3740/Y (BUFx12f_ASAP7_75t_R)

The same path for ``clk_half`` (late arrivals) runs through the root buffer,
the divider gate, a balance stage, the trunk buffer and a leaf:

.. code-block:: text

   3.6   34.6   42.9   68.5 ^ u_clkrst.u_mux_line.u_mux/Y (AO22x2_ASAP7_75t_R)
   6.7   22.9   37.8  106.3 ^ clk_root664/Y (BUFx6f_ASAP7_75t_R)
  12.1   30.3   31.1  137.4 ^ u_clkrst.u_icg_half.u_icg/GCLK (ICGx8DC_ASAP7_75t_R)
   2.2   14.9   44.2  181.6 ^ clk_half_stage759/Y (BUFx4f_ASAP7_75t_R)
  25.5   34.6   37.5  219.1 ^ clk_half_trunk760/Y (BUFx16f_ASAP7_75t_R)
  21.2   61.9   56.3  275.4 ^ clk_half_leaf1762/Y (BUFx6f_ASAP7_75t_R)

We read the cause from these lines:

- 63 ps are spent before any branch parts, in the port buffer and the scan
  clock mux. The AO22x2 drives weakly, and every femtofarad on its output
  costs every branch 4 to 5 ps.
- Each branch then has four or five cells, of 31 to 56 ps each. The clock
  gates drive weakly too, so each needs a buffer behind it, and the FIFO's
  entry gates drive a trunk across the whole lane (the FIFO's registers span
  4.8 to 95.0 um of its 97.5 um), which slows the leaf input to 58 to 85 ps.
- The FIFO sets the target, but the other branches are at their own floor.
  Sized on the release extraction (``lane-opt-2``), the best ``clk_half``
  stage and leaves give 249.7 to 250.2 ps, against the FIFO's 250.8 ps.

Options for a gate level off the FIFO branch
--------------------------------------------

Each option was timed on release-5's global routing database with placement
estimates (``lane-opt-1``), by ``scripts/lane_tree_options.tcl`` with
``OPTIONS_DB`` set to that database and one ``OPTIONS_VARIANT`` a session
(``no_gate_buffers``, ``clone``, ``fold_two``, ``fold_one``, ``fold_root``).
The same script with ``LANE_NETLIST`` and ``LANE_SPEF`` in place of the
database tries cell sizes on an extraction (``fifo_leaves``,
``branch_stages``; ``lane-opt-2``). The mean clock arrival at SS, with the
FIFO's registers apart from the other ``clk_qtr`` registers:

.. list-table::
   :header-rows: 1

   * - tree
     - FIFO
     - ``clk_qtr``
     - ``clk_half``
     - ``clk_line``
   * - as built
     - 253.7
     - 245.2
     - 257.4
     - 260.5
   * - divider gate drives the 14 entry gates, no gate buffers, ICGx5 / ICGx8DC
     - 311.1 / 275.6
     - 361.0 / 321.8
     - 257.4 / 273.6
     - 260.5 / 276.8
   * - the same with ICGx5 entry gates, ICGx5 / ICGx8DC divider gate
     - 279.3 / 263.0
     - 290.6 / 274.5
     - 257.4 / 273.6
     - 260.5 / 276.8
   * - divider gate cloned, each clone drives 7 entry gates, ICGx5 / ICGx8DC
     - 268.2 / 260.5
     - 314.4 / 304.0
     - 267.5 / 295.9
     - 270.7 / 299.2
   * - entry gates from the line root: both gate buffers on the mux, divider
       gate behind the root buffer
     - 231.2
     - 261.6 to 294.1
     - 276.9 to 283.8
     - 277.8 to 286.8
   * - the same with one BUFx16f gate buffer on the mux
     - 239.7
     - 250.0 to 282.5
     - 265.3 to 272.1
     - 266.1 to 275.1
   * - entry gates from the line root behind a single BUFx16f / BUFx24 root
       buffer
     - 236.1 / 232.5
     - 305.0 / 300.3
     - 296.0 / 292.3
     - 302.8 / 298.2

Ranges are over the balance stages sized from BUFx4f to BUFx16f. Sizing,
cloning or removing a cell on the FIFO branch never lowered it, because the
divider gate and the mux cannot drive the load that the buffer takes from
them. Folding the ``clk_qtr`` enable into the entry gates takes 14 to 22 ps
off the FIFO, but its gate buffers on the mux make ``clk_half`` and
``clk_line`` 8 to 20 ps later with their stages as built, and no stage size
brings them under 265 ps. On the release
extraction (``lane-opt-2``) the FIFO's own leaves are already at their best
mix: all BUFx12f gives 253.4 ps, BUFx6f 258.2 ps and BUFx16f 255.4 ps, against
250.8 ps as built.

The fold has a second cost. The FIFO's registers would move to ``clk_line``,
and their read paths run up to 1,313 ps of logic to ``clk_half`` registers
(``u_infifo.g_entry[3].last`` to ``u_infifo.window_words[4]``, +380.1 ps of
slack today on a ``clk_half`` period). They would need a two-cycle exception
on the entry enables, with its proof, in the lane's constraints, and the
flat timing of the top, which reads only the top's constraints, would time
them as single-cycle paths.

No level came off the FIFO branch.

Copy of the scan clock mux
--------------------------

The first cause above is shared by every branch, so we took it on instead.
The mux cell drove the divider gate of ``clk_qtr`` and the root buffer of
``clk_half`` and ``clk_line``. The tree script now adds a copy of the AO22x2
on the same four inputs (``clk_mux_side``), which drives the root buffer, so
the mux and its copy each drive one load. On release-5's global routing
database (``lane-opt-3``, ``OPTIONS_VARIANT=mux_copy``):

.. code-block:: text

   as built                          FIFO 253.7  clk_qtr 245.2  clk_half 257.4  clk_line 260.5
   mux copy drives the root buffer   FIFO 246.7  clk_qtr 238.2  clk_half 247.0  clk_line 250.1

On the extraction of ``lane-clk-3`` the mux takes 31.1 ps on 1.4 fF (early
arrivals, the release 35.3 ps on 2.6 fF) and the copy 33.6 ps on 1.2 fF
(late, the release 42.9 ps on 3.6 fF). The port buffer, which drives both,
takes 0.6 fF and about 1 ps more. The lane stays equivalent to its RTL,
since both cells compute the same function of the same inputs.

The first build with the copy (``lane-clk-2``) gave the copy's output net the
cell's name, ``clk_mux_side``. The sign-off command's netlist reader refused
the netlist (a cell and a signal of one name), and the run failed every item
that reads it, the extraction among them (SIGNOFF FAIL: gatesim, equiv, rtl,
structure, crossings, power, ir, parasitics, record). The net is now
``clk_side_root``.

Its extraction showed a second cause of the miss, in the balance. It sizes
each stage so that its branch meets the FIFO on the tree step's global
routes, and ``clk_half`` then lands later than the FIFO on the sign-off
extraction in every layout we have:

.. list-table::
   :header-rows: 1

   * - layout
     - tree step, ``clk_half`` against FIFO
     - extraction, ``clk_half`` against FIFO
   * - ``release-5``
     - +0.7 ps
     - +1.8 ps
   * - ``lane-clk-1``
     - +0.7 ps
     - +2.6 ps
   * - ``lane-clk-2``
     - +0.7 ps
     - +7.1 ps (its extraction lacks the copy's net)
   * - ``lane-clk-3``
     - -4.1 ps
     - +1.8 ps

The ``clk_half`` stage now aims 4 ps ahead of the FIFO, and took a BUFx16f
where ``lane-clk-2`` took a BUFx5 (53.4 ps on that extraction, against 45.2
ps for a BUFx6f). ``clk_line`` and the ``clk_qtr`` registers landed 0.3 to
2.2 ps and 6 to 11 ps ahead of the FIFO on every extraction, which costs the
budget nothing, and keep their aim.

In ``lane-clk-3`` every clock meets its share with 5.4 to 9.4 ps in hand
(``lane-ins-4``). The FIFO's registers read 242.8 ps and the other
``clk_qtr`` registers 236.7 ps.

Hold repair without padding
---------------------------

The lane's repairs after the tree and global routing now take
``-hold_missed_only``, as the top's do. In ``lane-clk-1`` the pass after the
tree found 158 endpoints under the margin and added 161 buffers, as in
``release-5``, and the pass after global routing found none, where
``release-5``'s added 59. The routed repair found the lane above its margin
(worst 7.97 ps in ``shift`` at FF). With the earlier tree of ``lane-clk-3``
the pass after the tree found 156 endpoints and added 176 buffers, the pass
after global routing 2, and the routed repair none (worst 9.05 ps). ``make
hold-buffers`` on the lane:

.. list-table::
   :header-rows: 1

   * - the chain ends at
     - ``release-5``
     - ``lane-clk-1``
     - ``lane-clk-3``
   * - scan input (SI) of a flop
     - 14
     - 6
     - 7
   * - D of a register fed from an input port
     - 187
     - 139
     - 165
   * - other pins
     - 19
     - 16
     - 6
   * - all
     - 220
     - 161
     - 178

Before and after
----------------

``release-5`` against ``lane-clk-1`` (the lane's repairs without padding)
and ``lane-clk-3`` (with the mux copy and the ``clk_half`` aim as well). The
RTL and constraints are those of the release. Insertion and skew are from
``make lane-insertion`` (``lane-ins-2``, ``lane-ins-3``, ``lane-ins-4``);
skew is the spread of the registers' midpoints within each clock. Slack comes
from each lane sign-off run, the view latency from ``pktz_lane_slow.lib`` and
``pktz_lane_fast.lib`` (``clk_line`` clock tree path, rise, at an input
transition of 0 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-5``
     - ``lane-clk-1``
     - ``lane-clk-3``
   * - insertion ``clk_line`` / ``clk_half`` / ``clk_qtr``, SS
     - 250.5 / 252.6 / 249.9 ps
     - 251.0 / 253.9 / 250.5 ps
     - 240.6 / 244.6 / 242.2 ps
   * - skew ``clk_line`` / ``clk_half`` / ``clk_qtr``, SS
     - 7.8 / 9.0 / 27.3 ps
     - 7.8 / 8.9 / 27.4 ps
     - 7.7 / 9.0 / 26.0 ps
   * - setup, SS, ``func``
     - +102.6 ps
     - +102.3 ps
     - +98.4 ps
   * - hold, FF, ``func`` / ``shift``
     - +14.8 / +7.6 ps
     - +9.9 / +3.0 ps
     - +11.7 / +10.7 ps
   * - hold buffers
     - 220
     - 161
     - 178
   * - cell area
     - 1,506.2 um2
     - 1,497.5 um2
     - 1,499.2 um2
   * - view latency, slow, min / max
     - 217.47 / 270.11 ps
     - 217.24 / 270.78 ps
     - 209.02 / 257.63 ps
   * - view latency, fast, min / max
     - 110.77 / 146.70 ps
     - 110.32 / 146.37 ps
     - 106.91 / 138.94 ps
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

The worst hold of ``lane-clk-1``, +3.0 ps in ``shift`` at FF, was the path
``scan_in[1]`` to ``u_encap.encap_word[40]$_DFFE_PP_/SI`` that set the
release's +7.6 ps. In ``lane-clk-3`` it is
``u_packer.sym_label[9]$_DFF_P_/QN`` to ``u_clkrst.rst_qtr$_DFF_P_/SI``. The
die outline and the port budgets are unchanged.

Flat timing of release-5's top with each lane passes in both modes at SS and
FF. The top was not rebuilt, so its tree still balances to the release view
of the lane:

.. list-table::
   :header-rows: 1

   * - flat figure
     - ``release-5``
     - with ``lane-clk-1`` (``flat-lane1``)
     - with ``lane-clk-3`` (``flat-lane3``)
   * - insertion ``clk_line`` / ``clk_half`` / ``clk_qtr``, SS
     - 503.7 / 509.9 / 518.7 ps
     - 504.1 / 511.2 / 519.6 ps
     - 491.1 / 500.7 / 509.3 ps
   * - boundary hold, FF, ``func`` / ``shift``
     - +8.2 / +4.3 ps
     - +8.5 / +4.5 ps
     - +6.7 / +3.2 ps
   * - ``clk_qtr`` at the lane boundary, SS / FF
     - 
     - 
     - 22.7 / 32.8 ps

On ``lane-clk-3`` the lane's final netlist is equivalent to its RTL, the scan
shift passes on all three chains, and the phase check passes in RTL and gates
(with release-5's top netlist) with its selftests failing as they must. The
lane sign-off ran the locked testbench, coverage and the mutants.

Not done
--------

- No gate level came off the FIFO branch (see the options above).
- The top was not rebuilt with the new lane view, whose ``clk_line`` latency
  is 8.5 to 12.5 ps shorter at SS. Its tree balances to that view, and the
  flat boundary hold at FF fell by 1.1 to 1.5 ps against the release top.
  ``make lane-budget`` reads both levels' hand-off views and was not run.
- The ``clk_half`` aim rests on four layouts; the balance still runs on the
  tree step's global routes, not on extraction.
- ``make bench`` was not run on its own. The RTL did not change, and the
  lane sign-off ran the bench, coverage and mutants.
