Hold buffers of the release layouts
===================================

Release 1.0.1 carries more hold repair than the design needs. This record
holds the starting count by class, the worst paths before repair and what sets
each, the top's new scan shift simulation, the correlation of the repair with
extraction, and the fixes with their figures. Runs are named as in
``runs.csv``.

Starting count (``hold-0``)
---------------------------

Both levels were rebuilt from the committed flow at c1a616a, whose RTL,
constraints and flow are those of 341f5d3 (the lane's synthesized netlist has
the SHA-256 prefix b4a7f1ae, as in ``release-2``). ``make hold-buffers``
follows each hold buffer (instance ``hold*``) through the buffers after it to
the pins that its chain ends at. A buffer whose chain ends at pins of several
classes counts once, in the first class of the table.

.. list-table::
   :header-rows: 1

   * - the chain ends at
     - ``pktz_lane``
     - ``pktz_top``
   * - scan input (SI) of a flop
     - 933
     - 5,523
   * - D of a register fed from an input port
     - 304
     - 2,929
   * - pin of a buffer macro
     - 0
     - 949
   * - pin of a register file macro
     - 0
     - 74
   * - output port
     - 0
     - 73
   * - D or other pin of another register
     - 4
     - 1,023
   * - input of another cell
     - 5
     - 758
   * - all
     - 1,246
     - 11,329

The top's total equals the figure of ``release-2``. The split differs from the
one in the release record, which used other class rules: 5,260 at scan inputs
and 3,028 at the ingress registers there. The lane's 1,246 sets its target of
this release at 623. The script fails on a missing or cut DEF (a DEF cut at
3 MB gave ODB-0421 and exit 1).

Paths before repair (``hold-paths-0``)
--------------------------------------

``make hold-paths`` reads each final database at FF, one mode a session,
takes the hold buffers out and estimates parasitics from placement. Pins
under each hold slack:

.. list-table::
   :header-rows: 1

   * - level, mode, endpoints
     - pins
     - under 0 ps
     - under 10 ps
     - under 20 ps
   * - lane, shift, scan inputs
     - 2,607
     - 3
     - 711
     - 1,715
   * - lane, func, boundary register D
     - 153
     - 153
     - 153
     - 153
   * - top, shift, scan inputs
     - 12,689
     - 468
     - 830
     - 2,714
   * - top, func, ingress register D
     - 581
     - 378
     - 409
     - 440
   * - top, func, buffer macro inputs
     - 1,112
     - 215
     - 402
     - 482

What sets each class, from the worst path with its clock paths in full:

- **Lane scan inputs.** Only three hops are short of zero. A hop between
  neighbours on one leaf has a few ps of slack at FF (clock-to-QN about 36 ps
  against 8.5 ps of hold time, 8 ps of uncertainty and the derates), so the
  lane's hold margin of 10 ps (``HOLD_SLACK_MARGIN``), not the order of the
  chains, buys most of its 933 buffers: 711 pins lie under it.
- **Lane boundary registers.** Every one of the 153 is short, the worst by
  26.1 ps (``dq_data[74]``). The input delay of 0 is counted from the
  reference register's early arrival (110.4 ps), while the capturing register's
  clock arrives late at 132.9 ps, with no reconvergence credit on the shared
  clock path from ``clk_line`` through the ``clk_qtr`` gate. The top's
  register and wire in front of the pin, which the flat check sees, are not
  counted.
- **Top scan inputs.** The worst hop, -24.5 ps, runs from a ``clk_line``
  register (``u_queue.checkout_deficit_line[7]``, clock at 290.6 ps) to a
  ``clk_half`` register (``u_queue.checkout_deficit_s[7]``, 355.6 ps). In
  shift both trees hang on the scan clock, and the ``clk_half`` branch is
  about 33 ps deeper before derates. Chains that mix the two trees pay that
  on every crossing.
- **Ingress registers.** The worst, -48.0 ps, is ``s_axis_tkeep[39]`` into
  ``u_ingress.in_keep[39]``. The forwarded clock leaves the ``clk_half`` tree
  at ``clkbuf_5_2__f_net1122`` and reaches its port at 239.9 ps (early); the
  register's clock runs on through a leaf buffer to 284.8 ps (late). The
  reconvergence credit reads 0.0: the timer does not trace the common path
  through the ``-reference_pin`` of the input delay, so about 32 ps of
  early/late difference on the shared path up to ``clkbuf_5_2__f`` stands as
  skew. Without derates the register's clock is still 18.7 ps after the port.
- **Buffer macro inputs.** The worst, -14.0 ps, is a write data register into
  ``u_cellbuf.u_bank1_slice1.u_macro``. The macro model's hold time is 50 ps,
  above a register's clock-to-output and wire (65.7 ps at FF), and the macro's
  clock pin sits on another branch, 37.5 ps after the register's clock (late
  against early; 15.8 ps of it credited).

