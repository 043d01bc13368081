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
earlier sections took for the cause. Their figures are read again below on
the released layouts of ``release-5`` by committed scripts; the earlier
count of 224 AHB data inputs and the reading at SS are not reproduced and are
left out.

- The 56 D pins of the AHB write data registers (``u_regs.host_wdata``,
  ``u_regs.command_wdata``), with every hold buffer taken out and parasitics
  estimated from placement, are all above 0 ps at FF in both modes; the worst
  is +1.0 ps (``shift``, ``host_wdata[23]`` to ``command_wdata[23]``), and
  +46.6 ps in ``func`` (``make hold-paths``, whose
  ``scripts/hold_before_repair.tcl`` now reports this class; run
  ``hold-paths-2``). The 1,215 buffers that end there in ``hold-5`` were
  padding, not the AHB inputs' budgets, as the Not done section of
  ``hold-5`` had read them.
- Each memory clock pin hangs on a leaf buffer of its own (BUFx16f, one load,
  16 of 16 pins) under a fifth-level buffer of the tree. On the sign-off
  extraction at FF in ``func`` the pins' early arrivals are 228.6 to
  237.9 ps and those of the registers behind the memories' other inputs
  221.4 to 236.0 ps (``make memory-inputs``, ``scripts/memory_inputs.tcl``, run
  ``memclk-1``), so a
  memory is clocked a few ps after the registers that write it, and the
  late/early spread of the unshared branch makes the rest of the shortfall.
  The pins were not moved (see below).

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
(``signoff/pending``). The probe of ``lane-ins-1`` was not kept;
a committed check of the lane's insertion (design review I2) is to replace
it, and its figures stand until that check reads them again.

Routed repair against sign-off (``corr-1``)
-------------------------------------------

The routed repair (``flow/hold_eco.tcl``) aims at 3 ps on its own
extraction, and the release read +0.8 ps at FF in ``shift`` with the
sign-off command (``s_axis_tdata[176]``). ``make hold-correlation``
(``scripts/hold_correlation.tcl``) loads the database that the repair reads
(``5_route.odb``) and the one that it writes (``5_4_hold_eco.odb``) in the
repair's own session, extracts and times them as the repair does (its
constraints, both modes, the stream inputs' credit at the top), and sets each
hold endpoint's slack at FF beside the slack that the sign-off run's own
table gives the same endpoint. ``corr-1`` read the layouts of ``release-5``
with that run's sign-off tables. Every endpoint of the flow's timer was found
in the sign-off table and every sign-off hold endpoint was timed (lane 5,266
in ``func`` and 7,876 in ``shift``, top 28,404 and 41,106).

The gap is sign-off's slack less the flow's, so a negative gap is hold that
the repair counts and sign-off does not. It is summed over the endpoints that
the flow reads under 30 ps. The classes are those of ``make hold-buffers``,
with the stream inputs' registers (ingress) apart from the lane's input
registers (``dq_``, ``cfg_``) and every pin of the AHB register block
(``u_regs``) but its scan inputs as one class. Figures of the written
database (the read one differs only where the repair added its 6 buffers at
the top):

.. list-table::
   :header-rows: 1

   * - level, mode, class
     - pins under 30 ps
     - mean gap
     - first percentile
     - worst gap
     - worst flow / sign-off slack
   * - lane, ``func``, scan inputs
     - 1,822
     - -0.7 ps
     - -1.7 ps
     - -5.1 ps
     - +16.0 / +14.8 ps
   * - lane, ``shift``, scan inputs
     - 1,825
     - -0.7 ps
     - -1.8 ps
     - -5.1 ps
     - +9.7 / +7.6 ps
   * - lane, ``shift``, lane inputs
     - 25
     - +0.8 ps
     - +0.4 ps
     - +0.4 ps
     - +26.6 / +27.2 ps
   * - lane, ``func`` / ``shift``, output ports
     - 3
     - +17.9 / +16.5 ps
     - +12.6 / +16.1 ps
     - +12.6 / +16.1 ps
     - +23.8 / +38.7 ps, +22.9 / +39.7 ps
   * - top, ``func``, scan inputs
     - 8,384
     - -0.5 ps
     - -1.4 ps
     - -3.1 ps
     - +11.6 / +11.0 ps
   * - top, ``func``, buffer macro pins
     - 584
     - -2.4 ps
     - -4.3 ps
     - -4.8 ps
     - +3.9 / +1.1 ps
   * - top, ``func``, register file pins
     - 117
     - -3.1 ps
     - -4.2 ps
     - -4.4 ps
     - +11.3 / +8.1 ps
   * - top, ``func``, AHB
     - 11
     - -1.4 ps
     - -2.7 ps
     - -2.7 ps
     - +19.5 / +18.1 ps
   * - top, ``func``, other registers
     - 328
     - -1.8 ps
     - -4.4 ps
     - -4.5 ps
     - +7.0 / +4.7 ps
   * - top, ``shift``, ingress registers
     - 459
     - -5.2 ps
     - -8.3 ps
     - -10.0 ps
     - +6.5 / +0.8 ps
   * - top, ``shift``, AHB
     - 73
     - -3.9 ps
     - -6.5 ps
     - -6.5 ps
     - +8.2 / +5.5 ps
   * - top, ``shift``, scan inputs
     - 8,385
     - -0.5 ps
     - -1.4 ps
     - -5.0 ps
     - +11.6 / +7.8 ps
   * - top, ``shift``, other registers
     - 330
     - -1.9 ps
     - -4.5 ps
     - -6.5 ps
     - +7.0 / +4.7 ps

