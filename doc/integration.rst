Integration notes
=================

``pktz_top`` is delivered as one hardened block with its eight lanes
(``pktz_lane``) placed inside it. The hub carries two of these blocks, one for
each half of its sixteen subcarriers. These notes list what chip integration
receives, how it is made, and what the block expects around it. The ports,
line format and registers are specified in :doc:`interface`, the design in
:doc:`specification`.

Views
-----

``make views`` writes every view into ``build/views/LEVEL/`` for both levels,
from the committed files and each level's routed database alone. It never
reruns the flow, so the databases must be built first (``make final-lane
final-top``). Each timing view is written in a session of its own corner,
because a session with several corners gives the fast view the slow corner's
clock-to-output and hides hold misses at the level above. The LEF, the Liberty
views and the stand-alone constraints of both levels are kept in the repository
under ``views/LEVEL/``, so integration can take them from a checkout. The
GDS, netlists and SPEF are built only.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - GDS
     - ``LEVEL.gds``
     - the flow's own stream; the top's holds the eight lanes
   * - LEF
     - ``LEVEL.lef``
     - abstract with pins, supply straps and blocked layers
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT and FF, from the ``func``
       constraints without their driving cells, with propagated clocks
   * - Liberty, ``shift``
     - ``LEVEL_shift_slow.lib``, ``LEVEL_shift_typical.lib``,
       ``LEVEL_shift_fast.lib``
     - timing model in ``shift`` at SS, TT and FF, from the ``shift``
       constraints on the parasitics of the functional session, with the arcs
       of ``scan_in``, ``scan_en`` and ``scan_out`` against ``scan_clk``
   * - netlist
     - ``LEVEL.v``
     - routed netlist without taps, fillers and decaps
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics extracted from the routed database with the platform's
       rules
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc`` for ``func`` and ``shift``
     - stand-alone constraints, see below
   * - pins
     - ``LEVEL_pins.tsv``
     - pins grouped by edge and layer, read from the routed database

The top's Liberty and SDC are written with the lanes' own views, the lane's
``shift`` view in the top's ``shift`` sessions. The functional views carry no
scan arcs, because the ``func`` constraints' case analysis removes them, so a
chip-level timer must read the ``shift`` views to time scan through either
level. ASAP7 has one set of extraction rules, so the three SPEF files of a
level are the same extraction, each written in its corner's session. The driving cells of the
constraints are left out of the Liberty sessions because they would count the
clock port's driver into every arc, about 25 ps.

Kept and built-only views
~~~~~~~~~~~~~~~~~~~~~~~~~

The sizes are those of run ``int-6``, the layout of release 1.3. Run
``views-1`` rebuilt both levels from the sources of release 1.1 and gave every
view byte for byte as ``release-5`` did.
The GDS files differ in their date stamps only (``scripts/gds_digest.py``
compares them without those).

.. list-table::
   :header-rows: 1

   * - view
     - kept in
     - ``pktz_lane``
     - ``pktz_top``
   * - LEF
     - ``views/LEVEL/``
     - 31 KB
     - 168 KB
   * - Liberty, three corners
     - ``views/LEVEL/``
     - 550 to 571 KB each
     - 2.61 to 2.64 MB each
   * - Liberty in ``shift``, three corners
     - ``views/LEVEL/``
     - 558 to 580 KB each
     - 2.73 to 2.75 MB each
   * - SDC, two modes at three corners
     - ``views/LEVEL/``
     - 3.4 KB (``func``), 1.6 KB (``shift``) each
     - 6.6 KB (``func``), 2.6 KB (``shift``) each
   * - GDS
     - build only (``build/views/LEVEL/``)
     - 12.5 MB
     - 135.3 MB, lanes included
   * - netlist without physical cells
     - build only (``build/views/LEVEL/``)
     - 1.03 MB
     - 9.28 MB
   * - final netlist of the flow
     - build only (``build/LEVEL/LEVEL_final.v``)
     - 1.03 MB
     - 9.28 MB
   * - SPEF, three corners
     - build only (``build/views/LEVEL/``)
     - 10.8 MB each
     - 148.5 MB each