The sign-off command on the same ingress pin (``--only slack`` on the release
layout, with the buffers in place) reads +119.8 ps of hold, where the flow's
own timer with the final parasitics reads +87.5 ps through ten hold buffers
and no reconvergence credit. The 32.3 ps between them is the shared clock
path's pessimism, which sign-off removes and the flow's repair does not, so
the flow buys about two thirds of the ingress buffers for an analysis
difference. This is a limit of the flow's timing through a reference pin, not
a fault of the sign-off command.

The fixes follow from these paths and are not yet made: chains ordered by
clock tree and leaf after the tree; the lane's minimum input delays from the
top's earliest arrival at each lane pin; the forwarded clock taken from the
registers' leaf level, or the flow's repair given the reconvergence credit;
the buffer macros' clock pins moved earlier than their write registers,
within the read path's setup slack.

Top scan shift (``scan-top-1``)
-------------------------------

``make scan-top`` shifts a pattern through all 32 chains at the top's ports of
the final top netlist with the final lane netlist under its eight instances:
bits 0 to 7 are the top's own chains, bits 8 to 31 the lanes' three chains
each. It holds 33,545 flops (12,689 at the top, 2,607 in each lane) and ran in
3 s. A copy of the top netlist with one stitch moved (the SI of
``u_dequeue.stage_word[3179]`` on its own D net) failed, as did a copy of the
lane netlist with one SI moved:

.. code-block:: text

   chains hold 33545 flops, as the netlists
   SCAN PASS

   chain 5 (top): no shifted copy of the pattern within 2000 flops
   chains hold 31746 flops, the netlists 33545
   SCAN FAIL

   chains hold 26593 flops, the netlists 33545
   SCAN FAIL

``make signoff`` now runs it after the lane's scan shift.

Correlation of the repair with extraction (``hold-gap-1``)
----------------------------------------------------------

``make hold-gap`` reads each level's hold slack at FF, one mode a session,
twice: on the database after the repair at global route with the estimate
that the repair used, and on the final database with the final extraction.
For each endpoint that the repair left under 30 ps it takes the difference
(extracted less estimated, so a negative figure is hold that the repair
counted and extraction took away). The lane is the release layout
(``hold-0``), the top the layout of ``hold-2``:

.. list-table::
   :header-rows: 1

   * - level, mode, class
     - pins
     - mean
     - first percentile
     - worst
   * - lane, shift, scan inputs
     - 2,185
     - +0.2 ps
     - -7.0 ps
     - -10.1 ps
   * - lane, shift, boundary register D
     - 153
     - +2.0 ps
     - +0.9 ps
     - +0.9 ps
   * - top, func, scan inputs
     - 6,706
     - +0.1 ps
     - -3.0 ps
     - -7.9 ps
   * - top, func, buffer macro inputs
     - 152
     - +3.1 ps
     - -3.3 ps
     - -5.4 ps
   * - top, shift, scan inputs
     - 6,713
     - +0.1 ps
     - -3.1 ps
     - -17.1 ps
   * - top, shift, ingress register D
     - 546
     - +6.7 ps
     - -7.3 ps
     - -14.4 ps

The estimate is right on average and spreads by a few picoseconds, and the
worst lane endpoint is a long wire from a scan input's port buffer, whose
load global routing overestimates (15.7 fF against 12.0 fF extracted). A
margin over every endpoint for that spread costs more than mending the few
that routing takes under it. The repairs before routing therefore aim at
3 ps at both levels, the top's first percentile, and a hold repair on the
routed database (``flow/hold_eco.tcl``) extracts the wires, repairs every
endpoint under 3 ps in both modes and corners, routes only the changed nets
and extracts again. Extraction with the rules file named to the estimates
gave the same spread on the lane (first percentile -7.1 ps), so that was not
taken.

Fixes
-----

Each fix was built through routing and counted with ``make hold-buffers``.
The runs are named as in ``runs.csv``.

- ``hold-1``: the forwarded clock. The layout puts delay buffers ahead of the
  ``s_axis_aclk`` cell until its edge at the pin is no earlier than the latest
  ingress port register's clock at SS and FF. One ``BUFx2`` sufficed: the pin
  went from 5.4 ps before the latest register at FF to 9.0 ps after it. The
  stream inputs' repair also got the reconvergence credit of the clock path
  that they share with their registers (below).
- ``hold-2``: the same credit given to every input that counts from a
  register's clock pin (the AHB inputs, and every input in ``shift``).
- ``hold-3``: the repair margins at 3 ps. ``signoff --only slack`` then failed
  one endpoint at the top, ``scan_in[1]`` to ``u_dequeue.dq_data[58]/SI``,
  by 7.5 ps at FF in ``shift``: sign-off shows no reconvergence credit on an
  input delay counted from a register's clock pin, so the credit of
  ``hold-2`` had bought too little there. From ``hold-4`` on, only the stream
  inputs, whose reference is the forwarded clock's own pin, get the credit.
- ``hold-4``: the lane's minimum input delay of 25 ps on ``dq_`` and
  ``cfg_`` (``budget-1``, below).
