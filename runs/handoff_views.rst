Hand-off views kept in the repository
=====================================

The LEF, the Liberty views at SS, TT and FF and the stand-alone constraints of
``func`` and ``shift`` at each corner are now kept in ``views/LEVEL/`` for
both levels, and the sign-off command's rebuilt item compares them with the
views of the same build (design review I6). Before, the views existed only in
a build folder and the rebuilt item had nothing to judge at either level.

Order of ``make signoff``
-------------------------

``make signoff`` wrote the views last, after the sign-off command and the
project's checks. A rebuilt item in that order would compare the kept views
with nothing in a clean build, or with the views of an older layout. The views
are now written right after the final databases and before the command. Every
step is kept. ``ratio-slack`` still runs last, and ``make checks`` finds the
views' netlists and SPEF (``lane-budget``) already made.

Reproducibility (``views-1``)
-----------------------------

``make THREADS=8 final-lane views-lane final-top views`` rebuilt both levels
from synthesis in a new build folder on commit 626fe7b, whose RTL, constraints
and flow are release 1.1's, in 6 minutes. Every file was compared with
``cmp`` against the views of ``release-5``.

.. list-table::
   :header-rows: 1

   * - files
     - ``pktz_lane``
     - ``pktz_top``
   * - LEF, Liberty (3), SDC (6)
     - equal
     - equal
   * - netlist, SPEF (3), pins table
     - equal
     - equal
   * - final DEF and netlist of the flow, the top's lane views
     - equal
     - equal
   * - GDS
     - 540 bytes differ, all in the date stamps of BGNLIB and BGNSTR
     - date stamps only
   * - handoff check of the 12 constraint files
     - 6 HANDOFF PASS
     - 6 HANDOFF PASS

The GDS files were compared by ``scripts/gds_digest.py``, a SHA-256 over
the stream with the dates of BGNLIB and BGNSTR left out: equal at both levels,
and different on a copy of the lane's GDS with one byte changed. No generator needed a change: the Liberty and LEF writers put
no date in their files, and each constraint file names its database by its
path relative to the checkout.

Rebuilt item (``rebuilt-1``, ``rebuilt-bad-1``)
-----------------------------------------------

``make renew-views RUN=release-5`` copied the views of ``views-1`` into
``views/``. Without ``RUN`` the target stops before it copies anything. The
item was then run alone at each level, on the right views and on edited ones.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - kept views as copied, lane and top (``rebuilt-1``)
     - PASS, 10 of 10 items at each level
   * - lane LEF, one pin moved by 36 nm
     - FAIL, ``differs from build/views/pktz_lane/pktz_lane.lef``
   * - lane SS Liberty, one ``cap_credit`` delay 365.05 to 372.35 ps (2%)
     - FAIL, ``1 entries differ``
   * - the same delay to 365.40 ps (0.35 ps)
     - PASS
   * - the same delay to 367.00 ps (1.95 ps, 0.53%)
     - PASS, within 1%
   * - lane ``func`` SS constraints, period 888.9 to 888.8 ps
     - FAIL, ``differs``
   * - top ``shift`` FF constraints, corner in the first line changed
     - FAIL, ``differs``
   * - lane FF Liberty missing from the build
     - FAIL, ``3 files are committed and 2 built``

The Liberty rule passes a figure that is within 1% or within 0.5 ps, so a
change of up to 1% in a single arc of the top's slow view (about 10 ps on a
1 ns arc) is not caught. The LEF and constraints must be equal to the byte.

Renewal and a whole lane run (``renew-1``, ``lane-views-1``)
--------------------------------------------------------------

With the lane's LEF deleted from the build, ``make renew-views RUN=renew-1``
wrote the lane's slow session again, then the top's slow session, which reads
the lane's slow view, and their constraint files and checks, and copied the
views in 23 s. The 20 kept files came out unchanged, and only the run's line
in ``views/README.rst`` moved, which was then set back to ``release-5``.

A whole sign-off of the lane with the release bars on the views-1 build
(``signoff run signoff/pktz_lane.toml --release -j 4``) gave SIGNOFF PASS, 29
checks passed, with rebuilt among them (10 of 10) where it had been not
applicable. Its figures are release-5's: setup +102.6 ps, hold +7.6 ps, cell
area 1,506.2 um2, power 1.5538 mW.

``make record`` now writes the views first when it runs every check, since
its whole runs judge the kept views as well.

Not run
-------

- A whole ``make signoff`` with the new order. The recipe was read with
  ``make -n signoff``, which runs a recipe that calls ``$(MAKE)`` all the
  same, so it started the lane's sign-off. That run was cut off after about
  a minute, having passed its rebuilt item (10 of 10), and the top's was
  never started.
- A build at another thread count.