The kept views take 19.7 MB in all. Each is generated: ``views/README.rst``
names the run that they come from, and they are never edited by hand.

The sign-off command's rebuilt item (the ``[[rebuilt]]`` entries of both
levels' sign-off configurations) compares every kept view with the one that
``make views`` wrote in the same build. The LEF and the constraints must be
equal, and Liberty figures may differ by 1% or 0.5 ps. ``make signoff`` writes
the views from the final databases before it runs the command, so a layout
change fails that item until the kept views are renewed from the new layout:

::

    make final-lane views-lane final-top views   # or make signoff, which writes them too
    make renew-views RUN=NAME                    # copies the checked views to views/, names the run

``make renew-views`` copies only views whose stand-alone constraints passed
their check, and writes the run's name (a row of ``runs/runs.csv``) into
``views/README.rst``. The files and that line are committed together. Both
builds compared here ran the flow at its default of eight threads
(``THREADS``) and the view sessions at four. A build at another thread count
was not compared.

GDS layers
~~~~~~~~~~

The GDS is the flow's own stream. KLayout merges the kit's cell layouts into
the routed DEF with the ASAP7 platform's technology file (``asap7.lyt``), whose
DEF layer map sets the numbers below; the cell layers come from the kit's
cell GDS. The table was read from the GDS of both levels in ``views-1`` with
``scripts/gds_layers.py``.

.. list-table::
   :header-rows: 1

   * - layer/datatype
     - content
     - used by
   * - 19/0, 20/0, 30/0, 40/0, 50/0, 60/0
     - M1 to M6 wires
     - both levels
   * - 70/0
     - M7 wires and supply straps
     - top
   * - 18/0, 21/0, 25/0, 35/0, 45/0, 55/0
     - V0 to V5
     - both levels
   * - 65/0
     - V6
     - top
   * - 19/251, 20/251
     - M1 and M2 pins inside the standard cells
     - both levels
   * - 40/251, 40/2
     - M4 pin shapes and their labels (signal pins)
     - both levels
   * - 50/251, 50/2
     - M5 pin shapes and labels (north edge pins)
     - top
   * - 60/251, 60/2
     - M6 supply pins and labels
     - lane
   * - 70/251, 70/2
     - M7 supply pins and labels
     - top
   * - 1/0, 1/251, 2/0, 3/251, 7/0, 10/0, 11/0, 12/0, 13/0, 16/0, 17/0, 88/0
     - device layers of the standard cells (well, fin, gate, gate cut,
       active, select, local interconnect, SDT)
     - both levels
   * - 100/0
     - cell boundary
     - both levels
   * - 235/0
     - die area of each level
     - both levels
   * - 31/0
     - the top's eight lane port regions (``u_laneN_ports``), not a kit
       layer
     - top

Two points for the chip's stream:

- The memory cells (``fakeram_256x128``, ``fakeregfile_128x64``,
  ``fakeregfile_64x64``) are empty in the top's GDS, because the kit's
  memories are abstracts without layout. The chip's memory layouts go in
  under those cell names.
- Layer 31/0 holds the DEF's placement regions. The technology file reads
  every DEF layer and names a region layer that its map does not number,
  so KLayout numbered it itself. It is no mask layer and can be dropped.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The committed constraints count port budgets from the mean clock arrival at
the registers through the sign-off helper (``at_mean_arrival``), which needs
the helper's Tcl and a built clock tree. The hand-off files resolve those
references to numbers, so a chip-level timer reads them with nothing else.
``scripts/standalone_sdc.tcl`` does it in three steps, each run by
``make views``:

1. It reads the routed database, its SPEF and the committed constraints at
   one corner, with the clock tree built, and records each call of the helper
   as the constraints make it: the register the helper picks as nearest the
   mean arrival, and that register's early and late arrival of the clock's
   rising edge. It also records every port's worst setup and hold slack.
