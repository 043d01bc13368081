Release 1.0.1
=============

Release 1.0.1 changes the tests and nothing else. The RTL, the constraints,
the flow and both layouts are those of release 1.0, and the checks that read
the layouts must give the figures of ``release-2``. Runs are named as in
``runs.csv``.

Start state of the memory models (``bench-r3``)
-----------------------------------------------

Verilator's random start gives every entry of one array the same value for a
seed, so one run loaded all 64 stored deficits alike. The three macro models
now read ``+random_start=SEED`` in an initial block and fill every entry from
the seed and the instance name. Each sign-off bench entry passes its own seed
(1 to 12), as does ``make bench``. The sign-off command's gate simulations
fill memories too, by the simulator's random start, and the models' fill
replaces that: a small build of one model gave the same contents with
``+random_start=3`` alone, with a random start at another seed and with all
ones. A gate run of an entry therefore starts its memories as the entry's RTL
run does, while its registers differ. This narrows what the four gate starts
of one entry vary: before, each start gave each memory a value of its own,
if only one for all its entries.

We built the bench on the RTL before 7859f85 (a copy of ``rtl/`` with the old
queue manager, as in ``bench-e1``) and on the design, and ran
``test=workload`` at seeds 1 to 30 from each start:

.. list-table::
   :header-rows: 1

   * - start
     - before 7859f85
     - design
   * - simulator's random start only
     - 6 of 30 fail (seeds 9, 12, 14, 17, 25, 28; 30.53 to 35.56 Gb/s), as
       in ``bench-e1``
     - every run passes, 35.92 to 36.00 Gb/s (``bench-e1``, not run again)
   * - every memory entry drawn on its own
     - 24 of 30 fail (34.05 to 35.57 Gb/s), seed 1, the sign-off entry's,
       among them
     - every run passes, 35.92 to 36.00 Gb/s

``make bench`` on the design with the new start passed 60 of 60 (12 tests at
seeds 1 to 5). ``make bench-fifo10`` now gives 35.11 to 35.13 Gb/s over seeds
1 to 5, where it gave 35.13, so the ten-word FIFO stays short of 35.6 Gb/s.

Fill bytes in four states (``xtraffic-3``)
------------------------------------------

``make xtraffic`` drove known bytes beyond ``tkeep``. The last beat of every
packet now carries unknown bytes there, which the buffer stores and reads out
with the cell. Each word that the dequeue hands a lane must have known bytes
below ``dq_bytes``, every lane's CRC must stay known, and at least 1,000
unknown fill bytes must reach the lanes' inputs, so the stimulus is seen to
pass through storage.

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - design
     - XTRAFFIC PASS: 3,846 lane words, 2,466 unknown fill bytes in them, no
       unknown sample
   * - a copy whose lane FIFO writes the fill bytes instead of clearing them
     - XTRAFFIC FAIL: 245 unknown output samples, 9 unknown CRC samples

``make xcheck`` still passes with the changed models (XCHECK PASS).

Surviving mutants (``bench-m3``, ``mutsta-3``)
----------------------------------------------

``runs/mutants.rst`` follows each survivor of ``release-2`` to the ports.
Lane 98 is killed by a new alignment monitor, in every run, and
``test=alignment``. The other seven change no port behaviour in a simulation
without delays, or none that the top's ports can provoke, and are listed with
their arguments. Two checks written for them were not kept: one was seen to
fail on no bad input, the other would fail the design by chance.

The mutant checks of the record run (``record-3``) drew the same mutants as
``release-2``, since the RTL is unchanged, and ran every bench run against
each:

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
   * - ``pktz_top``
     - 26 of 30 (1 set aside), as before
     - 19 of 20 (1 proved equivalent), as before
     - 2, 5, 16, 23, 100
   * - ``pktz_lane``
     - 29 of 30, as before
     - 19 of 20 (2 proved equivalent), 18 before
     - 27, 96