- ``hold-5``: the chains in tree order after the tree
  (``flow/scan_reorder.tcl``), and the hold repair on the routed database.
- ``hold-6``: the repair margins at 0 ps, everything else as ``hold-5``.

The credit (``flow/port_hold_credit.tcl``) walks the clock path of the
forwarded port and of each stream input's registers up the tree, takes the
last cell that both share and reads its early/late spread at each corner.
The least over the corners and the input's registers, 17.3 to 30.8 ps in
``hold-5``, raises that input's minimum delay in the flow's own sessions
after each reading of the constraints. On ``s_axis_tkeep[39]`` the flow then
read +120.7 ps where it read +85.9 ps without the credit; sign-off read
+119.8 ps on the release layout. The committed constraints keep 0 ps.

The chain order groups each chain's flops by the clock cell above them
(divider gate, clock gate or mux), then by leaf buffer, then by place, and
walks from the latest shift arrival at FF to the earliest. At the top the
chains crossed between branches 20 to 273 times before it and twice after
(``hold-5``), and the scan inputs' worst shift hold before repair went from
-19.6 ps (424 under 0 ps) to 0.0 ps (1 under 0 ps). The trees themselves are
balanced in shift: the mean arrivals at FF of the ``clk_line``, ``clk_half``
and ``clk_qtr`` registers were 330.3, 331.6 and 329.6 ps on the layout of
``hold-3``, so the crossings cost the leaves' skew, not a deeper tree.

.. list-table:: Hold buffers by class, ``make hold-buffers``
   :header-rows: 1

   * - run
     - level
     - SI
     - port D
     - buffer macro
     - register file
     - output port
     - other register
     - other cell
     - all
   * - ``hold-0``
     - lane
     - 933
     - 304
     - 0
     - 0
     - 0
     - 4
     - 5
     - 1,246
   * - ``hold-3``
     - lane
     - 326
     - 302
     - 0
     - 0
     - 0
     - 4
     - 7
     - 639
   * - ``hold-4``
     - lane
     - 339
     - 138
     - 0
     - 0
     - 0
     - 0
     - 18
     - 495
   * - ``hold-5``
     - lane
     - 14
     - 187
     - 0
     - 0
     - 0
     - 2
     - 17
     - 220
   * - ``hold-6``
     - lane
     - 14
     - 200
     - 0
     - 0
     - 0
     - 2
     - 18
     - 234
   * - ``hold-0``
     - top
     - 5,523
     - 2,929
     - 949
     - 74
     - 73
     - 1,023
     - 758
     - 11,329
   * - ``hold-1``
     - top
     - 5,318
     - 2,689
     - 890
     - 80
     - 88
     - 1,023
     - 761
     - 10,849
   * - ``hold-2``
     - top
     - 5,357
     - 1,509
     - 885
     - 75
     - 83
     - 1,004
     - 576
     - 9,489
   * - ``hold-3``
     - top
     - 3,371
     - 2,689
     - 176
     - 97
     - 108
     - 714
     - 901
     - 8,056
   * - ``hold-4``
     - top
     - 3,187
     - 2,000
     - 254
     - 76
     - 173
     - 999
     - 761
     - 7,450
   * - ``hold-5``
     - top
     - 16
     - 1,553
     - 239
     - 99
     - 232
     - 1,219
     - 1,030
     - 4,388
   * - ``hold-6``
     - top
     - 10
     - 2,170
     - 245
     - 45
     - 104
     - 1,114
     - 674
     - 4,362

Each rebuild of the lane moves its views and so the top's placement, and the
classes move by a few hundred buffers with it. In trial builds in separate
build folders, the top rebuilt on the new lane views without the chain order
had 11,234 hold buffers (5,044 at SI), and 6,138 with it (603 at SI), so the
order alone took 4,441 buffers from the scan inputs.

In ``hold-5`` the routed repair found no endpoint under 3 ps at either level
(worst 9.7 ps in the lane and 7.2 ps at the top, both FF in ``shift``) and
passed the routed databases on unchanged. In trials it added 3 buffers to a
lane built with a 2 ps margin and, forced to 20 ps on the top, 1,886 buffers
in 61 s, routed with no violation. ``hold-6`` shows that the margin is no
longer what sets the count: at 0 ps the top had 4,362 buffers and the routed
repair again found nothing under 3 ps (worst 12.2 and 14.0 ps), so the flow
keeps 3 ps.

``make hold-gap`` on the layouts of ``hold-5`` (``hold-gap-2``) read a
narrower spread, since the chains now hop between neighbours on one leaf:
first percentiles of -2.0 ps on the lane's scan inputs, -2.2 ps on the top's,
-4.2 ps on the buffer macro inputs and -10.1 ps on the 308 ingress register
pins in ``shift`` (worst -15.4 ps). The routed repair's extraction of the
same layouts read no endpoint under 7.2 ps at the top or 9.7 ps in the lane.

Lane input budget (``budget-1``)
--------------------------------