2. It writes the file: each call becomes ``-clock CLOCK
   -source_latency_included``, and each port delay counting from it gains the
   recorded arrival (late for ``-max`` inputs and ``-min`` outputs, early for
   ``-min`` inputs and ``-max`` outputs). The flag keeps a divided clock from
   adding its path to the divider a second time. The file's one comment line
   names the script, the committed file and the database.
3. It reads the written file in a new session and compares every port's slack
   with the recorded one. ``make views`` fails on a difference over 1 ps, or
   on a message that the committed file did not give.

There is one file per mode and corner, because an arrival is a property of its
corner. A single file with ``-max`` taken at SS and ``-min`` at FF was tried:
it sets ``-min`` above ``-max`` on the 50 ps scan output budget, which the
timer warns about, and it is wrong away from those two corners.

In the router's timer, which measured the arrivals, the inputs match the
committed constraints to 0.01 ps. OpenSTA times the same clock trees up to
about 1.5 ps apart from it (the lane at SS), and the inputs then match to
that. Outputs do not match. With a reference register the timer removes the
common clock path pessimism between the launching register and the reference
register, and a number carries no such credit. A hand-off output slack is
therefore lower than sign-off's by that credit, and the check compares every
port after adding back the credit that the written file lost. We take the
lower figure to be the right one for the chip, because the register outside
that captures an output shares no clock path with the block's reference
register. A reference pin that the constraints name themselves, the port
``s_axis_aclk`` for the ingress, stays in the file with its credit.

The present hand-off files come from run ``int-6`` (the lane's from its
unchanged layout), and are kept in
``views/LEVEL/``.
Each file's first line names the database it was measured on.

The committed constraints stay the sign-off's. The hand-off files hold
measured arrivals and are never used as the project's own constraints, since
the early sign-off check takes port delays as written.

Pins
----

The pins below were read by the view script (``flow/write_views.tcl``) from
the routed databases of the rebuilt design, the same pins that the LEF
abstracts hold, and ``make views`` writes them again to ``LEVEL_pins.tsv``.
Positions run along the edge in um from the die's south-west corner. The top's
die is 210.1 x 370.4 um and the lane's 97.5 x 25.9 um.

.. list-table:: ``pktz_top``
   :header-rows: 1

   * - ports
     - edge
     - layer
     - pins
     - from
     - to
   * - ``s_axis_*``
     - west
     - M4
     - 585
     - 138.7
     - 368.2
   * - ``s_axis_aclk``
     - west
     - M4
     - 1
     - 171.2
     -
   * - ``sym_*``
     - east
     - M4
     - 272
     - 48.3
     - 301.0
   * - ``clk_line``
     - east
     - M4
     - 1
     - 185.2
     -
   * - ``rst_line_n``
     - east
     - M4
     - 1
     - 184.2
     -
   * - ``ahb_*``
     - north
     - M5
     - 86
     - 2.2
     - 209.2
   * - ``hclk``
     - north
     - M5
     - 1
     - 2.1
     -
   * - ``hresetn``
     - north
     - M5
     - 1
     - 57.4
     -
   * - ``scan_*``
     - north
     - M5
     - 66
     - 0.8
     - 208.7
   * - ``test_mode``
     - north
     - M5
     - 1
     - 66.1
     -

.. list-table:: ``pktz_lane``
   :header-rows: 1

   * - ports
     - edge
     - layer
     - pins
     - from
     - to
   * - ``clk_line``
     - west
     - M4
     - 1
     - 13.0
     -
   * - ``lane_rst``
     - west
     - M4
     - 1
     - 2.4
     -
   * - ``dq_*``
     - west
     - M4
     - 136
     - 6.3
     - 25.1
   * - ``cap_*``
     - west
     - M4
     - 2
     - 13.5
     - 14.1
   * - ``cfg_*``
     - west
     - M4
     - 19
     - 1.2
     - 18.9
   * - ``scan_*``
     - west
     - M4
     - 8
     - 0.8
     - 18.2
   * - ``test_mode``
     - west
     - M4
     - 1
     - 6.3
     -
   * - ``sym_*``
     - east
     - M4
     - 34
     - 0.8
     - 3.9