Coverage is unchanged: 100% of lines at both levels, 100% of branches in the
lane and 551 of 552 at the top (the ``else`` at ``pktz_dequeue.sv`` line 419
is still not reached).

Record (``record-3``)
---------------------

``make record RECORD_CHECKS=bench,coverage,mutants`` ran on a clean clone of
69f8fd7 before the release run, the top at eight jobs (12 minutes for both
levels: top mutants 460 s, lane mutants 256 s). It wrote the same four bench
figures as before (287.96, 36, 224.67 and 30.37 Gb/s at both levels), so
``runs/signoff.csv`` did not change. The next commit, 341f5d3, brought the
pending rows to what they are at the release (the mutant survivors with
their arguments, the ten-word FIFO over five seeds).

Release sign-off (``release-3``)
--------------------------------

A clean clone of 341f5d3 with an empty build folder ran ``make signoff`` and
was not touched until it ended. Every step ran on that commit: the layouts
of both levels, the sign-off command on each with ``--release``, the lane's
scan shift, the project's checks, the views and the slack table. It started
at 03:54:57 and ended at 06:31:03 with status 0, 2 h 36 min in all; CI ran
beside it for its first 10 minutes. The verdicts:

.. code-block:: text

   SIGNOFF PASS pktz_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pktz_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The synthesized netlists, final DEFs, final netlists and the lane's LEF and
Liberty views are byte for byte those of ``release-2``, and the GDS files
differ in their date stamps only (of 1,403,953 and 15,514,023 records, 89 and
141 differ, every one a library or structure date). Of the figures in the sign-off reports, 96
of 98 in the lane and 94 of 103 at the top are equal to ``release-2``'s; the
others are below. The power figures moved in the fifth digit, since the
workload's memories now start from other contents. The record check passed
at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-2``
     - ``release-3``
   * - lane mutants, control logic
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - top power on the workload, TT
     - 109.0970 mW
     - 109.0976 mW
   * - top workload energy
     - 2,321.951 nJ
     - 2,321.964 nJ
   * - RTL simulation time (lane / top)
     - 11.3 / 11.2 s
     - 10.8 / 10.5 s

Unchanged and as in ``release-2``: setup +120.1 ps (lane) and +99.0 ps (top)
at SS, hold +5.7 ps and +4.4 ps at FF, static IR drop 0.241% and 1.390%,
coverage (100% of lines at both levels, branches 100% and 551 of 552), the
top's mutants (26 of 30 with one set aside, 19 of 20) and the lane's 29 of
30. The gate simulation passed 24 of 24 items at each level: every bench run
on the synthesized and the final netlist, from three random starts and from
all ones, with the new alignment run among them.

The project's checks in the same run gave the figures of ``release-2`` and
``flat-3``: SCAN PASS (three chains of 869 flops in the lane), XCHECK PASS,
XTRAFFIC PASS (2,466 unknown fill bytes at the lanes, no unknown sample),
SLVT PASS (0% at both levels), FLAT PASS in both modes at SS and FF (setup
+99.2 ps, hold +31.9 ps at SS func; insertion 499.4, 506.3 and 515.5 ps;
skew 22.8, 27.0 and 49.4 ps), PHASE PASS in RTL and gates with the four
selftests failing as they must, and HANDOFF PASS for the twelve stand-alone
constraint files. The slack table between the line clocks is identical to
``release-2``'s, as are the views' Liberty, SPEF and constraint files.

After the release
-----------------

A read of the change after ``release-3`` found that the alignment test's
group set repeated ``mixed_groups`` but for the last group's payload (33
against 40). ``mixed_groups`` now takes that payload, and ``test=alignment``
calls it. The runs are as before: ``make bench`` 60 of 60 at seeds 1 to 5,
``test=alignment`` 48 first labels and 1,374 ``sym_sof`` checked at seed 1,
and BENCH FAIL at seeds 1 to 5 on lane mutant 98 (1,415 to 1,418 errors).
The bench at the release commit differs from this one only there.