``make lane-budget`` times the top flat with every lane's netlist and
parasitics at FF, from the hand-off views, and reads the earliest data
arrival at each lane's ``dq_`` and ``cfg_`` pins against the mean early
arrival of that lane's registers on the clock that the budgets count from
(its ``clk_qtr`` in ``func``, ``scan_clk`` in ``shift``). On the layout of
``hold-3`` the earliest was 44.1 ps after them in ``func``
(``u_lane4/dq_data[6]``) and 40.6 ps in ``shift`` (``u_lane7/dq_data[37]``).
The lane's constraints now count 25 ps as the minimum delay of these inputs
in both modes, and the check fails when the flat figure comes within 10 ps
of it. With 45 ps in the shift constraints it failed:

.. code-block:: text

   BUDGET FAIL: earliest lane input u_lane7/dq_data[37], 40.6 ps after the lane's registers, under its 45 ps minimum budget and 10 ps margin

Timing of ``hold-5``
--------------------

``signoff --only slack,electrical`` on both layouts of ``hold-5`` passed every
item. ``make flat-timing`` on the same runs passed in both modes at SS and
FF. ``make scan-lane`` and ``make scan-top`` passed (33,545 flops), and the
lane's final netlist is equivalent to its RTL (``make equiv-lane``, which now
reads the final netlist).

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-3``
     - ``hold-5``
   * - lane worst setup, SS
     - +120.1 ps
     - +102.6 ps
   * - lane worst hold, FF
     - +5.7 ps
     - +7.6 ps
   * - top worst setup, SS
     - +99.0 ps
     - +93.3 ps
   * - top worst hold, FF
     - +4.4 ps
     - +3.2 ps
   * - flat hold, all paths, FF (``func``)
     - not in the release record
     - +13.7 ps
   * - flat hold over the 1,256 boundary bits, FF, ``func`` / ``shift``
     - +38.3 ps (``func``)
     - +46.6 / +40.1 ps
   * - placed cells by the count of ``make hold-buffers``, lane / top
     - 8,385 / 80,291
     - 7,366 / 73,912

Setup was spent down to +102.6 ps in the lane and +93.3 ps at the top, above
the +50 ps that the work may spend.

Record of the new layouts (``record-4``)
----------------------------------------

``make record`` ran the whole sign-off of both layouts of ``hold-5`` without
the release bars and wrote ``runs/signoff.csv`` (1 h 56 min). Both verdicts
are SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS pktz_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pktz_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane, ``release-2``
     - lane, ``record-4``
     - top, ``release-2``
     - top, ``record-4``
   * - cell area
     - 1,582.3 um2
     - 1,506.2 um2
     - 10,969.2 um2
     - 10,426 um2
   * - wire length
     - not recorded
     - 64,214 um
     - not recorded
     - 1,051,400 um
   * - power on the workload, TT
     - 1.56 mW
     - 1.5538 mW
     - 109.1 mW
     - 109.24 mW
   * - worst setup / hold
     - +120.1 / +5.7 ps
     - +102.6 / +7.6 ps
     - +99.0 / +4.4 ps
     - +93.3 / +3.2 ps

The wire lengths of ``release-2`` are not in its record. The release run,
with the release bars, the views and the own checks, is still to be made on
the commit that holds this file.

Padding of endpoints that meet the margin (``hold-7``)
------------------------------------------------------

``stopped-1`` rebuilt both levels of ``hold-5`` from a clean clone of ff12518
(the top's layout gave ``make hold-paths`` the figures of ``hold-5``, run
``hold-paths-1``), and its logs show where the top's count comes from. At
global routing the flow's repair found 4 endpoints under the 3 ps margin, the
worst at -0.05 ps, and its table reached +10.5 ps of worst hold after 174
buffers; it went on to 2,077 buffers. After the tree it found 631 endpoints
and added 2,311. laypnr's hold repair pads the endpoints that meet the margin
narrowly unless it is given ``-hold_missed_only``, which the routed repair
already had and the two repairs before it did not.

Two probe scripts, run on the same layout and not kept, read what the
earlier sections took for the cause:

- The 224 data inputs of the AHB write data registers
  (``u_regs.host_wdata``, ``u_regs.command_wdata``), with every hold buffer
  taken out and parasitics estimated from placement, are all above 0 ps in
  both modes at FF and SS; the worst is +1.0 ps (``shift``, FF,
  ``host_wdata[23]`` to ``command_wdata[23]``). The 1,215 buffers that end
  there in ``hold-5`` were padding, not the AHB inputs' budgets, as the Not
  done section of ``hold-5`` had read them.
- Each memory's clock pin hangs on a leaf buffer of its own (BUFx16f, one
  load) under a fifth-level buffer of the tree. On the final extraction at FF
  the pins' early arrivals are 224.7 to 234.3 ps and those of their write
  registers 218.7 to 231.0 ps, so a memory is clocked a few ps after its
  write registers, and the late/early spread of the unshared branch makes the
  rest of the shortfall. The pins were not moved (see below).