The top's supply pins are its M7 straps, and the lane's its M6 straps. The top
routes on M1 to M7 and leaves M8 and above to the chip.

Clocks
------

The chip supplies three clocks, and the block gives one back.

.. list-table::
   :header-rows: 1

   * - clock
     - direction
     - frequency
     - notes
   * - ``clk_line``
     - in, east, between lanes 3 and 4
     - 1.125 GHz
     - from the DSP clock manager; the Liberty views hold the insertion to
       the registers
   * - ``hclk``
     - in, north
     - 250 MHz
     - asynchronous to the line clocks
   * - ``scan_clk``
     - in, north
     - 100 MHz
     - shift only
   * - ``s_axis_aclk``
     - out, west
     - 562.5 MHz
     - the top's ``clk_half``, forwarded to the host

``clk_half`` and ``clk_qtr`` are divided inside the block by clock gates on
``clk_line``, at the top and in each lane, and their rising edges coincide
with ``clk_line`` edges. ``s_axis_aclk`` is defined in the constraints as a
generated clock on its output port, driven from the branch of the ``clk_half``
tree that clocks the ingress port registers. The host clocks the AXI4-Stream
from it. It keeps toggling through a line reset; at the alignment edge one low
phase can be one ``clk_line`` period longer, and no phase is ever shorter
(Specification, Ingress clock). In ``shift`` it carries ``scan_clk``.

Each block divides its own clocks, so the ``clk_half`` phases of the hub's two
blocks are not related, and each host adapter must clock its stream from its
own block's ``s_axis_aclk``.

Ports and budgets
-----------------

.. list-table:: Budgets in ``func``
   :header-rows: 1

   * - ports
     - counted from
     - budget
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tkeep``,
       ``s_axis_tlast``, ``s_axis_tuser`` (in)
     - rising edge of ``s_axis_aclk`` at the block's pin
     - valid at most 889 ps after the edge, may change at once after it
   * - ``s_axis_tready`` (out)
     - rising edge of ``s_axis_aclk`` at the block's pin
     - needed 889 ps before the next edge
   * - ``sym_label``, ``sym_valid``, ``sym_sof`` (out)
     - mean ``clk_line`` arrival at the block's registers
     - 356 ps
   * - ``ahb_*`` (in and out)
     - mean ``hclk`` arrival at the block's registers
     - 2.0 ns
   * - every port in ``shift``
     - mean ``scan_clk`` arrival at the block's registers
     - 4.0 ns

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs into 4 fF.
A budget counted from the mean arrival leaves the block's insertion out,
because the chip's tree balances the block's clock pin to that arrival.

The ingress budget counts from the edge at the block's pin instead. Its 889 ps
on the inputs holds everything outside the block: the flight of
``s_axis_aclk`` from the pin to the host, the host's own clock tree and its
clock-to-output, and the data's flight back to the block's pins. A host across
the die must fit those four in 889 ps. Inside the block the input wire and the
port register's setup have the rest of the ``clk_half`` period, 1,778 - 889 -
27 = 862 ps, less the forwarded clock's delay from the register branch to the
pin (Specification, Port margins). The block's edge at the pin comes no earlier
than the clock of its latest ingress port register, at SS and FF, so a host
input that changes at that edge cannot race a port register. The figures below are the worst port
slacks that ``make views`` measured with the committed constraints while it
wrote the stand-alone files, read from the records it keeps for each mode and
corner. The input setup slack fell from +478.2 ps on the layout of
``release-1`` as the stream inputs took about 1,000 more hold buffers (run
record Release 1.0, Rebuild after the fix), and from +370.3 ps in release 1.0.1
to +345.5 ps in release 1.1, whose forwarded clock leaves after the latest
ingress port register; the input hold slack fell from +44.8 ps to +30.4 ps with
fewer hold buffers on the stream inputs. In release 1.2, whose stream inputs
take their hold delay from delay cells, the two are +392.6 ps and +35.4 ps.

