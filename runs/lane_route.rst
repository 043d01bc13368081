Lane from placement to GDS
==========================

The lane was taken from its placed database through the clock tree, timing
repair, global and detailed routing, filler cells and GDS with the new make
targets (``cts-lane``, ``grt-lane``, ``route-lane``, ``final-lane``), and its
timing views were written from the routed database (``views-lane``).

Clock tree
----------

The tree is one tree from the scan clock mux, with the two divider gates and
the fourteen FIFO entry gates on its branches. It has 2,609 sinks (2,608
flops and the mux's own load), about 190 buffers and ten levels. Clock wires
were estimated on M5 and skew was bounded at 20 ps. After the tree the
constraints were read again, so that the port delays count from the mean
register arrival, and setup and hold were repaired at both corners.

The first tree was built timing-driven. By the timer its registers lay 60 to
74 ps apart, although the builder reported 8 ps at its own sinks. A second
tree built for skew alone (``-no_timing``) read 30 to 40 ps by the timer
before routing and 12 ps at sign-off.

Most of the repair is hold. Every input port carries a minimum delay of 0
against the mean register arrival, so with 5% OCV on about 360 ps of tree a
port register needs some 30 to 60 ps of buffering at SS, and the scan chain
stitches need it between branches. The flow placed 811 hold buffers after the
first tree. The placed timing of +207 ps setup fell to +180 ps.

Global and detailed routing
---------------------------

Global routing ended with no overflow (the first pass had 314 tracks over,
cleared in its own iterations) and the tightest area at 87% of what detailed
routing can fill. Setup read +180 ps and hold +10.6 ps with the 10 ps margin.
Detailed routing converged to 0 violations in six passes and about 8 seconds.
The kit has no antenna rules, and none were found.

.. code-block:: text

   [INFO GRT-0096] Final congestion report: Total 298941 98165 32.84%  0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 0.

Timing views
------------

The views read the routed database with extracted wires, one corner a
session, from the constraints without their driving cells. The first slow
view timed hold at -141 ps: the script set a source latency of 0 on every
clock, which on the divided clocks replaced the tree's latency up to their
gates. Only ``clk_line`` now gets it, and the views read hold at +2.0, +1.4
and -1.5 ps at slow, typical and fast (the fast figure has no port driver,
which sign-off adds).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - overflow
     - DRC
     - utilization
   * - placed
     - +207 ps
     - +20 ps (ideal clocks)
     - 
     - 
     - 64.1%
   * - tree, repaired
     - +180 ps
     - +10.0 ps
     - 
     - 
     - 68.5%
   * - global route
     - +180 ps
     - +10.6 ps
     - 0
     - 
     - 69.5%
   * - routed
     - 
     - 
     - 
     - 0
     - 69.5%

Not checked here: IR drop by the flow (0.37% per rail on the flow's own power
estimate of 3.2 mW), which sign-off measures on the workload.
