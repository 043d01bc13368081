Top from placement to GDS
=========================

The top was taken through the clock tree, timing repair, global and detailed
routing, filler cells, the final database and GDS with the new make targets
(``cts-top``, ``grt-top``, ``route-top``, ``gds-top``, ``final-top``), on the
lane's views from its routed database. The new views restarted the top at
synthesis, since synthesis times against the lane's slow view and the
floorplan reads its abstract. The clock tree is as ``top-cts-5`` in the clock
tree record: one tree from the ``clk_line`` scan mux, the divider gates on it,
the memories' and lanes' clock pins as its sinks, skew bounded at 30 ps.

Figures marked extracted come from a session of one corner each on the final
database, with parasitics extracted from the routes, the functional
constraints read after the tree and propagated clocks. The flow's own figures
are from its session with both corners and estimated wires. Every figure on a
path through a memory rests on its typical-only model and is an estimate.

Crosstalk buffering at global route
-----------------------------------

On the trial copy the router's first repair after global routing placed 16,744
buffers in 14,349 nets, with no limit broken:

.. code-block:: text

   [INFO RSZ-9972] Found 19292 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 16744 buffers in 14349 nets.

These are the router's cures for nets that switching neighbours could disturb,
over and into the lanes, which no limit of the design asks for. They took
utilization from 57.6% to 60.3%. A hook before global routing
(``tools/crosstalk_off.tcl``) turns them off, and the same repair then placed
30 buffers. Setup at global route read +34 ps with them and +19 ps without.

``top-route-1``
---------------

Global routing ended with no overflow: 15 gcell edges over the adjusted
capacity, each with free tracks, and the tightest area at 109% of what
detailed routing can fill, in the channel between the buffer banks. The flow
read setup +6.6 ps and hold +15.0 ps after its repair. Detailed routing
converged to 0 violations in 21 s. The kit has no antenna rules, and none were
found.

Extraction read one path 42 ps later than the global routes had:

.. code-block:: text

   Startpoint: u_lane7 (rising edge-triggered flip-flop clocked by clk_line)
   Endpoint: sym_valid[7] (output port clocked by clk_line)
    536.82  801.00 v u_lane7/sym_valid (pktz_lane)
     35.49  916.17 v remap16476/Y (AND2x6_ASAP7_75t_R)
      0.00  992.22 v sym_valid[7] (out)
    -35.50   slack (VIOLATED)

The lane's ``sym_valid`` pin is 4 um from its port, but the gate that holds
``sym_valid`` low in a line reset is a top cell, and the top has no rows east
of the lanes or in the channels between them. The path runs west round the
lane column to that gate, 100 um off, and back, through six repeaters. Setup
repair now keeps 40 ps in hand (``SETUP_SLACK_MARGIN``) for that difference.

``top-route-2`` to ``top-route-4``
----------------------------------

With 40 ps of setup in hand the flow read +47.6 ps after global routing, and
extraction +36.3 ps at SS (``top-route-2``). ``top-route-3`` added port buffers
on the scan inputs and the scan enable (sign-off's port check had found 22 of
them bare) and read -37.9 ps on the same ``sym_valid[7]`` path: the margin
alone does not hold the gate near its lane. ``top-route-4`` moves each of the
eight ``sym_valid`` gates, before the tree, to the rows beside its own lane's
output (``flow/top_cts_before.tcl``), and extraction then read +72.8 ps at SS.
Hold at FF is met by 7.1 ps, at the ingress data registers, whose port delay of
0 counts from the mean register arrival while their own clock comes late at
the west end of the tree. The flow reads 15 ps there, some 10 ps kinder than
extraction at FF.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (SS)
     - setup TNS
     - hold WNS (FF)
     - overflow
     - DRC
     - cell area
   * - ``top-route-1``
     - global route (flow)
     - +6.6 ps
     - 0
     - +15.0 ps
     - 0
     -
     -
   * - ``top-route-1``
     - routed, extracted
     - -35.5 ps
     - -35.5 ps
     - +5.9 ps
     -
     - 0
     - 10,955 um2
   * - ``top-route-2``
     - routed, extracted
     - +36.3 ps
     - 0
     - +3.3 ps
     - 0
     - 0
     - 11,046 um2
   * - ``top-route-3``
     - routed, extracted
     - -37.9 ps
     - -37.9 ps
     - +5.7 ps
     - 0
     - 0
     - 10,962 um2
   * - ``top-route-4``
     - global route (flow)
     - +76.9 ps
     - 0
     - +15.0 ps
     - 0
     -
     -
   * - ``top-route-4``
     - routed, extracted
     - +72.8 ps
     - 0
     - +7.1 ps
     - 0
     - 0
     - 10,789 um2