.. list-table:: Room left inside the block on the ingress inputs
   :header-rows: 1

   * - figure
     - value
   * - input setup slack that the ingress registers leave, SS, ``func``
       (how much more input delay the block could take)
     - +392.6 ps (``s_axis_tdata[13]``), run ``release-6``
   * - input hold slack, FF, ``func``
     - +35.4 ps (``s_axis_tdata[217]``), run ``release-6``
   * - ``s_axis_tready`` output setup slack, SS, and hold slack, FF
     - +664.1 ps and +55.5 ps, run ``release-6``

Resets
------

``rst_line_n`` resets the logic of the three line clocks in the top and every
lane, and ``hresetn`` resets the AHB side. Both assert asynchronously.
``rst_line_n`` is released through a synchronizer inside the block.
``hresetn`` must be released synchronously with ``hclk``, as AHB-Lite asks,
because it also holds the AHB slave idle directly. The constraints bound each
reset input by one period of its clock, with no hold check.

.. list-table:: A reset of one domain alone, as seen at the ports
   :header-rows: 1

   * - port
     - ``rst_line_n`` alone
     - ``hresetn`` alone
   * - ``s_axis_tready``
     - falls at the first ``s_axis_aclk`` edge after the assertion; a beat
       taken on that edge belongs to the discarded packet; rises once the
       ``clk_half`` reset has ended
     - unchanged
   * - ``s_axis_aclk``
     - keeps toggling, with at most one low phase one ``clk_line`` period
       longer at the alignment edge
     - unchanged
   * - ``sym_valid``, ``sym_sof``
     - low from the ``clk_line`` cycle in which the reset asserts; frames in
       progress are cut off
     - unchanged
   * - AHB response
     - any access completes with ERROR while the reset is low; the Registers
       section of :doc:`interface` gives the accesses after its release
     - ``ahb_hreadyout`` high and ``ahb_hresp`` low from the first ``hclk``
       edge; no transfer is taken; a write in flight may or may not take
       effect, and never twice
   * - configuration
     - every register but ``ID`` is 0, so all groups and leaves are disabled
     - unchanged

Start-up:

1. Hold ``rst_line_n`` and ``hresetn`` low while ``clk_line`` and ``hclk``
   start.
2. Release ``rst_line_n``. The dividers of the top and all lanes are loaded on
   one ``clk_line`` edge, and ``s_axis_tready`` rises once the ``clk_half``
   reset ends.
3. Release ``hresetn`` on an ``hclk`` edge, in any order with step 2.
4. Write ``LEAF_CFG`` and ``GROUP_CFG`` and enable the groups. Until then every
   packet is dropped and counted.
5. Start the stream at a packet boundary, clocked from ``s_axis_aclk``.

A line reset alone empties the buffer and clears the configuration, so steps
4 and 5 follow it again. An AHB reset alone leaves traffic and configuration
as they are. The Resets section of :doc:`specification` gives both in full.

Scan
----

``test_mode`` selects ``scan_clk`` at the ``clk_line`` and ``hclk`` roots of
every level and holds the divider gates open, so in ``shift`` every flop is
clocked by ``scan_clk``; ``scan_en`` selects shift. There are 32 chains of at
most 2,000 flops: chains 0 to 7 are the top's, and lane i has chains 8+3i to
10+3i, so each level can be flushed alone. Chain 0 holds the ``hclk`` flops.
The reset synchronizers and the asynchronously set reset stages are not in
any chain.

After shift every flop, the divider counters included, holds shifted data. A
line reset must be applied before functional traffic, and an AHB reset before
the first register access.

In ``shift`` there is no line clock, so the slack between the line clocks
reads "no paths" at every level and corner; the ``shift`` constraints time
every register on ``scan_clk`` against the 4.0 ns budgets.

