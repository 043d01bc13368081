Placement of both levels
========================

Runs ``place-1`` and ``place-2``: both levels through global placement, scan
stitching, resizing and detailed placement, timed at the slow corner with
placement parasitics, ideal clocks, 5% derates, the 10% SRAM derate and the
specification's uncertainty. The top used the lane's abstract from its placed
database.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - setup WNS
     - setup TNS
     - hold WNS
     - utilization
   * - ``place-1``
     - ``pktz_lane``
     - +207 ps
     - 0
     - +20 ps
     - 64.1%
   * - ``place-1``
     - ``pktz_top``
     - -171 ps
     - -3,454 ps
     - +22 ps
     - 
   * - ``place-2``
     - ``pktz_top``
     - +28 ps
     - 0
     - +22 ps
     - 56.4%

In ``place-1`` the top's worst paths ended at the scheduler's credit
counters (``u_sched.credit``). ``place-2`` ran the same RTL with the
constraints as finished; which constraint line moved the credit paths was not
recorded, so the difference between the two runs is not explained here.

The paths with the least slack in ``place-2``:

- ``u_ingress.in_user`` to ``u_cellbuf.macro_enable``, about 13 levels from
  ``clk_half`` into a ``clk_line`` register, +5 ps in one run.
- ``u_dequeue.stage_count`` to ``dq_data``, launched by ``clk_half`` and
  captured by ``clk_qtr``, so one ``clk_half`` period.
- The lane's ``sym_label`` outputs through the top's output buffers to the
  ports, +28 ps against the 356 ps budget.

A fence that held the staging registers in the strip along the lanes gave
-719 ps, because the staging selects then ran the full height of the strip,
so the strip is reserved but not enforced.
