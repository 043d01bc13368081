Hold buffers of the release layouts
===================================

Release 1.0.1 carries more hold repair than the design needs. This record
holds the starting count by class, the worst paths before repair and what sets
each, and the top's new scan shift simulation. No fix has been made yet, so
the layouts are still those of ``release-2``. Runs are named as in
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

Not done
--------

No fix has been tried, so no layout, figure or target of the release has
moved. The lane's equivalence check still runs on its placed netlist.