The top's sign-off times ``shift`` at the corners WC, TC and BC, which are the
kit's SS, TT and FF libraries under other names, with the same RC. There the
lane macro takes its ``shift`` view, because the sign-off command takes a
macro's Liberty by corner and not by mode. ``func`` is timed at SS, TT and FF
on the functional views. The chain heads ``scan_in[8:31]`` and ``scan_en``,
which the top wires straight to the lanes' pins, are thus timed for setup and
hold at the lane pins in ``shift`` at the slow and fast corners.

Supply and IR drop
------------------

The static IR drop limit is 3% per rail over the block, shared between the
levels because their drops add: 0.8% in the lane (5.0 mV at 0.63 V) and 2.0% at
the top (12.6 mV), with 0.2% unassigned. The figures count from the block's
own M7 supply straps. The drop of the chip's grid up to those straps is the
chip's, outside this budget.

The block's analysis assumes that the chip feeds it through its own M8 straps
running across the lane column above the block's M7 straps: seven straps per
rail over the die's height, 52.9 um apart, with the two rails offset by half
of that. Each crossing with an M7 strap of the same rail is a feed point, 133
per rail in the present sign-off configuration of the top (its ``[power]``
sources). The top's grid script sets the M7 straps' width and pitch, and the
straps join the lanes' M6 straps and the memories' straps below. The memories are counted at 3 mW per 256x128, 1 mW
per 128x64 and 0.5 mW per 64x64, 27 mW in all.

The top's drop was 5.85% on VDD and 3.08% on VSS in ``top-signoff-1``,
against its 2.0%, before the grid of M7 straps and these feed points. It was
1.383% on VDD and 1.381% on VSS in release 1.1 (``release-5``), and 1.347% on
VDD and 1.416% on VSS in release 1.2 (``release-6``).

Two blocks in the hub
---------------------

The hub places two blocks, one for each half of its sixteen subcarriers.
Each has its own AXI4-Stream from its own host adapter, its own forwarded
``s_axis_aclk``, its own symbol outputs to its eight modulators and its own
buffer and queues. They share what the chip brings to both: the ``clk_line``
source in the DSP clock manager, the ``hclk`` fabric and its AHB-Lite bus
(each block is one slave, selected by its own ``ahb_hsel``), the test controls
``scan_clk``, ``scan_en`` and ``test_mode``, and the chip's supply grid above
M7. Each block's 3% drop budget counts from its own straps, so the chip's grid
must feed every feed point of both blocks at once. A shared ``rst_line_n``
does not align the two blocks' dividers on one edge, since each block
synchronizes it alone.

Slack between the line clocks
-----------------------------

``make ratio-slack`` times each mode and corner (SS, TT, FF) at three levels:
the lane alone, the top with the lanes by their timing views, and flat, with
the top's netlist and each lane's own netlist and parasitics. It gives the
worst setup and hold slack and the number of endpoints of the paths between
each pair of line clocks in each direction, reads the views and the committed
constraints, and writes a table to ``build/views/ratio_slack.rst``. Port paths
are left out of it; the port budgets cover them. It fails with a ``RATIO FAIL``
line on a missing input.

The lane's timing view has only ``clk_line``: it captures the lane's
``dq_*`` and ``cfg_*`` pins and launches its ``cap_*`` pins on ``clk_line``.
At the top with the lanes as views, the top-to-lane paths therefore appear as
``clk_qtr`` to ``clk_line`` and the lane-to-top paths as ``clk_line`` to
``clk_qtr``, timed in one ``clk_line`` period. The flat rows add the real
boundary, from the top's ``clk_qtr`` to the lanes' ``clk_qtr`` and back.

The tables below were written by ``make ratio-slack`` on the routed layouts
of run ``release-6`` and are pasted here unchanged.