The top's repairs after the tree and after global routing now take
``-hold_missed_only`` too (``HOLD_REPAIR_ARGS`` in the top's route settings,
applied by ``flow/repair_args.tcl``); the margin stays 3 ps. The lane is
unchanged. ``hold-7`` rebuilt the top from the clock tree on the lane of
``stopped-1``: the repair after the tree added 1,857 buffers for the same 631
endpoints, the one at global routing 155 for 74, and the routed repair 6 for
the 4 endpoints that extraction read under 0 ps (worst -6.6 ps, ``shift`` at
SS).

.. list-table:: ``make hold-buffers`` at the top
   :header-rows: 1

   * - class
     - ``hold-5``
     - ``hold-7``
   * - scan input (SI) of a flop
     - 16
     - 2
   * - D of a register fed from an input port
     - 1,553
     - 1,380
   * - pin of a buffer macro
     - 239
     - 122
   * - pin of a register file macro
     - 99
     - 41
   * - output port
     - 232
     - 0
   * - D or other pin of another register
     - 1,219
     - 129
   * - input of another cell
     - 1,030
     - 344
   * - all
     - 4,388
     - 2,018
   * - placed cells of the top (taps and fill left out)
     - 73,912
     - 71,644

``make hold-buffers`` now fails the top over 4,000 (``HOLD_LIMIT_TOP``); with
a limit of 2,000 it gave ``HOLD FAIL: 2018 hold buffers, over 2000``.

.. list-table:: Timing of ``hold-7``
   :header-rows: 1

   * - figure
     - ``hold-5``
     - ``hold-7``
   * - top worst setup, SS (sign-off, ``--only slack,electrical``)
     - +93.3 ps
     - +111.4 ps (``u_lane3/sym_label[14]`` to ``sym_label[110]``)
   * - top worst hold (sign-off)
     - +3.2 ps
     - +0.8 ps (``shift``, FF, ``s_axis_tdata[176]`` to
       ``u_ingress.in_data[176]``); +1.1 ps in ``func`` at FF
       (``u_cellbuf.macro_write_data[293]`` to a buffer macro's
       ``wd_in[37]``)
   * - flat hold, all paths, FF, ``func`` (``flat-4``)
     - +13.7 ps
     - +1.2 ps
   * - flat hold over the 1,256 boundary bits, FF, ``func`` / ``shift``
     - +46.6 / +40.1 ps
     - +8.2 / +4.3 ps
   * - earliest lane input after the lane's registers, FF, ``func`` /
       ``shift`` (``budget-2``, budget 25 ps and margin 10 ps)
     - +44.1 / +40.6 ps (``budget-1``)
     - +56.8 / +44.5 ps

Every item of ``signoff --only slack,electrical`` passed, as did ``make
flat-timing`` in both modes at SS and FF, ``make lane-budget`` and ``make
scan-top`` (``scan-top-2``, 33,545 flops). The buffers taken out had given
setup nothing and hold only margin: setup gained 18.1 ps, and hold at
sign-off and over the flat boundary came nearer 0 ps without going under it.
``make hold-gap`` on ``hold-7`` (``hold-gap-3``) read first percentiles of
-2.1 ps on the top's scan inputs, -5.2 ps on the buffer macro inputs and
-8.6 ps on the 439 ingress register pins in ``shift``, near those of
``hold-gap-2``; the routed repair covers them, and sign-off's hold
stays at or above +0.8 ps.

The memories' clock pins were not moved: with the padding gone, 163 buffers
end at memory pins, and moving each pin earlier would need a branch of its
own ahead of its leaf, and a change to the flow's check that keeps every
memory within 30 ps of the registers' mean.

Record of ``hold-7`` (``record-5``)
-----------------------------------

The sign-off command ran in full on the top of ``hold-7`` with ``--record``
(55 min at four jobs) and wrote its figures to ``runs/signoff.csv``. Every
item passed but ``levels``, which failed because the build folder held no
sign-off run of the lane, whose layout had been copied from ``stopped-1``:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail pktz_lane: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL pktz_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The lane's own run with ``--record`` followed in the same folder (SIGNOFF
PASS, its 16 figures equal to those of ``record-4``), and ``--only levels``
on the top then passed. The release run judges both levels in order.

