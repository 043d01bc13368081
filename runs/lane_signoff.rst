Lane sign-off: scan ports and shift hold
========================================

The first whole sign-off of the routed lane failed two layout items of its
own, besides the testbench items that the top's bench (still being written)
fails for every level.

.. code-block:: text

   FAIL  electrical   fail port_buffers: 6 ports meet logic with no buffer or pad between:
                      clk_line, scan_clk, scan_en, scan_in[0], scan_in[1] and 1 more
   FAIL  slack        fail hold/shift/SS: -0.050401 ns (at least 0), scan_en to
                      u_infifo.dq_data_q[52]$_DFF_P_/SE; 4 of 7840 endpoints miss

Cause
-----

The placement's port buffers pass over the clock inputs and the inputs that
the functional constraints hold by case analysis, so ``scan_en`` and the three
``scan_in`` bits met their flops straight from the pin, and the two clocks met
the clock mux. The flow repaired only the functional mode, in which ``scan_en``
is a constant, so the shift mode's hold from ``scan_en`` and ``scan_in`` was
never repaired. At SS a FIFO register was launched 273 ps into the tree and a
port register captured at 347 ps, so a bare pin missed by 37 to 50 ps.

Fix
---

- A buffer on each of those six ports, ahead of the tree, named in the
  level's settings.
- The shift constraints join the repairs as a second mode at both corners,
  after the tree and in global routing. ``clk_line`` is a plain input in
  shift and reaches only the clock mux, whose inferred gating check sign-off
  does not time, so the flow's shift mode drops it from timing.
- The tree is built for skew alone, which brought the registers from 60 to
  74 ps apart to 30 to 40 ps before routing.

This cost setup slack and area: 1,426 hold buffers after the tree instead of
811, and 71.2% utilization instead of 69.5%.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the fix
   * - setup slack (func, SS)
     - +0.213 ns
     - +0.139 ns
   * - hold slack (worst)
     - -0.050 ns (shift, SS)
     - +0.008 ns (func and shift, FF)
   * - ports without a buffer
     - 6
     - 0
   * - cell area
     - 1,565.5 um2
     - 1,602.5 um2
   * - utilization
     - 69.5%
     - 71.2%
   * - router and DRC violations
     - 0 and 0
     - 0 and 0

The partial run (``--only slack,electrical,clocks``) passed all three, and the
second whole run passed every layout, timing, DRC, LVS, power and IR item:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: ... cell_area_um2=1602.5 power_mw=1.6386 setup_slack_ns=0.13879 hold_slack_ns=0.007804
   SIGNOFF FAIL pktz_lane (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, record

Still failing
-------------

- bench, coverage, mutants and gatesim: the top's testbench fails its own
  assertions in ``pktz_regs``, ``pktz_queue`` and ``pktz_ingress`` on RTL and
  on both netlists alike, so no failure points at the lane's layout.
- record: ``runs/signoff.csv`` has no row for the lane until a run is made
  with ``--record``.
- The lane's utilization is 71%, against 62% planned, because every input
  port carries a minimum delay of 0 and takes hold buffers inside the lane.

Recorded run
------------

Run ``lane-signoff-2`` repeated the whole sign-off on the same layout, after
the top's bench and RTL had settled, and wrote its figures to
``runs/signoff.csv``. Every check passed but one:

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed, 740 s
         fail synth/test=workload: fails from seed1, seed3: %Error: pktz_queue.sv:664:
         Assertion failed in pktz_tb.dut.u_queue

Gate simulation runs the lane's netlist inside the top's RTL from three random
starts. Two of the top's RTL assertions, in ``pktz_queue`` and
``pktz_dequeue``, are evaluated on the first clock edges (0 and 1 ns) before
the line reset has reached their registers, and fail on the random values.
The runs from all ones, and every run on the RTL, pass. A guard on simulation
time fixed it in the simulators but is not accepted by the netlist reader that
the mutant check uses, so it was taken out again and the item stays open.