Slack between the line clocks, ``func``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Worst slack in ps, with the number of endpoints in brackets
   :header-rows: 1

   * - level
     - launch to capture
     - setup SS
     - hold SS
     - setup TT
     - hold TT
     - setup FF
     - hold FF
   * - lane alone
     - ``clk_line`` to ``clk_half``
     - +454.9 (1)
     - +130.3 (1)
     - +602.2 (1)
     - +86.0 (1)
     - +682.1 (1)
     - +56.3 (1)
   * - lane alone
     - ``clk_half`` to ``clk_line``
     - +551.8 (34)
     - +75.8 (34)
     - +658.2 (34)
     - +48.9 (34)
     - +717.4 (34)
     - +34.4 (34)
   * - lane alone
     - ``clk_line`` to ``clk_qtr``
     - +371.6 (2)
     - +26.7 (2)
     - +542.3 (2)
     - +19.0 (2)
     - +634.4 (2)
     - +10.2 (2)
   * - lane alone
     - ``clk_qtr`` to ``clk_line``
     - +582.5 (1)
     - +101.8 (1)
     - +679.5 (1)
     - +67.2 (1)
     - +733.3 (1)
     - +45.8 (1)
   * - lane alone
     - ``clk_half`` to ``clk_qtr``
     - +1058.5 (9)
     - +61.2 (9)
     - +1296.0 (9)
     - +39.0 (9)
     - +1421.9 (9)
     - +23.4 (9)
   * - lane alone
     - ``clk_qtr`` to ``clk_half``
     - +374.8 (503)
     - +76.2 (503)
     - +840.6 (503)
     - +47.9 (503)
     - +1096.3 (503)
     - +31.3 (503)
   * - top, lanes by their views
     - ``clk_line`` to ``clk_half``
     - +131.1 (657)
     - +57.8 (657)
     - +367.7 (657)
     - +30.5 (657)
     - +425.1 (657)
     - +15.2 (657)
   * - top, lanes by their views
     - ``clk_half`` to ``clk_line``
     - +108.6 (885)
     - +22.2 (885)
     - +357.7 (885)
     - +12.3 (885)
     - +494.0 (885)
     - +6.6 (885)
   * - top, lanes by their views
     - ``clk_line`` to ``clk_qtr``
     - +409.9 (22)
     - +68.9 (22)
     - +561.3 (22)
     - +37.7 (22)
     - +647.1 (22)
     - +20.0 (22)
   * - top, lanes by their views
     - ``clk_qtr`` to ``clk_line``
     - +160.2 (1251)
     - +96.6 (1251)
     - +394.1 (1251)
     - +65.8 (1251)
     - +521.2 (1251)
     - +47.1 (1251)
   * - top, lanes by their views
     - ``clk_half`` to ``clk_qtr``
     - +89.5 (1272)
     - +79.1 (1272)
     - +635.3 (1272)
     - +46.1 (1272)
     - +935.3 (1272)
     - +23.6 (1272)
   * - top, lanes by their views
     - ``clk_qtr`` to ``clk_half``
     - +131.4 (4634)
     - +82.8 (4634)
     - +673.6 (4634)
     - +47.3 (4634)
     - +971.4 (4634)
     - +25.9 (4634)
   * - flat, both levels
     - ``clk_line`` to ``clk_half``
     - +131.1 (665)
     - +57.8 (665)
     - +367.7 (665)
     - +30.5 (665)
     - +425.1 (665)
     - +15.2 (665)
   * - flat, both levels
     - ``clk_half`` to ``clk_line``
     - +108.6 (1157)
     - +22.2 (1157)
     - +357.7 (1157)
     - +12.3 (1157)
     - +494.0 (1157)
     - +6.6 (1157)
   * - flat, both levels
     - ``clk_line`` to ``clk_qtr``
     - +371.6 (22)
     - +26.7 (22)
     - +542.3 (22)
     - +19.0 (22)
     - +634.4 (22)
     - +10.2 (22)
   * - flat, both levels
     - ``clk_qtr`` to ``clk_line``
     - +160.2 (19)
     - +101.8 (19)
     - +394.1 (19)
     - +67.2 (19)
     - +521.2 (19)
     - +45.8 (19)
   * - flat, both levels
     - ``clk_half`` to ``clk_qtr``
     - +89.5 (1344)
     - +61.2 (1344)
     - +635.3 (1344)
     - +39.0 (1344)
     - +935.3 (1344)
     - +23.4 (1344)
   * - flat, both levels
     - ``clk_qtr`` to ``clk_half``
     - +131.4 (8658)
     - +76.2 (8658)
     - +673.6 (8658)
     - +47.3 (8658)
     - +971.4 (8658)
     - +25.9 (8658)
   * - flat, both levels
     - the top's ``clk_qtr`` to the lanes' ``clk_qtr``
     - +2987.4 (1240)
     - +96.6 (1240)
     - +3172.5 (1240)
     - +65.8 (1240)
     - +3275.6 (1240)
     - +47.1 (1240)
   * - flat, both levels
     - the lanes' ``clk_qtr`` to the top's ``clk_qtr``
     - +3208.9 (16)
     - +103.2 (16)
     - +3317.3 (16)
     - +61.9 (16)
     - +3377.9 (16)
     - +36.6 (16)

