Whole sign-off of the top
=========================

Run ``top-signoff-1``: ``signoff run signoff/pktz_top.toml -j 4`` on the
layout of ``top-route-4``, with the lane's views from its routed database.
The checks that finished:

.. code-block:: text

   OPEN  size         1 of 2 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: ahb_htrans[0], ahb_hwdata[28] .. ahb_hwdata[31]
   PASS  placement, grid, crossings, lvs, equiv, bench, coverage, parasitics,
         corners, power, rtl, macros, routing
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: worst u_lane4/scan_in[1] 0.3513 ns (at most 0.3199)
   FAIL  slack        36 of 45 items passed
           fail hold/shift/SS: -0.42071 ns, u_regs.host_request to
                u_regs.u_sync_request.stage1; 49 of 40583 endpoints miss
           fail output_hold/shift/SS: -0.24768 ns, ahb_hrdata[30]; 35 of 340
           fail removal/shift/SS: -0.07337 ns, rst_line_n to the line reset
                synchronizer; 8 of 10
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.8489 % (at most 2), 40.9 mV at u_queue.u_sched_table
           fail drop/VSS: 3.08 % (at most 2), 21.6 mV at u_queue.u_queue_table

Every failing timing item is in shift mode; the functional mode passes at SS,
TT and FF. The unread AHB inputs are unread by design and are now allowed
with their reasons; ``--only structure`` then passed (7 of 7).

Causes, from ``runs/top_route.rst``: the scan clock net reaches the
``clk_line`` mux unbuffered and the ``hclk`` tree runs about 300 ps ahead of
the line tree under ``scan_clk``, while the top's repairs cover the functional
mode only; the two queue tables in the north-east corner reach the grid only
through their own M5 straps.

Not finished: the run was stopped before drc, clocks, gatesim, mutants, sdc,
constrained, exceptions and levels had reported, because the session had to
end. Their state at the top is unknown from this run; CI's early run passes
sdc, constrained and exceptions on the synthesized netlist, and the mutant
figure comes from ``mut-1``.