Cell area counts standard cells without fillers and taps, beside 32,477 um2 of
macros (utilization 58%). The final top has 77,263 cells besides 111,729
fillers and 9,550 taps. Hold repair placed 9,294 buffers (6,918 after the tree
and 2,376 after global routing), mostly at the ingress port registers, at the
buffer macros' inputs and on scan chain stitches between tree branches.

Sign-off of slack and electrical rules
--------------------------------------

``signoff run signoff/pktz_top.toml --only slack,electrical`` on
``top-route-4`` passed every electrical item and every functional-mode timing
item at SS, TT and FF: setup +129 ps, output setup +117 ps, hold +24, +15 and
+8.7 ps. Shift mode fails, as the clock tree record foretold:

.. code-block:: text

   fail removal/shift/SS: -0.027093 ns, rst_line_n to u_clkrst.u_rstsync_line.stage1$_DFF_PN1_/SETN
   fail hold/shift/SS: -0.49896 ns, u_regs.host_request$_DFFE_PP_/QN to u_regs.u_sync_request.stage1$_DFF_P_/D; 49 of 40583 endpoints miss
   fail output_hold/shift/SS: -0.30185 ns, u_regs.ahb_hrdata[21]$_DFFE_PP_/QN to ahb_hrdata[21]; 35 of 340 endpoints miss

All three are the gap between the ``hclk`` and ``clk_line`` trees under the
scan clock, and the late, unbuffered scan clock net into the ``clk_line`` mux.
The cure is to balance the two trees in shift, with a buffered scan clock net
and delay on the scan clock's way into the ``hclk`` mux, and then to repair
both modes. It was not tried.

Clock tree
----------

Extracted, at SS, the ``clk_line`` registers of the top and the lanes are
clocked 698 to 867 ps after the port in ``top-route-4``, and the divided
clocks' 696 to 870 ps, against the specification's 595 and 714 ps. The lanes'
own trees take about 400 ps of that, and the top reaches its own root 205 to
245 ps after the port: the ``clk_line`` port wire crosses 100 um of the lane
channel, which has no rows, to the scan mux, and the mux is an ``OA222`` that
takes the clock on two pins, so the tree splits the port net into five levels
of buffers and inverters before it. With a trunk of about 100 ps more to the
lane column the lanes' registers cannot be clocked before about 750 ps, and the
top's registers are balanced to them (in ``top-route-2`` the lane pins at 414
ps and the registers' mean at 750 ps). The tree is balanced (memories and lanes
within 30 ps of the registers' mean), but skew with the derates reads 135 to
162 ps at SS. The insertion limits are not met.

Supply
------

On ``top-route-2``, the flow's own static analysis (its power estimate at SS,
80 mW) read a worst drop of 12.8 mV on VDD (2.0%) when the grid is fed over all
of its M7 straps. Fed only where the chip's M8 straps would cross the M7 straps
of their rail, seven rows a rail (the ``[power]`` sources in the sign-off
configuration), it read 36.9 mV on VDD (5.9%) and 18.2 mV on VSS, the average
5.7 and 4.6 mV. The worst drop lies at the two queue tables in the north-east
corner, whose supply pins reach the grid only through the memories' M5 straps.
Sign-off's power on the workload at the typical corner will be lower, but the
top's 2.0% share is not expected to hold there without more metal.

Not run here: a whole sign-off, shift-mode repair in the flow, flat timing
across both levels, and sign-off's own IR analysis.
