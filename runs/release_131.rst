Release 1.3.1
=============

Release 1.3.1 changes the sign-off testbench and the documents. The RTL, the
constraints, the flow and both layouts are those of release 1.3.

What changed
------------

- ``test=config`` ends with a busy 4-lane group written again with its own
  value and re-enabled at once, and ``test=races`` ends with a check-in round
  over all 64 leaves with a lane rate and a leaf share check. They kill the
  top's mutants 4 and 29 (``tbm-4``, ``runs/mutants.rst``, section Bench cases
  for survivors 4 and 29). The twelve runs simulate 5.8% longer.
- The two lane throughput misses are listed over their cases, from 20 seeds in
  each FIFO build (``tput-4``, ``runs/release_13.rst``, section Lane throughput
  over the listed cases).
- The specification's table of unreset storage cites commit 2788869 for the
  rows read after the port-fault mends, with that commit's lines.

Attempts on the top's catch
---------------------------

Three attempts aimed at the bar of 26 of 30, with the draw unchanged:

.. list-table::
   :header-rows: 1

   * - attempt
     - run
     - result
   * - the port tests' busy group and check-in cases in the bench, with one
       leaf a group in the check-in round
     - ``tbm-3``
     - 24 of 30: 4 caught, 29 not, since the drawn mutant 29 changes leaf 22
       alone and the round used leaves 8 to 15
   * - the check-in round over all 64 leaves with a leaf share check
     - ``tbm-4``
     - 25 of 30: 4 and 29 caught
   * - side-by-side probes of survivors 24 and 2 against the design
     - ``probe-24-1`` to ``probe-24-5``, ``probe-2-1`` to ``probe-2-8``
     - no port difference for either (``runs/mutants.rst``, section Survivors
       24 and 2 at the ports)

The survivors left, 2, 5, 16, 23 and 24, change no port in a simulation
without delays by the arguments of the mutant record, so no bench can raise
the catch above 25 of this draw without a change to the design or the draw,
and neither is made. The miss stays listed in ``signoff/pending``.

Release run
-----------

``release-9`` ran ``make signoff`` from a clean clone of bf7b3c4 beside the
lock into an empty build folder that nothing else touched, with ``--release``.
It took 86 min 28 s. The final DEFs of both levels are byte for byte those of
``release-8``. Every own check passed in the same run: scan at both levels,
the lane's equivalence, the port tests (196 runs), the four-state checks, the
SLVT share, flat timing in both modes at SS and FF, the lane insertion, the
phase check with its selftests, the hold buffer counts, the lane budget and
the clock cells.

.. list-table:: Verdicts of ``release-9``
   :header-rows: 1

   * - level
     - verdict
   * - ``pktz_lane``
     - SIGNOFF PASS (29 passed)
   * - ``pktz_top``
     - SIGNOFF FAIL (30 passed, mutants failed, listed in ``signoff/pending``)

Lines of the top's report::

    PASS  gatesim      24 of 24 items passed, 2571 s
    FAIL  mutants      1 of 2 items passed, 3963 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 4036 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL pktz_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, faults

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - release 1.3 (``release-8``)
     - release 1.3.1 (``release-9``)
   * - top mutants over all modules / control
     - 23 of 30 / 19 of 20
     - 25 of 30 / 19 of 20
   * - lane mutants over all modules / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - top setup, SS / hold, FF
     - +121.4 / +4.9 ps
     - +121.4 / +4.9 ps
   * - top power on the workload at TT, lanes included
     - 108.98 mW
     - 108.98 mW
   * - time of the top's sign-off: bench / gatesim / mutants
     - 1,324 / 2,350 / 4,038 s
     - 1,546 / 2,571 / 3,963 s

The top's sign-off command printed its pending text of ``record-9`` (23 of
30) beside the new figure, since ``signoff/pending`` was brought up to date
after the run.

CI
--

``ci-14`` ran ``.ci/run`` from a clean clone of 1c36cdd beside the lock with
an empty home folder. It passed in 7 min. The top's mutants read 25 of 30
there as in ``release-9``, open under their row in ``signoff/pending``, and the
port tests passed 196 of 196 runs.

