Release 1.1
===========

Release 1.1 takes the hold buffers at both levels back to their causes. The
RTL and the locked testbench are those of release 1.0.1; the flow, the lane's
minimum input delays and the project's checks changed. This record holds the
release run, the before and after table against release 1.0.1 and what each
fix spent of setup. Runs are named as in ``runs.csv``; the fixes themselves
and their runs are in the hold record (``runs/hold_recovery.rst``).

What changed
------------

- The repairs before routing aim at 3 ps of hold, the first percentile of the
  difference between their estimate and extraction, where the lane kept 10 ps
  and the top 20 ps (design review H1). A hold repair on the routed database,
  with extracted parasitics and the same 3 ps, mends what routing takes under
  it, as a stage of its own (``flow/hold_eco.tcl``).
- At the top the repairs after the tree and after global routing buffer only
  the endpoints under the margin (``-hold_missed_only``,
  ``flow/repair_args.tcl``): laypnr otherwise pads endpoints that meet it,
  which had bought more than half of the top's buffers (H6).
- Once the tree is built, every scan chain is ordered by clock branch, leaf
  buffer and place, with the same flops, ends and synchronizer pairs
  (``flow/scan_reorder.tcl``, H2).
- The forwarded ``s_axis_aclk`` leaves no earlier than the latest ingress port
  register's clock, and the flow's repairs give each stream input the credit
  of the clock path it shares with the forwarded clock, measured on the
  database (``flow/port_hold_credit.tcl``, H3). The constraints that sign-off
  reads keep 889 ps and 0 ps at the pin.
- The lane's ``dq_`` and ``cfg_`` inputs count a minimum delay of 25 ps in
  both modes, in its constraints and in its sign-off configuration; ``make
  lane-budget`` holds it against the top's earliest flat arrival at FF.