The buffer macro and register file pins read as in ``func``. No ingress
register and no lane pin of the top is under 30 ps in ``func`` (worst
+47.7 ps flow, +49.0 ps sign-off), and no lane pin in ``shift`` (+55.7 /
+52.5 ps). Before the repair the flow read the ingress registers' worst at
-2.6 ps in ``shift``; its 6 buffers took that to +6.5 ps, and sign-off reads
+0.8 ps.

Two causes show in the run:

- **Reference pins.** Inputs counted from a register's clock pin take the
  register nearest the mean clock arrival when the constraints are read. The
  repair reads them on the routed database before it extracts, and sign-off
  on its own extraction, so the two pick different registers. In ``shift`` at
  the top the flow counts from ``u_cellbuf.rd_data[192]`` (early arrival
  305.37 ps on the flow's extraction) and sign-off from
  ``u_regs.leaf_quantum[20]`` (299.83 ps): the flow sees the ingress inputs
  5.5 ps later than sign-off does, which is the mean gap of that class
  (-5.2 ps). The lane's ``dq_`` and ``cfg_`` reference is 4.9 ps later in the
  flow in ``func`` (``u_infifo.g_entry[2].data[16]`` against
  ``u_infifo.g_entry[11].data[122]``) and 2.5 ps in ``shift``; the top's
  ``clk_line`` and ``hclk`` references are 2.1 and 0.9 ps earlier in the flow.
- **Parasitics.** The classes that count no input delay keep a small,
  one-sided gap: the scan inputs -0.5 ps on the mean, the memories -2.4 and
  -3.1 ps. The flow extracts the same wires with the same rules file, and
  sign-off sets the via resistance of each cut layer before it extracts;
  whether that or another difference in the two readings of the same wires
  makes the gap was not separated.

The table supports these routed repair margins, each the worst gap of its
level on the database that the repair writes:

- **Top: 10 ps** as the flow stands, set by the ingress registers in
  ``shift`` (-10.0 ps). On ``corr-1``'s table 92 endpoints lie under 10 ps
  in the flow's reading (71 buffer macro pins, 10 ingress, 8 other registers
  and 3 AHB pins). The worst gaps of the AHB and other register classes
  in ``shift`` (-6.5 ps) are input paths too (``scan_en`` at SE pins,
  ``host_wdata[10]``, ``u_ingress.in_valid``), counted from the same
  reference pin.