Slack between the line clocks, ``shift``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Worst slack in ps, with the number of endpoints in brackets
   :header-rows: 1

   * - level
     - launch to capture
     - setup SS
     - hold SS
     - setup TT
     - hold TT
     - setup FF
     - hold FF
   * - lane alone
     - every pair
     - no paths
     - no paths
     - no paths
     - no paths
     - no paths
     - no paths
   * - top, lanes by their views
     - every pair
     - no paths
     - no paths
     - no paths
     - no paths
     - no paths
     - no paths
   * - flat, both levels
     - every pair
     - no paths
     - no paths
     - no paths
     - no paths
     - no paths
     - no paths

Limits of the views
-------------------

- The SRAMs have a typical-corner model only. Every figure on a path through
  a memory is an estimate, at every corner, with a 10% derate on the memory
  cells in place of a corner model.
- The lane's stand-alone constraints count 25 ps of minimum input delay on
  ``dq_*`` and ``cfg_*`` in both modes, so a level that drives these pins
  must hold them at least that long after the lane's registers are clocked.
  The top does so with 36.3 ps at the least, flat at FF (``make
  lane-budget``, ``flat-7``), and times the pins' hold through the lane's view.
- The lane's Liberty has one clock, ``clk_line``, and its arcs at the
  ``dq_*``, ``cfg_*`` and ``cap_*`` pins count from the ``clk_line`` pin
  through the lane's own dividers and trees. A timer that uses the view must
  assume that the lane's ``clk_qtr`` is the top's: the two are aligned by the
  line reset, with rising edges on the same ``clk_line`` edges, and the lane's
  divided-minus-``clk_line`` offset equals the top's. It must then time these
  pins in one ``clk_line`` period for setup, which they meet by design since
  every lane port is registered on both sides with only wire between, and must
  not relax them by a multicycle path, which the view cannot support. Hold is
  the same check in both readings, because the edges coincide. The flat
  figures are the real boundary.
- ``s_axis_aclk`` is a generated clock on an output port. A timer that does not
  take generated clocks on ports must build it from ``clk_half``'s source with
  the port as its target, or the ingress budgets lose their reference.
- The top's Liberty leaves out path exceptions with ``-to`` or ``-through``
  (the bounds of the ``hclk`` crossings), so the model can be tighter than
  the block on those arcs.
- On the ingress inputs, whose delays count from the port ``s_axis_aclk``,
  OpenSTA removes the common clock path pessimism between that port and the
  port register, and the router's timer does not: the flow reads those inputs
  some 40 ps lower than sign-off (``s_axis_tdata[100]`` at SS, the one input
  compared).
- The Liberty views are written without the constraints' driving cells; the
  chip's own drivers and loads apply.
- The hand-off SDC outputs are tighter than sign-off's by the common path
  credit described above, and the input and output delays hold the clock
  arrivals of one corner each.
- The SPEF is the flow's extraction of the routed database. Sign-off extracts
  again with its own via resistances, so figures from the two differ slightly.