The same missing lane run made the top's power figure of ``record-5`` wrong:
the top's total on the workload takes each lane instance's power from the
lane's own run, and with none in the folder it counted the eight lanes as
0 mW. It read 96.471 mW, 12.43 mW (eight times the lane's 1.5538 mW) under
the 108.9 mW of the release run ``release-4``, whose record item failed on
that figure alone. ``make record RECORD_CHECKS=power`` (``record-6``) in the
folder that now held the lane's run gave 1.5538 mW for the lane and
108.901 mW for the top, and renewed ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - top figure
     - ``record-4`` (``hold-5``)
     - ``record-5`` (``hold-7``)
   * - cell area
     - 10,425.7 um2
     - 10,243.2 um2
   * - wire length
     - 1,051,410 um
     - 1,048,600 um
   * - power on the workload, TT
     - 109.239 mW
     - 108.901 mW (``record-6``; 96.471 mW in ``record-5``, see below)
   * - worst setup / hold
     - +93.3 / +3.2 ps
     - +111.4 / +0.8 ps

For the before and after table of the release, ``rebuild-101`` rebuilt the
layouts of release 1.0.1 (commit 341f5d3) at eight threads: ``make
hold-buffers`` read 1,246 and 11,329 hold buffers with the classes of
``hold-0``, and ``signoff --only slack,electrical`` read the release's
+120.1 / +5.7 ps in the lane and +99.0 / +4.4 ps at the top.

The lane's clock insertion moved with its rebuild (``lane-ins-1``, a probe
script, not kept, that takes the mean of the early and late arrivals at SS on
the sign-off command's extraction; on ``rebuild-101`` it gives the 252.3 and
249.4 ps of ``lane-clk-F``): ``clk_half`` 252.6 ps and ``clk_qtr`` 249.9 ps
from the lane pin to the registers on the lane of ``hold-5``, so ``clk_half``
is 2.6 ps over its 250 ps share, where it was 2.3 ps over
(``signoff/pending``).

Memory clock pins (``mem-1``)
-----------------------------