- **Top: 6 ps** if the repair read its constraints again after it extracts.
  ``corr-2`` is that trial (``make hold-correlation CORR_REREAD=1``, the same
  layouts and tables). The flow's ``shift`` reference becomes
  ``u_queue.leaf_cells[487]`` (301.22 ps, 1.4 ps after sign-off's), and the
  worst gap at the top is -5.9 ps on the ingress registers in ``shift``
  (496 pins under 30 ps, mean -1.1 ps), then -4.8 ps at the memories, -4.5 ps
  on other registers, -3.6 ps on AHB in ``shift`` and -3.1 ps on the scan
  inputs. The flow then reads the ingress registers' worst at +2.4 ps in
  ``shift``, under its 3 ps margin, so the repair would act there.
- **Lane: 6 ps**, set by the scan inputs (-5.1 ps in both modes), with or
  without the constraints read again; one lane endpoint lies under 10 ps in
  the flow's reading and none under 6 ps. Read again (``corr-2``), the lane
  inputs come under 30 ps in the flow with gaps of +9.7 ps in ``func`` (31
  pins, flow +26.4 ps, sign-off +35.9 ps) and +1.3 ps in ``shift``; sign-off
  reads more hold there than the flow, and why was not traced.

At 3 ps the release passed sign-off only because the endpoints with the
largest gaps were not the ones on the margin: the flow's worst at the top was
a memory pin at +3.9 ps (+1.1 ps at sign-off), and the ingress register that
sign-off reads at +0.8 ps the flow read at +6.5 ps. The flow keeps 3 ps.

``make hold-correlation`` was seen to fail on a cut input: with one in ten
hold lines taken out of copies of the lane's sign-off tables, each session
stopped with ``CORR FAIL: func: 526 endpoints of the flow's timer are not in
.../pktz_lane/timing/func/FF/sta.tsv`` and the target exited 2; with the
top's tables missing it stopped with ``CORR FAIL: no file
.../pktz_top/timing/func/FF/sta.tsv``.

Setup and wire of the rebuilt lane (``lane-trace-1``, ``wire-1``)
------------------------------------------------------------------

The lane's worst setup at SS fell from +120.1 ps (``rebuild-101``) to
+102.6 ps (``release-5``) on the same path, ``lane_rst`` to
``u_clkrst.divider_count[1]``, and its wire grew from 56,943 to 64,214 um
(+12.8%).

**Setup.** ``make path-trace`` (``scripts/path_trace.tcl``, run
``lane-trace-1``) times one endpoint on
a sign-off run's own layout, parasitics, libraries and constraints, gives the
run's own slack again (it fails otherwise), and lists the place of each cell
on the path and the constant inputs of the endpoint's cell. The worst path of
``rebuild-101`` is the rising edge of ``lane_rst``, that of ``release-5`` the
falling edge. Side by side on the falling edge (+120.8 ps in
``rebuild-101``):

.. list-table::
   :header-rows: 1

   * - part of the path
     - ``rebuild-101``
     - ``release-5``
     - slack
   * - clock at the input's reference register
     - 273.0 ps
     - 274.2 ps
     - -1.2 ps
   * - hold buffers on ``lane_rst``
     - 72.3 ps (BUFx4, BUFx2)
     - 84.5 ps (BUFx4, BUFx4)
     - -12.3 ps
   * - rest of the data path (inverter, input buffer, two buffers on the
       82 um run east, inverter, OA332)
     - 172.2 ps
     - 170.2 ps
     - +2.0 ps
   * - clock at ``divider_count[1]``
     - 1,117.0 ps
     - 1,117.9 ps
     - +0.9 ps
   * - library setup time
     - 6.1 ps
     - 13.7 ps
     - -7.6 ps
   * - slack
     - +120.8 ps
     - +102.6 ps
     - -18.2 ps

.. code-block:: text

   rebuild-101  0.5345 14.8889 40.6111  759.2586 v hold806/Y (BUFx4_ASAP7_75t_R)
                1.1438 13.2818 31.6774  790.9360 v hold807/Y (BUFx2_ASAP7_75t_R)
   release-5    0.5616 14.9532 40.6639  760.5347 v hold829/Y (BUFx4_ASAP7_75t_R)
                2.2108 18.6531 43.8821  804.4167 v hold830/Y (BUFx4_ASAP7_75t_R)
   rebuild-101  input u_clkrst.divider_count[1]$_DFF_P_/SI value 0
   release-5    input u_clkrst.divider_count[1]$_DFF_P_/SI value X

- The clocks and the ends are the same: ``lane_rst`` at (0.000,
  2.400) um and ``divider_count[1]`` at (85.428, 3.780) um in both, and the
  two clock arrivals within 1.2 ps. The path runs the same 82 um along the
  south edge; of its two buffers on that run the second stands at 53.0 um
  where it stood at 20.6 um, which the rest of the path absorbs (+2.0 ps).
- The hold buffers in front of ``lane_rst``'s fanout cost 12.3 ps: the
  second is a BUFx4 where it was a BUFx2, and it drives twice the load
  (2.21 fF against 1.14 fF), since the inverter after it grew from INVx2 to
  INVx4. These buffers hold the removal checks of the reset registers that
  ``lane_rst`` feeds (``u_clkrst.reset_input``, ``symbols_off``), which read
  +23.6 ps at FF in ``shift`` in ``release-5`` against +18.0 ps in
  ``rebuild-101``, far over the 3 ps margin: the lane's repairs still pad
  endpoints that meet their margin.
- The setup time grew by 7.6 ps because the flop's scan input is no longer
  constant. In ``rebuild-101`` it came from ``scan_in[2]``, held at 0 in
  ``func``, so the timer took only the library's check for a scan input at 0.
  The chains in tree order (``hold-5``) put ``divider_count[0]`` ahead of
  it, and the timer now takes the larger of the checks for both values.

The path keeps 52.6 ps over the 50 ps that setup may be spent to, so it
needs no fix of its own. The trace supports the lane's repairs without
padding (design review I4) for the 12.3 ps; the 7.6 ps is a cost of the
chain order, which buys the lane's scan input hold.

**Wire.** ``make wire-classes`` (``scripts/wire_classes.tcl``, run ``wire-1``)
sums the routed length of
each net of a sign-off run's DEF by class, checks the total against the run's
own wire length (``rebuild-101`` ran ``--only slack``, so its total is held
to the 56,943 um of the release record), and adds the Manhattan distance from
the cell that drives each scan input, through buffers, to its flop:

.. list-table::
   :header-rows: 1

   * - nets
     - ``rebuild-101``
     - ``release-5``
     - change
   * - clock (136 nets)
     - 7,610.8 um
     - 7,602.6 um
     - -8.2 um
   * - chain alone (scan inputs and their buffers only)
     - 1,370.6 um (951 nets)
     - 1,495.1 um (36 nets)
     - +124.5 um
   * - shared by a scan input and logic (a flop's output that is the next
       flop's scan input)
     - 16,014.9 um (2,639 nets)
     - 22,021.6 um (2,624 nets)
     - +6,006.7 um
   * - other signal nets
     - 31,947.1 um (5,041 nets)
     - 33,094.6 um (4,952 nets)
     - +1,147.5 um
   * - all
     - 56,943.4 um
     - 64,213.9 um
     - +7,270.5 um (+12.8%)
   * - scan hops, driver to flop (2,607)
     - 11,127.7 um
     - 15,239.9 um
     - +4,112.2 um

The clock wire did not move. 6,131 um of the 7,271 um sit on nets that carry
a scan hop, and the hops themselves grew by 4,112 um. The flow's own log of
the chain order after the tree (``4_1_cts.log`` of ``release-5``) reads the
same growth, by chain:

.. code-block:: text

   Scan chain 0: 869 flops, branch crossings 725 to 15, leaf changes 776 to 94, hop wire 5510 to 5470 um, 2 repeaters taken out
   Scan chain 1: 869 flops, branch crossings 551 to 15, leaf changes 639 to 86, hop wire 1661 to 5178 um, 4 repeaters taken out
   Scan chain 2: 869 flops, branch crossings 594 to 16, leaf changes 673 to 79, hop wire 3831 to 4420 um, 2 repeaters taken out

The scan chain order is the cause. The other signal nets' 1,148 um (3.6%)
were not traced further. Within a branch the order takes the leaves from the
latest mean arrival to the earliest, not by place, so chain 1 walks back and
forth across the lane. The trace supports taking each branch's leaves by
place (nearest leaf next), which keeps the branch crossings at 15 and the
hold that they buy; it was not tried.

Both scripts were seen to fail: ``path_trace.tcl`` on the lane of
``release-5`` read with the constraints of release 1.0.1, whose ``dq_``
inputs count 0 ps of minimum delay (``TRACE FAIL: slack 0.0109 ns here,
0.0359 ns in .../pktz_lane/timing/func/FF/sta.tsv``), ``wire_classes.tcl`` on ``rebuild-101`` without a recorded total
(``WIRE FAIL: .../report.json holds no wire length, and WIRE_RECORDED_UM gives
none``) and with a wrong one (``WIRE FAIL: the DEF's 56943.4 um is not the
run's 60000.0 um``).

Not done
--------

- The lane keeps the flow of ``hold-5``: its repairs still pad endpoints that
  meet the margin, and its 220 buffers are under its target of 623. The same
  setting would likely take more of them, and was not tried, since it would
  move the lane's views and with them the top.
- The memories' clock pins were not moved (163 buffers end at memory pins in
  ``hold-7``).
- What ``hold-5``'s Not done list gave as the cause of the top's remainder is
  corrected above: the AHB write data registers needed no buffers, and the
  ingress port registers, which count from a register reference pin in
  ``shift`` where sign-off gives no reconvergence credit, keep 1,380 of the
  2,018.
- The routed repair keeps its margin of 3 ps; ``corr-1`` supports 10 ps at
  the top and 6 ps in the lane, and 6 ps at the top with the constraints
  read again after the repair's extraction (``corr-2``, a trial in the
  measurement, not in the flow). None was built.
- The extraction part of the gap (flow against sign-off on the same wires)
  was not split into its causes, and ``corr-1`` read the layouts of
  ``release-5`` only.
- The lane's chain order by place within each branch and the lane's repairs
  without padding, which the traces of ``lane-trace-1`` and ``wire-1``
  support, were not tried. The other signal nets' 1,148 um of the lane's
  wire growth were not traced.
- The figures of ``hold-1`` to ``hold-6`` are from builds at eight threads
  of the flow as it stood at each step; ``hold-5`` is the flow of commit
  45439c0, and ``hold-6`` differs from it in the margin only.
  ``hold-gap-1`` sets the release lane beside the top of ``hold-2``.
  ``hold-7`` is the flow of commit 872ae9a.
- The before and after table against the release, and the release run
  itself, are in the record of release 1.1.