- New checks: ``make hold-buffers`` (counts by class, with limits of 623 in
  the lane and 4,000 at the top), ``make hold-paths``, ``make hold-gap``,
  ``make lane-budget`` and ``make scan-top`` (every chain of the top's final
  netlist with the lanes'). The lane's equivalence check reads its final
  netlist.

Release sign-off (``release-5``)
--------------------------------

The first release run, ``release-4``, was a clean clone of 38a6ff9 with an
empty build folder, from 00:47:53 to 01:54:50. The lane gave the sign-off
figures of ``record-4`` and the top the final DEF of ``hold-7``; the lane
passed, every own check passed, and the top failed on one figure of its
record item:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 108.9, recorded as 96.471 (within 1.93)
   SIGNOFF FAIL pktz_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The recorded figure came from ``record-5``, which ran in a build folder that
held no sign-off run of the lane, so the lanes counted 0 mW in the top's total
(hold record, Record of ``hold-7``). ``record-6`` renewed it, and commit
068299a carries the new ``runs/signoff.csv`` and nothing else of the design.

``release-5`` is a clean clone of 068299a with an empty build folder, and was
not touched until it ended. Every step ran on that commit: the layouts of both
levels, the sign-off command on each with ``--release``, the
scan shift of both levels, the lane's equivalence on its final netlist, the
project's checks, the views and the slack table. It started at 02:31:19 and
ended at 03:37:49 with status 0, 1 h 6 min in all; CI on the same commit ran
beside it for its first 6 minutes. The verdicts:

.. code-block:: text

   SIGNOFF PASS pktz_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pktz_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks in the same run: SCAN PASS at both levels (three chains
of 869 flops in each lane; 33,545 flops in the 32 chains through the top's
ports, in 3 s), the lane's final netlist EQUIVALENT to its RTL, XCHECK PASS,
XTRAFFIC PASS, SLVT PASS (0% at both levels), FLAT PASS in both modes at SS and
FF (setup +129.9 ps and hold +28.7 ps at SS in ``func``, hold +1.2 ps at FF;
insertion 503.7, 509.9 and 518.7 ps; skew 25.8, 29.8 and 31.8 ps; boundary
hold +8.2 ps in ``func`` and +4.3 ps in ``shift`` at FF), PHASE PASS in RTL
and gates with the four selftests failing as they must, HOLD PASS at both
levels (220 and 2,018 against 623 and 4,000), BUDGET PASS (earliest lane input
56.8 ps after the lane's registers in ``func`` and 44.5 ps in ``shift``,
against 25 ps and a 10 ps margin) and HANDOFF PASS for the twelve stand-alone
constraint files. The routed hold repair found the lane above its margin
(worst 9.7 ps) and added 6 buffers at the top. The synthesized and final
netlists and the final DEFs of both levels are byte for byte those of
``release-4``, and the top's those of ``hold-7``; the slack table between the
line clocks is the same as ``release-4``'s.

Before and after
----------------

Release 1.0.1 is ``release-3``, whose figures ``rebuild-101`` gave again
from the same commit; release 1.1 is ``release-5``. Hold buffers come from
``make hold-buffers`` (``hold-0`` for release 1.0.1), placed cells from its
count (taps and fill left out), the other figures from the sign-off command's
reports of each run. The lane's routed utilization is the sign-off cell area
over its core area; the README's 70.3% for release 1.0 counted the tap cells
as well.

.. list-table:: Release 1.0.1 against release 1.1
   :header-rows: 1

   * - figure
     - lane, 1.0.1
     - lane, 1.1
     - top, 1.0.1
     - top, 1.1
   * - hold buffers
     - 1,246
     - 220
     - 11,329
     - 2,018
   * - of them at scan inputs
     - 933
     - 14
     - 5,523
     - 2
   * - at D of registers fed from input ports
     - 304
     - 187
     - 2,929
     - 1,380
   * - at buffer macro pins
     - 0
     - 0
     - 949
     - 122
   * - at register file macro pins
     - 0
     - 0
     - 74
     - 41
   * - at output ports
     - 0
     - 0
     - 73
     - 0
   * - at other registers
     - 4
     - 2
     - 1,023
     - 129
   * - at inputs of other cells
     - 5
     - 17
     - 758
     - 344
   * - placed cells (taps and fill left out)
     - 8,385
     - 7,366
     - 80,291
     - 71,644
   * - cell area
     - 1,582.3 um2
     - 1,506.2 um2
     - 10,969.2 um2
     - 10,243.2 um2
   * - routed utilization (cell area over core)
     - 69.9%
     - 66.5%
     -
     -
   * - wire length
     - 56,943 um
     - 64,214 um
     - 1,024,380 um
     - 1,048,600 um
   * - power on the workload at TT (the top's with its lanes)
     - 1.5627 mW
     - 1.5538 mW
     - 109.097 mW
     - 108.901 mW
   * - worst setup, SS
     - +120.1 ps
     - +102.6 ps
     - +99.0 ps
     - +111.4 ps
   * - worst hold, FF
     - +5.7 ps
     - +7.6 ps
     - +4.4 ps
     - +0.8 ps
   * - flat hold over the 1,256 boundary bits, FF, ``func`` / ``shift``
     - +38.3 ps (``func``, ``flat-3``)
     - +8.2 / +4.3 ps
     -
     -

The lane's wire grew by 12.8%: its chains now run by branch and leaf before
place, and a hop between leaves is longer than one between neighbours. Of
the 7,271 um, 6,131 um sit on nets that carry a scan hop (``wire-1``; Hold
buffers of the release layouts, section Setup and wire of the rebuilt lane).
The top's power moved little, since its lanes and memories carry most of it; the
lane's figure is one instance. The boundary hold fell from +38.3 to +4.3 ps as
the top's padding of the lane inputs went: the lane counts 25 ps of minimum
input delay, and the top now delivers 44.5 ps at the least (``make
lane-budget``).

Worst setup and hold of each mode and corner, with the path that sets it
(written by ``scripts/slack_table.py`` from the sign-off reports of
``rebuild-101`` and ``release-5``):

.. list-table:: Lane, worst setup and hold per mode and corner
   :header-rows: 1

   * - mode, corner, check
     - release 1.0.1 (``rebuild-101``)
     - release 1.1 (``release-5``)
   * - ``func``, SS, setup
     - +120.1 ps, ``lane_rst to u_clkrst.divider_count[1]$_DFF_P_/D``
     - +102.6 ps, ``lane_rst to u_clkrst.divider_count[1]$_DFF_P_/D``
   * - ``func``, SS, hold
     - +31.9 ps, ``u_infifo.g_entry[2].data[72]$_DFF_P_/QN to u_infifo.g_entry[3].data[72]$_DFF_P_/SI``
     - +49.7 ps, ``u_infifo.format_mod[0]$_DFF_P_/QN to u_infifo.format_mod[1]$_DFF_P_/SI``
   * - ``func``, TT, setup
     - +215.2 ps, ``lane_rst to u_clkrst.divider_count[1]$_DFF_P_/D``
     - +207.8 ps, ``lane_rst to u_clkrst.divider_count[1]$_DFF_P_/D``
   * - ``func``, TT, hold
     - +17.2 ps, ``u_infifo.g_entry[2].data[74]$_DFF_P_/QN to u_infifo.g_entry[0].data[74]$_DFF_P_/SI``
     - +30.1 ps, ``u_infifo.g_entry[9].data[25]$_DFF_P_/QN to u_infifo.g_entry[9].data[89]$_DFF_P_/SI``
   * - ``func``, FF, setup
     - +264.0 ps, ``lane_rst to u_clkrst.divider_count[1]$_DFF_P_/D``
     - +259.5 ps, ``lane_rst to u_clkrst.divider_count[1]$_DFF_P_/D``
   * - ``func``, FF, hold
     - +5.7 ps, ``u_infifo.g_entry[2].data[74]$_DFF_P_/QN to u_infifo.g_entry[0].data[74]$_DFF_P_/SI``
     - +14.8 ps, ``u_infifo.g_entry[9].data[25]$_DFF_P_/QN to u_infifo.g_entry[9].data[89]$_DFF_P_/SI``
   * - ``shift``, SS, setup
     - +5317.6 ps, ``scan_en to u_clkrst.release_count[1]$_DFFE_PP_/SE``
     - +5285.3 ps, ``scan_en to u_infifo.cap_idle$_DFF_P_/SE``
   * - ``shift``, SS, hold
     - +23.3 ps, ``scan_in[2] to u_clkrst.divider_count[1]$_DFF_P_/SI``
     - +25.8 ps, ``scan_in[1] to u_encap.encap_word[40]$_DFFE_PP_/SI``
   * - ``shift``, TT, setup
     - +5518.9 ps, ``scan_en to u_infifo.cap_credit$_DFF_P_/SE``
     - +5486.7 ps, ``scan_en to u_infifo.cap_idle$_DFF_P_/SE``
   * - ``shift``, TT, hold
     - +13.4 ps, ``scan_in[2] to u_clkrst.divider_count[1]$_DFF_P_/SI``
     - +13.1 ps, ``scan_in[1] to u_encap.encap_word[40]$_DFFE_PP_/SI``
   * - ``shift``, FF, setup
     - +5628.7 ps, ``scan_en to u_infifo.cap_credit$_DFF_P_/SE``
     - +5606.7 ps, ``scan_en to u_infifo.cap_idle$_DFF_P_/SE``
   * - ``shift``, FF, hold
     - +5.7 ps, ``u_infifo.g_entry[2].data[74]$_DFF_P_/QN to u_infifo.g_entry[0].data[74]$_DFF_P_/SI``
     - +7.6 ps, ``scan_in[1] to u_encap.encap_word[40]$_DFFE_PP_/SI``

.. list-table:: Top, worst setup and hold per mode and corner
   :header-rows: 1

   * - mode, corner, check
     - release 1.0.1 (``rebuild-101``)
     - release 1.1 (``release-5``)
   * - ``func``, SS, setup
     - +99.0 ps, ``u_sched.grant_group[0]$_DFF_P_/QN to u_cellbuf.macro_address[1]$_DFF_P_/D``
     - +111.4 ps, ``u_lane3/sym_label[14] to sym_label[110]``
   * - ``func``, SS, hold
     - +32.1 ps, ``u_dequeue.stage_word[1434]$_DFFE_PP_/QN to u_cellbuf.rd_data[277]$_DFF_P_/SI``
     - +28.8 ps, ``u_ingress.in_data[136]$_DFF_P_/QN to u_cellbuf.macro_write_data[136]$_DFF_P_/D``
   * - ``func``, TT, setup
     - +261.6 ps, ``u_lane5/sym_sof to sym_sof[5]``
     - +244.7 ps, ``u_lane4/sym_sof to sym_sof[4]``
   * - ``func``, TT, hold
     - +23.2 ps, ``u_dequeue.stage_word[1434]$_DFFE_PP_/QN to u_cellbuf.rd_data[277]$_DFF_P_/SI``
     - +15.2 ps, ``u_ingress.in_data[280]$_DFF_P_/QN to u_cellbuf.macro_write_data[280]$_DFF_P_/D``
   * - ``func``, FF, setup
     - +324.3 ps, ``u_lane3/sym_sof to sym_sof[3]``
     - +315.9 ps, ``u_lane4/sym_sof to sym_sof[4]``
   * - ``func``, FF, hold
     - +16.8 ps, ``u_cellbuf.macro_write_data[369]$_DFF_P_/QN to u_cellbuf.u_bank0_slice2.u_macro/wd_in[113]``
     - +1.1 ps, ``u_cellbuf.macro_write_data[293]$_DFF_P_/QN to u_cellbuf.u_bank0_slice2.u_macro/wd_in[37]``
   * - ``shift``, SS, setup
     - +4912.5 ps, ``scan_en to u_queue.commit_s_leaf[1]$_DFF_P_/SE``
     - +5070.6 ps, ``scan_en to u_dequeue.stage_word[1244]$_DFFE_PP_/SE``
   * - ``shift``, SS, hold
     - +15.9 ps, ``scan_in[1] to u_regs.leaf_limit[542]$_DFFE_PP_/SI``
     - +3.0 ps, ``ahb_hwdata[11] to u_regs.host_wdata[11]$_DFFE_PP_/D``
   * - ``shift``, TT, setup
     - +5251.8 ps, ``scan_en to u_queue.commit_s_leaf[1]$_DFF_P_/SE``
     - +5331.6 ps, ``scan_en to u_dequeue.stage_word[1244]$_DFFE_PP_/SE``
   * - ``shift``, TT, hold
     - +10.1 ps, ``scan_in[1] to u_regs.leaf_limit[542]$_DFFE_PP_/SI``
     - +3.2 ps, ``ahb_hwdata[11] to u_regs.host_wdata[11]$_DFFE_PP_/D``
   * - ``shift``, FF, setup
     - +5425.0 ps, ``scan_en to u_cellbuf.macro_write_data[398]$_DFF_P_/SE``
     - +5483.7 ps, ``scan_en to u_dequeue.stage_word[1244]$_DFFE_PP_/SE``
   * - ``shift``, FF, hold
     - +4.4 ps, ``scan_in[1] to u_regs.leaf_limit[542]$_DFFE_PP_/SI``
     - +0.8 ps, ``s_axis_tdata[176] to u_ingress.in_data[176]$_DFF_P_/D``

Setup spent by each fix
-----------------------

Release 1.1 spends no setup for hold: the lane's worst setup at SS fell from
+120.1 ps to +102.6 ps and the top's rose from +99.0 ps to +111.4 ps, both
above the +50 ps that the work may spend. The steps that were measured with
the sign-off command:

.. list-table::
   :header-rows: 1

   * - step
     - lane setup, SS
     - top setup, SS
   * - release 1.0.1 (``release-3``)
     - +120.1 ps
     - +99.0 ps
   * - margins of 3 ps, routed repair, chains in tree order, forwarded clock
       and stream credit, lane input minimum of 25 ps (``hold-5``)
     - +102.6 ps (-17.5 ps)
     - +93.3 ps (-5.7 ps)
   * - the top's repairs without padding (``hold-7``)
     - unchanged
     - +111.4 ps (+18.1 ps)

``hold-1`` to ``hold-4`` were read with the flow's own timing and counted
buffers; their setup was not read with the sign-off command, so the share of
each fix inside ``hold-5`` is not known. The lane's setup path at SS is the
same in both releases (``lane_rst`` to ``u_clkrst.divider_count[1]``), with
17.5 ps less slack on the rebuilt layout. The hold record (Hold buffers of
the release layouts, section Setup and wire of the rebuilt lane) traces it to
the hold buffers on ``lane_rst`` and to the flop's setup check once its scan
input is no longer constant (``lane-trace-1``). The top's worst setup moved from
a register path (``u_sched.grant_group[0]`` to ``u_cellbuf.macro_address[1]``,
+99.0 ps) to an output port (``u_lane3/sym_label[14]`` to ``sym_label[110]``,
+111.4 ps); its worst register path is now +130.2 ps
(``u_dequeue.qtr_toggle`` to ``u_cellbuf.read_bank``).

Hand-off
--------

``make views`` in ``release-5`` wrote the hand-off views of both levels, and
every stand-alone constraint file passed its check against the committed
constraints (``HANDOFF PASS`` for the twelve files). The integration notes
take their port figures, the lane input budget (44.5 ps at the least, flat at
FF, against 25 ps) and the slack tables between the line clocks from this run,
and the layout pictures of the README and the documents were drawn again
from its final DEFs (``make pictures``).

Open
----

- The top's hold at sign-off has +0.8 ps in hand at FF in ``shift`` and
  +1.1 ps in ``func``; the routed repair's margin of 3 ps on the flow's
  extraction left that much on the sign-off command's.
- 1,380 of the top's 2,018 buffers end at the ingress port registers. In
  ``shift`` the stream inputs count from a register near the mean
  ``scan_clk`` arrival, where sign-off gives no reconvergence credit, so the
  flow buys them for sign-off's reading.
- The memories' clock pins were not moved (design review H7), and the lane's
  repairs still pad endpoints that meet their margin.
- The items of release 1.0.1 stay open: the ten-word FIFO build, the lane's
  ``clk_half`` insertion (252.6 ps, ``lane-ins-1``), the boundary registers'
  own trunk tap (design review D2) and the seven surviving mutants.