``hold-7`` left 163 hold buffers at memory pins (122 at buffer macros, 41 at
register files), and the top's worst hold at FF in ``func`` was +1.1 ps at
``u_cellbuf.u_bank0_slice2.u_macro/wd_in[37]``. ``make memory-clock``
(``scripts/memory_clock.tcl``) reads each memory clock pin's arrival against
the mean clock of the registers that feed it, with the write, address and read
paths' slack, on a final layout and its extraction. On the layout of
``release-5`` (``mem-probe-1``) every memory hung on a leaf buffer of its own
under a fifth-level buffer, and at FF the registers' mean lay between 7.0 ps
before and 6.3 ps after the memory pin. A register's clock-to-output and wire
at FF (65.7 ps on the worst path of ``hold-paths-0``) leave under 8 ps over
the memory's 50 ps hold time and the 8 ps uncertainty. The memory pin's
lateness and its branch's early/late spread take that, so most write pins
needed hold buffers. The read paths left room to move the
memory clock earlier: from the registers that feed a memory to its pins the
least setup slack at SS was +139.3 ps (the link table's write port), +232.9 ps
at a buffer macro's address, and from a memory to its read register
+255.7 ps. Moving a memory clock earlier takes from the first and gives to
the second. The read data hold from a memory was at least
+157.6 ps at FF, since the memory's clock-to-output is 218 ps.

The fix hangs each memory clock pin's leaf buffer one level higher on its
branch, on the net of the fourth-level buffer, wherever the pin lands less
than 20 ps before its registers at FF. The leaf stays beside the memory, so
the branch above sees one more pin and the wire to the leaf. This is done
after the tree and before the scan chains are ordered
(``flow/top_cts_after.tcl``). Trials at the clock tree step decided the
form:

.. list-table:: Trials after the tree (flow's estimate from placement)
   :header-rows: 1

   * - run
     - memory leaves
     - hold endpoints, buffers of the repair
   * - ``release-5``
     - as built
     - 631, 1,857
   * - ``mem-try1``
     - up to 20 ps at FF, after the scan chain order
     - 1,017, 3,706
   * - ``mem-try2``
     - moved beside the buffer that they hang on
     - 763, 2,939; the leaf's long wire left some pins later than before
   * - ``mem-try3``
     - up to 20 ps at FF, repeated until none moved (up to four levels)
     - 928, 3,487
   * - ``mem-try4``, ``mem-1``
     - one level where under 20 ps
     - 485, 1,630
   * - ``mem-try5``
     - a second and third level while under 5 ps
     - 526, 1,686
   * - ``mem-try6``
     - as ``mem-try5``, the moved leaves resized to BUFx4
     - 537, 1,691; the gain lost on the leaf's own wire

A leaf hung two or more levels up loads a net that also clocks hundreds of
registers, which moves them against the rest of the tree: ``mem-try3``
clocked every memory 30 to 70 ps early at FF and took 297 more hold
endpoints than the tree as built. In ``mem-try5`` a second level for the two
queue tables put the two buffer macros that share their branch back 7 ps
behind their registers. One level is therefore all that is taken.

The flow's check of the macro pins now reads each memory clock pin against
the registers that feed it, at both corners: a buffer macro must land 5 to
60 ps before their mean at FF and 5 to 120 ps before at SS, and a register
file between 10 ps after and 60 or 120 ps before. The lanes' pins keep their
30 ps from the top's registers and the forwarded clock its 50 ps. A first
form with one window of 10 ps after to 60 ps before for every memory passed
on the tree of ``release-5`` (worst -9.9 ps), so it could not tell the old
tree from the new one; the buffer macros got a floor of their own. Run on the
tree as the flow of ``release-5`` builds it (the leaf move left out,
``mem-check-1``), the check failed on all eight buffer macros:

.. code-block:: text

   Error: cts.tcl, 90 clock pins off the register tree:
   slow u_cellbuf.u_bank0_slice0.u_macro/clk -7.9 ps before its registers, outside 5.0 to 120.0 ps
   ...
   fast u_cellbuf.u_bank0_slice0.u_macro/clk -9.9 ps before its registers, outside 5.0 to 60.0 ps

``mem-1`` rebuilt both levels from synthesis at four threads. The lane's
final DEF equals that of ``release-5`` (220 hold buffers), and the top's tree
without the move (``mem-check-1``) took the same 631 endpoints and 1,857
buffers in its repair as ``release-5``. ``signoff --only slack`` ran on it
(``so_mem1``). The check at the tree read:

.. code-block:: text

   fast u_cellbuf.u_bank0_slice0.u_macro/clk 9.7 ps before its registers' mean
   fast u_cellbuf.u_bank0_slice1.u_macro/clk 19.1 ps before its registers' mean
   fast u_queue.u_queue_table.u_macro/rclk -3.3 ps before its registers' mean
   fast u_queue.u_sched_table.u_macro/rclk -6.2 ps before its registers' mean
   slow u_cellbuf.u_bank0_slice2.u_macro/clk 38.4 ps before its registers' mean

.. list-table:: ``release-5`` against ``mem-1``
   :header-rows: 1

   * - figure
     - ``release-5``
     - ``mem-1``
   * - hold buffers at buffer macro pins
     - 122
     - 15
   * - hold buffers at register file pins
     - 41
     - 12
   * - hold buffers at the top
     - 2,018
     - 1,769
   * - worst memory pin hold, FF, ``func``
     - +1.1 ps (sign-off, ``bank0_slice2/wd_in[37]``)
     - +6.6 ps (``mem-probe-3``, ``bank0_slice3`` write data)
   * - worst hold, FF, ``func`` / ``shift`` (sign-off)
     - +1.1 / +0.8 ps
     - +1.8 / +1.8 ps (``u_ingress.in_data[339]`` to
       ``u_cellbuf.macro_write_data[339]``)
   * - worst setup, SS, ``func`` (sign-off)
     - +111.4 ps
     - +105.6 ps (``u_ingress.in_user[1]`` to
       ``u_cellbuf.macro_enable[1]``)
   * - address register to buffer macro, setup at SS
     - +232.9 ps
     - +228.8 ps
   * - buffer macro to read register, setup at SS
     - +286.0 ps
     - +288.8 ps
   * - memory to read register, hold at FF
     - +157.6 ps
     - +151.2 ps

The class counts are ``make hold-buffers``; the address, read and memory pin
figures are ``make memory-clock`` on the flow's extraction (``mem-probe-1``,
``mem-probe-2``), except the memory pin hold of ``mem-1``, which the same
script read on the sign-off command's final DEF and extraction
(``mem-probe-3``). The sign-off command's report keeps only the worst paths,
so it gives no memory pin figure once a register path is worse. The memories'
timing views are typical only, so every memory figure is an estimate.

.. list-table:: Per memory, ``mem-probe-1`` / ``mem-probe-2`` (flow's extraction)
   :header-rows: 1

   * - memory
     - write registers' mean after the pin, FF
     - write pin hold, FF
     - address setup, SS
     - write pin setup, SS
     - read setup from the memory, SS
   * - ``u_cellbuf.u_bank0_slice0``
     - -6.6 / +9.2 ps
     - +7.5 / +9.8 ps
     - +275.0 / +231.7 ps
     - +464.2 / +451.5 ps
     - +310.6 / +305.1 ps
   * - ``u_cellbuf.u_bank0_slice1``
     - -4.1 / +19.8 ps
     - +5.4 / +15.7 ps
     - +367.6 / +341.3 ps
     - +389.1 / +355.9 ps
     - +288.4 / +323.7 ps
   * - ``u_cellbuf.u_bank0_slice2``
     - -5.1 / +19.4 ps
     - +3.9 / +27.7 ps
     - +390.3 / +366.1 ps
     - +446.3 / +448.5 ps
     - +301.2 / +334.9 ps
   * - ``u_cellbuf.u_bank0_slice3``
     - -1.0 / +15.6 ps
     - +4.5 / +9.4 ps
     - +234.6 / +240.3 ps
     - +483.6 / +434.0 ps
     - +426.1 / +440.2 ps
   * - ``u_cellbuf.u_bank1_slice0``
     - -5.2 / +10.5 ps
     - +11.0 / +13.0 ps
     - +271.2 / +228.8 ps
     - +465.1 / +448.5 ps
     - +295.8 / +288.8 ps
   * - ``u_cellbuf.u_bank1_slice1``
     - -4.5 / +19.5 ps
     - +6.7 / +17.1 ps
     - +385.6 / +360.2 ps
     - +386.3 / +352.6 ps
     - +286.0 / +322.1 ps
   * - ``u_cellbuf.u_bank1_slice2``
     - -5.4 / +19.1 ps
     - +4.9 / +30.3 ps
     - +436.6 / +391.2 ps
     - +444.4 / +446.5 ps
     - +305.2 / +338.5 ps
   * - ``u_cellbuf.u_bank1_slice3``
     - -1.4 / +15.2 ps
     - +5.3 / +11.1 ps
     - +232.9 / +238.2 ps
     - +482.0 / +432.2 ps
     - +418.2 / +427.4 ps
   * - ``u_freelist.u_store``
     - -1.9 / +11.9 ps
     - +14.2 / +10.5 ps
     - +343.7 / +313.2 ps
     - +303.3 / +353.9 ps
     - +255.7 / +286.7 ps
   * - ``u_linkmem.u_store``
     - -7.0 / +17.6 ps
     - +11.3 / +10.6 ps
     - +227.1 / +320.4 ps
     - +139.3 / +250.0 ps
     - +364.7 / +408.7 ps
   * - ``u_queue.u_queue_table``
     - +6.3 / +3.6 ps
     - +67.3 / +56.1 ps
     - +178.9 / +219.9 ps
     - +172.2 / +225.4 ps
     - +305.0 / +333.5 ps
   * - ``u_queue.u_sched_table``
     - +4.4 / +2.0 ps
     - +53.5 / +57.5 ps
     - +272.6 / +341.4 ps
     - +269.9 / +283.2 ps
     - +519.8 / +535.1 ps

For a register file the address is the read port's and the clock pin the
write clock's.

At FF the buffer macros now land 9.2 to 19.8 ps before their write
registers, and their write pins' hold at FF rose from +3.9 to +11.0 ps to
+9.4 to +30.3 ps with 107 fewer buffers. The address paths at SS lost up to
45 ps (``bank1_slice2``, +436.6 to +391.2 ps), the least at a buffer macro
going from +232.9 to +228.8 ps, and the read paths from the buffer macros
gained up to 36 ps, well inside the read's slack. Sign-off's worst setup in
``func`` is not a memory path.

``mem-2`` rebuilt the top from the tree with the committed flow (the check
with its two windows) and gave the same final DEF as ``mem-1``, byte for
byte. ``signoff --only slack,clocks,electrical,macros`` on it
(``so_mem2``) passed every item of the four groups, with the figures of
``so_mem1`` (+105.6 / +1.8 ps). The clocks group read a skew of 31.6 ps, a
port skew of 22.5 ps and an insertion of 564.4 ps (``release-5``: 28.0, 15.8
and 563.7 ps). ``make flat-timing`` on ``so_mem2`` with
the lane's own ``--only slack`` run (``so_mem_lane``: +102.6 / +7.6 ps, as in
``release-5``) passed in both modes at SS and FF (``flat-5``): hold over the
1,256 boundary bits at FF +8.2 ps in ``func`` and +6.5 ps in ``shift``
(``flat-4``: +8.2 / +4.3 ps), hold over all paths at FF +1.8 ps.

Not done, or not met:

- The two queue tables (``u_queue.u_queue_table``,
  ``u_queue.u_sched_table``) hang under the same fifth-level buffer as
  ``bank0_slice0`` and ``bank1_slice0``, and all six leaves now hang on the
  net above it, which they load. The queue tables' pins land between 2.4 ps
  before and 6.5 ps after their registers at the check (3.6 and 2.0 ps
  before at FF on the final extraction, against 6.3 and 4.4 ps in
  ``release-5``). A second level for them moved the buffer macros
  back (``mem-try5``), so they keep one, and the register files' window
  starts 10 ps after the registers. The 12 buffers at register file pins
  stay.
- Mutants 16 and 23 (``clk_line`` inverted at a memory's clock pin) were not
  run through this flow. Read from the script, the move now stops on them
  before the check does, since an inverter, not a leaf buffer, drives the
  pin.
- The lane keeps its flow; the record of the top (``--record``) and a whole
  sign-off of the top were not run.


Not done
--------

- The lane keeps the flow of ``hold-5``: its repairs still pad endpoints that
  meet the margin, and its 220 buffers are under its target of 623. The same
  setting would likely take more of them, and was not tried, since it would
  move the lane's views and with them the top.
- The memories' clock pins were not moved in ``hold-7`` (163 buffers end at
  memory pins); ``mem-1`` moves them (Memory clock pins, above).
- What ``hold-5``'s Not done list gave as the cause of the top's remainder is
  corrected above: the AHB write data registers needed no buffers, and the
  ingress port registers, which count from a register reference pin in
  ``shift`` where sign-off gives no reconvergence credit, keep 1,380 of the
  2,018.
- The figures of ``hold-1`` to ``hold-6`` are from builds at eight threads
  of the flow as it stood at each step; ``hold-5`` is the flow of commit
  45439c0, and ``hold-6`` differs from it in the margin only.
  ``hold-gap-1`` sets the release lane beside the top of ``hold-2``.
  ``hold-7`` is the flow of commit 872ae9a.
- The before and after table against the release, and the release run
  itself, are in the record of release 1.1.
