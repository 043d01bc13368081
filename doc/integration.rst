Integration notes
=================

``pktz_top`` is delivered as one hardened block with its eight lanes
(``pktz_lane``) placed inside it. The hub instantiates it twice, once for each
half of its sixteen subcarriers. These notes list what chip integration
receives and what the block expects around it. The ports, line format and
registers are specified in :doc:`interface`, the design in
:doc:`specification`.

Views
-----

The views are planned. The Makefile builds each of them from a clean
checkout, and none is kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the top with the eight lanes merged in, and the lane alone
   * - LEF
     - abstracts of the top and the lane, pins and supply straps included
   * - Liberty
     - timing views of the top and the lane at the slow (SS, 0.63 V, 100 C)
       and fast corners, from the functional constraints
   * - netlist
     - routed netlists of the top and the lane
   * - SPEF
     - extracted parasitics of the top and the lane at each corner
   * - SDC
     - constraints of each level for the ``func`` and ``shift`` modes

The worst slack of the paths between the line clocks is reported with the
views, per mode and corner. The SRAMs have a typical view only, so every
figure on a macro path is an estimate.

The block routes on M1 to M7, and its supply straps are on M7. M8 and above
are left to the chip.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
     - budget in ``func``
   * - ingress
     - ``s_axis_*``
     - west
     - ``clk_half``
     - 889 ps in and out
   * - symbols
     - ``sym_label``, ``sym_valid``, ``sym_sof``
     - east, at each lane
     - ``clk_line``
     - 356 ps out
   * - registers
     - ``ahb_*``
     - north
     - ``hclk``
     - 2.0 ns in and out
   * - line clock and reset
     - ``clk_line``, ``rst_line_n``
     - east, between lanes 3 and 4
     -
     -
   * - AHB clock and reset
     - ``hclk``, ``hresetn``
     - north
     -
     -
   * - test
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - ``scan_clk``
     - 4.0 ns in and out, ``shift`` only

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs into a 4 fF
load. The ingress budget assumes the host adapter is across the die, and the
symbol budget that the modulators abut the east edge.

Clocks
------

The chip supplies three clocks.

- ``clk_line``, 1.125 GHz, from the DSP clock manager. Insertion inside the
  block is at most 595 ps to ``clk_line`` registers and 714 ps to divided-clock
  registers, and the Liberty views include it.
- ``hclk``, 250 MHz, asynchronous to ``clk_line``.
- ``scan_clk``, 100 MHz, used in shift only.

``clk_half`` (562.5 MHz) and ``clk_qtr`` (281.25 MHz) are divided inside the
block, and their rising edges coincide with rising edges of ``clk_line``. The
AXI4-Stream port runs on ``clk_half``, so the host must divide ``clk_line`` by
two in the same phase. It finds the phase from ``s_axis_phase``, which toggles
every ``clk_half`` cycle and is 1 in the first cycle after a line reset. The
timing of ``s_axis_phase`` across corners is an open item. With an 889 ps
output budget the host cannot tell from it alone which ``clk_line`` edge is the
``clk_half`` edge, and a forwarded clock with timing referred to the pin is
needed. It is listed as pending, and the chip should not rely on the present
scheme until it is closed.

Reset sequence
--------------

1. Hold ``rst_line_n`` and ``hresetn`` low while ``clk_line`` and ``hclk``
   start.
2. Release ``rst_line_n``. It is synchronized inside the block, and the
   dividers of the top and all lanes are aligned on one ``clk_line`` edge.
   ``s_axis_tready`` is high from the first ``clk_half`` cycle after the
   ``clk_half`` reset ends.
3. Release ``hresetn``, in any order with step 2.
4. Write ``LEAF_CFG`` and ``GROUP_CFG`` and enable the groups. Every register
   but ``ID`` is 0 after a line reset, so until then every packet is dropped
   and counted.
5. Start the stream at a packet boundary, in phase with ``s_axis_phase``.

A line reset alone, at any time, empties the buffer and clears the
configuration, so steps 4 and 5 follow it again. An AHB access during a line
reset completes with ERROR. An AHB reset alone leaves traffic and
configuration as they are. The Resets section of :doc:`specification` gives
both cases in full.

Scan
----

``test_mode`` selects ``scan_clk`` at every clock root and opens the divider
gates, and ``scan_en`` selects shift. There are 32 chains of at most 2,000
flops. Chains 0 to 7 are the top's, and lane i has chains 8+3i to 10+3i, so
each level can be flushed alone. After scan every flop, the divider counters
included, holds shifted data. A line reset is required before functional
traffic, and an AHB reset before the first register access.

Power
-----

The static IR drop limit inside the block is 3% per rail, split into 0.8% in
the lanes and 2.0% at the top and measured from the block's supply straps. The
drop of the chip's grid up to those straps is outside that budget. The macros
are counted at 3 mW per 256x128, 1 mW per 128x64 and 0.5 mW per 64x64.
