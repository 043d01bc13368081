run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
synth-1,pktz_lane,synthesis,,,,,,,first_synthesis.rst
synth-1,pktz_top,synthesis,,,,,,,first_synthesis.rst
place-1,pktz_lane,detailed placement,207,0,20,,,,placement.rst
place-1,pktz_top,detailed placement,-171,-3454,22,,,,placement.rst
place-2,pktz_top,detailed placement,28,0,22,,,,placement.rst
lane-route,pktz_lane,GDS and whole sign-off,213,0,-50,0,0,1565.5,lane_route.rst
lane-signoff,pktz_lane,GDS and whole sign-off,139,0,8,0,0,1602.5,lane_signoff.rst
mut-1,pktz_top,mutants,,,,,,,mutants.rst
mut-lane-1,pktz_lane,mutants,,,,,,,mutants.rst
top-cts-1,pktz_top,clock tree (trial),-26.3,-700,9.5,,,,top_clock_tree.rst
top-cts-2,pktz_top,clock tree (trial),33.9,0,15.0,,,,top_clock_tree.rst
top-cts-4,pktz_top,clock tree (trial),14.1,0,15.0,,,,top_clock_tree.rst
top-cts-5,pktz_top,clock tree (trial),30.8,0,15.0,,,,top_clock_tree.rst
top-cts-6,pktz_top,clock tree (trial),1.6,0,-221.7,,,,top_clock_tree.rst
top-grt-1,pktz_top,global route (trial),34.3,0,15.0,0,,,top_route.rst
top-grt-2,pktz_top,global route (trial),18.9,0,15.0,0,,,top_route.rst
top-route-1,pktz_top,GDS,-35.5,-35.5,5.9,0,0,10955,top_route.rst
top-route-2,pktz_top,GDS,36.3,0,3.3,0,0,11046,top_route.rst
top-route-3,pktz_top,GDS,-37.9,-37.9,5.7,0,0,10962,top_route.rst
top-route-4,pktz_top,GDS,72.8,0,7.1,0,0,10789,top_route.rst
lane-signoff-2,pktz_lane,whole sign-off (recorded),139,0,8,0,0,1602.5,lane_signoff.rst
top-signoff-1,pktz_top,whole sign-off (stopped),,,-421,0,,10789,top_signoff.rst
lane-route-2,pktz_lane,GDS and layout checks,132.1,0,8.6,0,0,1571.7,freeze.rst
lane-signoff-3,pktz_lane,whole sign-off,132.1,0,8.6,0,0,1571.7,freeze.rst
lane-gatesim-1,pktz_lane,gate simulation,,,,,,,freeze.rst
top-route-5,pktz_top,GDS and layout checks (stopped in the audit),100.1,0,-461.7,0,,,freeze.rst
top-signoff-2,pktz_top,whole sign-off,100.1,0,-461.7,0,,,freeze.rst
flat-1,both,flat timing,99.8,0,8.6,,,,freeze.rst
phase-1,both,divider phase check,,,,,,,freeze.rst
fifo10-1,pktz_top,bench at 10 FIFO words,,,,,,,freeze.rst
mut-2,pktz_top,mutants,,,,,,,freeze.rst
gds-repeat-1,pktz_lane,GDS twice from one netlist,,,,,,,freeze.rst
lane-clk-F,pktz_lane,clock tree by script (trial),120,0,5.7,0,0,,closure.rst
top-clk-13,pktz_top,clock structure by script (trial),42.2,0,3.8,0,0,,closure.rst
top-grid-1,pktz_top,grid from the drop map (trial),,,,0,,,closure.rst
top-place-r2,pktz_top,placement with lane port regions,-2.3,-2.3,20.9,,,,closure.rst
top-c1,pktz_top,GDS and layout and timing checks,95.5,0,11.0,0,,10865.2,closure.rst
flat-2,both,flat timing,92.4,0,5.7,,,,closure.rst
phase-2,both,divider phase check,,,,,,,closure.rst
release-1,pktz_lane,make signoff from a clean checkout,120.1,0,5.7,0,0,1582.3,closure.rst
release-1,pktz_top,make signoff from a clean checkout,95.5,0,11.0,0,0,10865.2,closure.rst
lane-clk-C,pktz_lane,clock tree by script (trial),139,0,6.3,0,0,,closure.rst
top-clk-3,pktz_top,clock structure (trial) root cells held after legalization,-0.9,,15.0,0,,,closure.rst
top-clk-4,pktz_top,clock structure (trial) no buffer after the mux,-13.5,,14.9,0,,,closure.rst
top-clk-6,pktz_top,clock structure (trial) routed and extracted,53.6,0,10.5,0,0,,closure.rst
top-clk-7,pktz_top,clock structure (trial) routed and extracted,,,,0,0,,closure.rst
release-1-top2,pktz_top,sign-off repeated with the new pending list (stopped),,,,,,,closure.rst
bench-e1,pktz_top,bench before and after the deficit fix from random starts,,,,,,,release.rst
top-e1,pktz_top,rebuilt after the deficit fix: GDS and timing and gate simulation checks,95.1,0,4.4,0,,10969.1,release.rst
top-e1-cts24,pktz_top,clock tree and global route (trial) 24 sinks a leaf; flow estimates,82.6,,20.0,0,,,release.rst
top-e1b,pktz_top,GDS and timing checks with slew repair after the hold repair,99.0,0,4.4,0,,10969.2,release.rst
top-e1b-power,pktz_top,power check alone with the lane's whole run beside it (record),,,,,,,release.rst
record-probe-1,pktz_lane,size and record checks with a record row changed after the start (fails as it must),,,,,,,release.rst
release-2,pktz_lane,make signoff from a clean checkout with the release bars,120.1,0,5.7,0,0,1582.3,release.rst
release-2,pktz_top,make signoff from a clean checkout with the release bars,99.0,0,4.4,0,0,10969.2,release.rst
flat-3,both,flat timing on the release-2 layouts,99.2,0,5.7,,,,release.rst
phase-3,both,divider phase check on the release-2 netlists,,,,,,,release.rst
bench-r3,pktz_top,bench with every memory entry drawn on its own: workload at seeds 1 to 30 on the RTL before 7859f85 and on the design,,,,,,,release_101.rst
xtraffic-3,pktz_top,four-state traffic with unknown bytes beyond tkeep on the design and on a FIFO that keeps them,,,,,,,release_101.rst
bench-m3,both,bench builds on the design and on copies with surviving mutants or bad inputs,,,,,,,mutants.rst
mutsta-3,pktz_top,timing of mutants 16 and 23: synthesized netlist and release layout edited and flow runs,,,,,,,mutants.rst
record-3,both,record of bench coverage and mutants (make record),,,,,,,release_101.rst
release-3,pktz_lane,make signoff from a clean clone of 341f5d3 with the release bars (release 1.0.1),120.1,0,5.7,0,0,1582.3,release_101.rst
release-3,pktz_top,make signoff from a clean clone of 341f5d3 with the release bars (release 1.0.1),99.0,0,4.4,0,0,10969.2,release_101.rst
hold-0,both,hold buffers of the release layouts rebuilt from 341f5d3 (make hold-buffers),,,,,,,hold_recovery.rst
hold-paths-0,both,worst hold paths at FF with the hold buffers taken out (make hold-paths); sign-off probe of the top's slack,,,,,,,hold_recovery.rst
scan-top-1,pktz_top,scan shift of the top's final netlist with the lanes' (make scan-top) and two broken copies,,,,,,,hold_recovery.rst
hold-gap-1,both,hold slack at FF on the repair's estimate at global route against the final extraction by class (make hold-gap); release lane and the top of hold-2,,,,,,,hold_recovery.rst
hold-1,pktz_top,forwarded clock no earlier than the latest ingress register and the stream inputs' credit in the repairs; margin 20 ps,,,,,,,hold_recovery.rst
hold-2,pktz_top,credit also on inputs that count from a register's clock pin; margin 20 ps,,,,,,,hold_recovery.rst
hold-3,both,repair margins 3 ps; sign-off probe: one top scan input short by 7.5 ps at FF in shift,,,,,,,hold_recovery.rst
budget-1,both,earliest flat arrival at the lane inputs at FF on the views of hold-3 (make lane-budget),,,,,,,hold_recovery.rst
hold-4,both,lane minimum input delay 25 ps; credit on the stream inputs only,,,,,,,hold_recovery.rst
hold-5,pktz_lane,scan chains in tree order after the tree; hold repair on the routed database; signoff --only slack and electrical,102.6,0,7.6,,,,hold_recovery.rst
hold-5,pktz_top,scan chains in tree order after the tree; hold repair on the routed database; signoff --only slack and electrical,93.3,0,3.2,,,,hold_recovery.rst
hold-6,both,as hold-5 with repair margins 0 ps,,,,,,,hold_recovery.rst
hold-gap-2,both,make hold-gap on the layouts of hold-5,,,,,,,hold_recovery.rst
record-4,both,make record on the layouts of hold-5 (whole sign-off without the release bars; SIGNOFF PASS at both levels),,,,,,,hold_recovery.rst
stopped-1,both,make signoff from a clean clone of ff12518; stopped during the top's sign-off once hold-7 replaced the flow; lane SIGNOFF PASS with the release bars (lock not compared: no lock folder beside that clone),,,,,,,hold_recovery.rst
hold-paths-1,pktz_top,make hold-paths on the top of stopped-1 and two probe scripts (AHB write data registers; memory clock pins),,,,,,,hold_recovery.rst
hold-7,pktz_top,repairs after the tree and global routing without padding (-hold_missed_only); lane of stopped-1; signoff --only slack and electrical,111.4,0,0.8,,,,hold_recovery.rst
flat-4,both,make flat-timing on hold-7 with the lane of stopped-1,,,,,,,hold_recovery.rst
budget-2,both,make lane-budget on the views of hold-7,,,,,,,hold_recovery.rst
scan-top-2,pktz_top,make scan-top on hold-7,,,,,,,hold_recovery.rst
hold-gap-3,both,make hold-gap on hold-7 with the lane of stopped-1,,,,,,,hold_recovery.rst
record-5,pktz_top,signoff --record on the top of hold-7 (all items passed but levels: no lane run in that build folder); then the lane's --record (SIGNOFF PASS) and the top's --only levels (pass),111.4,0,0.8,,,10243.2,hold_recovery.rst
rebuild-101,both,layouts of 341f5d3 (release 1.0.1) rebuilt at eight threads (hold buffers as hold-0); signoff --only slack and electrical on each,,,,,,,hold_recovery.rst
lane-ins-1,pktz_lane,mean of early and late clock arrivals at SS from the lane pin to its registers on the sign-off extraction (probe script; gives lane-clk-F's figures on rebuild-101),,,,,,,hold_recovery.rst
release-4,both,make signoff from a clean clone of 38a6ff9 with the release bars; lane SIGNOFF PASS; top SIGNOFF FAIL on record alone (power 108.9 mW against the 96.471 mW of record-5); every own check passed,111.4,0,0.8,,,10243.2,release_11.rst
record-6,both,make record RECORD_CHECKS=power on the layouts of hold-7 with the lane's run in the folder (lane 1.5538 mW; top 108.901 mW),,,,,,,hold_recovery.rst
release-5,pktz_lane,make signoff from a clean clone of 068299a with the release bars (release 1.1),102.6,0,7.6,0,0,1506.2,release_11.rst
release-5,pktz_top,make signoff from a clean clone of 068299a with the release bars (release 1.1),111.4,0,0.8,0,0,10243.2,release_11.rst
views-1,both,make THREADS=8 final-lane views-lane final-top views from synthesis on 626fe7b (release 1.1's sources); every view and final DEF and netlist equal to release-5's byte for byte; GDS equal but for date stamps,,,,,,,handoff_views.rst
rebuilt-1,both,signoff --only rebuilt on the views of views-1 with views/ as renewed from them: PASS 10 of 10 at each level,,,,,,,handoff_views.rst
rebuilt-bad-1,both,signoff --only rebuilt on edited kept views: FAIL on a moved LEF pin / a 2% Liberty arc / an SDC period / a top SDC header / a missing built Liberty; PASS on 0.35 ps and 1.95 ps (0.53%) Liberty edits,,,,,,,handoff_views.rst
renew-1,both,make renew-views RUN=renew-1 with the lane LEF deleted from the views-1 build: lane and top slow sessions and their constraints rewritten and copied in 23 s; the 20 kept views unchanged,,,,,,,handoff_views.rst
lane-views-1,pktz_lane,signoff run --release -j 4 on the views-1 build with the kept views: SIGNOFF PASS (29 passed; rebuilt 10 of 10),102.6,0,7.6,,,1506.2,handoff_views.rst
corr-1,both,make hold-correlation on the routed databases of release-5 (before and after the routed repair) against release-5's sign-off tables at FF; worst gap -10.0 ps at the top (ingress registers in shift) and -5.1 ps in the lane (scan inputs),,,,,,,hold_recovery.rst
hold-paths-2,both,make hold-paths on the final databases of release-5 with the class of the AHB write data registers (56 D pins; worst +1.0 ps in shift and +46.6 ps in func at FF),,,,,,,hold_recovery.rst
memclk-1,pktz_top,make memory-inputs on release-5's sign-off run of the top (func at FF; memory clock pins 228.6 to 237.9 ps and the registers behind their other inputs 221.4 to 236.0 ps),,,,,,,hold_recovery.rst
lane-trace-1,pktz_lane,make path-trace on lane_rst to u_clkrst.divider_count[1] at SS in the sign-off runs of rebuild-101 and release-5 (+120.1 and +102.6 ps; +120.8 ps on the falling edge in rebuild-101),,,,,,,hold_recovery.rst
wire-1,pktz_lane,make wire-classes on the lane layouts of rebuild-101 and release-5 (56943 and 64214 um; nets that carry a scan hop +6131 um),,,,,,,hold_recovery.rst
corr-2,both,make hold-correlation CORR_REREAD=1 on the layouts and tables of corr-1: constraints read again after the extraction; worst gap -5.9 ps at the top (ingress registers in shift) and -5.1 ps in the lane (scan inputs),,,,,,,hold_recovery.rst
lane-ins-2,pktz_lane,make lane-insertion on the lane sign-off run of release-5 (clk_line 250.5 / clk_half 252.6 / clk_qtr 249.9 ps; INSERTION FAIL over 250 ps),,,,,,,lane_clock.rst
lane-opt-1,pktz_lane,scripts/lane_tree_options.tcl on release-5's global routing database with placement estimates: gate buffers removed; divider gate cloned; entry gates from the line root (FIFO 231.2 to 311.1 ps against 253.7; no option lowers every branch),,,,,,,lane_clock.rst
lane-opt-2,pktz_lane,scripts/lane_tree_options.tcl on release-5's sign-off extraction: FIFO leaf sizes (best as built 250.8 ps); clk_line and clk_half stage and leaf sizes (clk_half at best 249.7 ps),,,,,,,lane_clock.rst
lane-clk-1,pktz_lane,lane repairs after the tree and global routing with -hold_missed_only; make final-lane and signoff run -j 4 (so_lane1: SIGNOFF PASS; 161 hold buffers),102.3,0,3.0,,0,1497.5,lane_clock.rst
lane-ins-3,pktz_lane,make lane-insertion on lane-clk-1 (251.0 / 253.9 / 250.5 ps; INSERTION FAIL over 250 ps and with LANE_INSERTION_LIMIT_PS=240),,,,,,,lane_clock.rst
flat-lane1,both,make flat-timing with release-5's top and lane-clk-1's lane (FLAT PASS in both modes at SS and FF; boundary hold at FF +8.5 ps func and +4.5 ps shift),,,,,,,lane_clock.rst
lane-opt-3,pktz_lane,scripts/lane_tree_options.tcl OPTIONS_VARIANT=mux_copy on release-5's global routing database: a copy of the scan clock mux drives the root buffer (FIFO 253.7 to 246.7 ps; clk_half 257.4 to 247.0; clk_line 260.5 to 250.1),,,,,,,lane_clock.rst
lane-clk-2,pktz_lane,lane-clk-1 with the mux copy; make final-lane and signoff run -j 4 (so_lane2: SIGNOFF FAIL; the copy's net had the cell's name and the netlist reader refused the netlist),98.5,0,11.9,,,1499.1,lane_clock.rst
lane-clk-3,pktz_lane,lane-clk-2 with the copy's net renamed and the clk_half stage aimed 4 ps ahead of the FIFO; make final-lane and signoff run -j 4 (so_lane3: SIGNOFF PASS; 178 hold buffers),98.4,0,10.7,,0,1499.2,lane_clock.rst
lane-ins-4,pktz_lane,make lane-insertion on lane-clk-3 (240.6 / 244.6 / 242.2 ps; INSERTION PASS at 250 ps and INSERTION FAIL with LANE_INSERTION_LIMIT_PS=240),,,,,,,lane_clock.rst
flat-lane3,both,make flat-timing with release-5's top and lane-clk-3's lane (FLAT PASS in both modes at SS and FF; boundary hold at FF +6.7 ps func and +3.2 ps shift),,,,,,,lane_clock.rst
mem-probe-1,pktz_top,make memory-clock (scripts/memory_clock.tcl) on the layout of release-5 at SS and FF with the flow's extraction,,,,,,,hold_recovery.rst
mem-try1,pktz_top,clock tree trial: memory leaves hung higher until 20 ps before their registers at FF after the scan chain order; 1017 hold endpoints and 3706 buffers after the tree; macro pin check failed,,,,,,,hold_recovery.rst
mem-try2,pktz_top,clock tree trial: memory leaves moved beside the buffer that they hang on; 763 hold endpoints and 2939 buffers; macro pin check failed,,,,,,,hold_recovery.rst
mem-try3,pktz_top,clock tree trial: memory leaves hung up to four levels higher until 20 ps before their registers at FF; 928 hold endpoints and 3487 buffers; macro pin check failed,,,,,,,hold_recovery.rst
mem-try4,pktz_top,clock tree trial: memory leaves one level higher where under 20 ps at FF; 485 hold endpoints and 1630 buffers; check with a 5 ps floor failed on the queue tables,,,,,,,hold_recovery.rst
mem-try5,pktz_top,clock tree trial: as mem-try4 with a second and third level while under 5 ps; 526 hold endpoints and 1686 buffers; two buffer macros back behind their registers,,,,,,,hold_recovery.rst
mem-try6,pktz_top,clock tree trial: as mem-try5 with the moved leaves resized to BUFx4; 537 hold endpoints and 1691 buffers; check failed,,,,,,,hold_recovery.rst
mem-check-1,pktz_top,the memory clock check of mem-1's flow on the tree of release-5 (leaf move left out): failed on all eight buffer macros (-9.9 ps at FF),,,,,,,hold_recovery.rst
mem-1,pktz_top,both levels rebuilt from synthesis at four threads; top memory leaves one level higher where under 20 ps at FF; signoff --only slack on the top (so_mem1); 1769 hold buffers at the top (27 at memory pins),105.6,0,1.8,,,,hold_recovery.rst
mem-probe-2,pktz_top,make memory-clock on mem-1 with the flow's extraction,,,,,,,hold_recovery.rst
mem-probe-3,pktz_top,scripts/memory_clock.tcl on the final DEF and extraction of so_mem1 (mem-1),,,,,,,hold_recovery.rst
mem-2,pktz_top,top rebuilt from the tree with the flow of 10d2bbc (the same final DEF as mem-1); signoff --only slack clocks electrical macros (so_mem2); all passed,105.6,0,1.8,,,,hold_recovery.rst
flat-5,both,make flat-timing on so_mem2 with the lane's signoff --only slack run (so_mem_lane: +102.6 / +7.6 ps); passed in both modes at SS and FF,,,,,,,hold_recovery.rst
d2-1,both,make flat-timing with the boundary by lane on the sign-off netlists and parasitics of release-5,129.9,0,1.2,,,,boundary_clock.rst
d2-2,both,make flat-timing func FF on release-5 with BOUNDARY_HOLD_LIMIT_PS=10 (the per-lane check seen failing on lanes 0 and 3),,,,,,,boundary_clock.rst
d2-3,both,flat func FF session of d2-1 with clk_qtr on the top's and lane 0's divider gates (generated clock source trial),,,,,,,boundary_clock.rst
d2-4,pktz_top,make final-top with a clk_qtr gate per lane from its trunk taps and the routed hold margin at 3 ps; lane of release-5; signoff --only slack (hold -3.1 ps shift FF),90.5,0,-3.1,,,,boundary_clock.rst
d2-5,pktz_top,clock tree with the lanes' port clock muxes off the root while the tree is built; stopped in the repair after the tree,,,,,,,boundary_clock.rst
d2-6,pktz_top,d2-4 with the routed hold margin at 6 ps; signoff --only slack sdc constrained exceptions clocks,90.5,0,1.4,,,,boundary_clock.rst
d2-6,both,make flat-timing on the extraction of d2-6 with the lane of release-5,86.5,0,3.2,,,,boundary_clock.rst
d2-7,pktz_top,d2-6 with each lane's port clock mux and gate placed at its tap before the tree; signoff --only slack,71.4,0,4.0,,,,boundary_clock.rst
d2-7,both,make flat-timing on the extraction of d2-7 with the lane of release-5,67.4,0,4.7,,,,boundary_clock.rst
lane-int-1,pktz_lane,make THREADS=8 final-lane views-lane from synthesis on the merged flow (lane clock tree with the mux copy; repairs without padding; routed repair at 6 ps with the constraints read again: nothing to repair) and a whole sign-off without the release bars: 28 passed; rebuilt failed (views not yet renewed),98.4,0,10.7,0,,1499.2,release_12.rst
int-1,pktz_top,make THREADS=8 final-top from synthesis with the clk_qtr gate per lane and the memory pins moved; signoff --only slack electrical macros (so12_top): slew failed at lane 7's port clock mux select (0.322 ns at SS); 2411 hold buffers,,,,,,,release_12.rst
int-2,pktz_top,int-1 with each lane mux's select inverter placed beside the mux; signoff --only slack electrical macros (so12b_top): all passed; 2162 hold buffers,114.4,0,4.2,,,,release_12.rst
flat-6,both,make flat-timing lane-insertion clock-cells on int-2 (so12b_top) and lane-int-1: FLAT PASS in both modes at SS and FF; boundary hold at FF +34.4 ps func and +30.9 ps shift; lane insertion 240.6 / 244.6 / 242.2 ps; clock cells lane 136 and top 723,,,4.1,,,,release_12.rst
budget-3,both,make lane-budget ratio-slack on the views of int-2: BUDGET PASS (earliest lane input 47.1 ps after the lane's registers in func and 38.7 ps in shift),,,,,,,release_12.rst
x1,pktz_top,make THREADS=4 views-lane eco-top on the merged flow without the per-lane clock gates (memory pins moved; new lane): 2420 hold buffers from the repair after the tree and 81 after global routing,,,,,,,release_12.rst
x2,pktz_top,make THREADS=4 eco-top on the merged flow without the select inverter placement and on release-5's lane views: 2234 hold buffers from the repair after the tree and 151 after global routing,,,,,,,release_12.rst
record-7,both,make record RECORD_CHECKS=bench size placement routing power timing on lane-int-1 and int-2,,,,,,,release_12.rst
hold-db1,pktz_top,make THREADS=8 final-lane views-lane final-top on a copy with the HB delay cells freed for the whole repair after the tree and after global routing and for the routed repair; signoff --only slack electrical macros: slew failed at the lane clock muxes' select and gates' SE (0.81 ns at SS behind an HB1xp67 that setup repair put on test_mode); 995 hold buffers,96.7,0,3.6,,,,release_12.rst
hold-db2,pktz_top,hold-db1 with the delay cells freed for hold repair alone in a call of its own after setup repair; signoff --only slack electrical macros: all passed; 1097 hold buffers (93 HB1 305 HB2 385 HB3 125 HB4 141 BUFx2 48 BUFx4),95.6,0,5.3,,,,release_12.rst
int-3,pktz_top,make THREADS=8 final-lane views-lane final-top on the main checkout with the delay cells: both final DEFs byte for byte those of lane-int-1 and hold-db2; signoff --only slack electrical macros (so12c_top): all passed; lane signoff --only slack (so12c_lane) +98.4 / +10.7 ps; top views renewed (make renew-views RUN=int-3); 1097 hold buffers,95.6,0,5.3,,,,release_12.rst
drc-int3,pktz_top,signoff --only drc lvs antenna on int-3 (the first layout with HB delay cells): drc passed (3 of 3 in 1009 s) and lvs passed (7 of 7); antenna not applicable (the kit has no antenna rules),,,,,0,,release_12.rst
flat-7,both,make checks on int-3 (so12c_top) and lane-int-1 (so12c_lane): every check passed; boundary hold at FF +36.2 ps func and +25.9 ps shift; lane insertion 240.6 / 244.6 / 242.2 ps; lane budget 46.9 ps func and 36.3 ps shift; clock cells lane 136 and top 723; make ratio-slack and make pictures on the same build,,,25.9,,,,release_12.rst
lane-whole-3,pktz_lane,signoff run signoff/pktz_lane.toml -j 8 on lane-int-1 in the build of int-3 (the lane run that the top's power and levels items read): SIGNOFF PASS with 29 passed and rebuilt among them; 4 min 25 s,98.4,0,10.7,,0,1499.2,release_12.rst
record-8,both,make record RECORD_CHECKS=bench size placement routing power timing on lane-int-1 and int-3 with the lane's whole run (lane-whole-3) in the build: top cell area 10260.9 um2 and power 109.101 mW with its lanes; lane figures unchanged; 20 min 33 s,95.6,0,5.3,,,10260.9,release_12.rst
release-6,both,make signoff from a clean clone of da18ac5 beside the lock into an empty build folder untouched until it ended (--release): SIGNOFF PASS pktz_lane (29 passed) and SIGNOFF PASS pktz_top (31 passed) with lock and rebuilt among them; every own check passed; final DEFs and views byte for byte those of int-3; 40 min 53 s,95.6,0,5.3,,0,10260.9,release_12.rst
stopped-2,both,make signoff from a clean clone of 8630e30 (the first release commit for 1.2): cut off by a machine restart after the lane had passed (SIGNOFF PASS with 29 passed) and the top had passed power routing and macros; decided nothing and its folder was lost,,,,,,,release_12.rst
hold-db3,pktz_top,hold-db1 with each stream input's port buffer made an HB4xp67 delay cell before the tree: stopped in the tree step at s_axis_tdata[464] which has no port buffer; not taken further since hold-db2 met the target,,,,,,,release_12.rst
refactor-1,both,make THREADS=8 final-lane views-lane final-top after the routed repair and make hold-correlation came to share one procedure for reading the constraints again (flow/shift_mode.tcl): both final DEFs and netlists byte for byte those of release-6; make hold-buffers 178 and 1097,,,,,,,release_12.rst
corr-3,both,make hold-correlation on refactor-1 with release-6's sign-off tables (constraints read again as the repair reads them): worst gap -5.0 ps at the top (other registers) and -3.4 ps in the lane (scan inputs); every gap within the 6 ps margin; CORR_REREAD=2 stopped each session with CORR FAIL,,,,,,,hold_recovery.rst
ports-1,pktz_top,make port-tests and make port-throughput on the release 1.2 RTL (2f91581): every case of P1 to P6 fails in both FIFO builds (power-up at 3 of 40 starts; overload 0.40 to 0.75 Gb/s); the 64- to 1536-byte overload variant passes at 35.96 to 35.99 Gb/s,,,,,,,release_13.rst
tput-1,pktz_top,make port-throughput on the release 1.2 RTL: two 4-lane groups with 16- to 24-cell packets 35.07 to 35.45 Gb/s; 1- to 4-cell packets 28.63 to 29.98 Gb/s; a visit a 64-byte packet 30.66 to 30.68 Gb/s,,,,,,,release_13.rst
mut-ci-1,pktz_top,signoff --only lock design bench coverage mutants on the P1 to P6 mends without P7 and R6: mutants 24 of 30 over all modules (survivors 2 4 5 16 23 24) and 19 of 20 in control,,,,,,,mutants.rst
pf-cts-1,pktz_top,make final-top on the P1 to P6 mends: stopped in the tree step at the macro pin check (bank 0 slice 2 at -2.3 ps at FF with its leaf one level up),,,,,,,release_13.rst
pf-cts-2,pktz_top,pf-cts-1 with a second level for a memory behind its floor: routed; signoff --only slack electrical macros crossings passed; setup +103.9 ps at SS and hold +3.7 ps at FF,103.9,0,3.7,,,,release_13.rst
pf-cts-3,pktz_top,pf-cts-2 with the P7 mend: stopped at the macro pin check; the second level made six memories 3 to 9 ps later (queue tables down to -26.4 ps at FF),,,,,,,release_13.rst
int-4,pktz_top,pf-cts-3 with the memory net chosen by arrival: routed; bank 0 slice 0 from -2.8 to 22.1 ps at FF; signoff --only slack electrical macros crossings corners passed; setup +118.0 ps and hold +4.1 ps,118.0,0,4.1,,,,release_13.rst
ports-2,pktz_top,make port-tests on the mended RTL: 196 of 196 runs pass; busy-group cases at seeds 1 to 30 in both builds 312 of 312; make bench 60 of 60; make xcheck and make xtraffic pass,,,,,,,release_13.rst
mut-probe-1,pktz_top,survivors 4 24 29 on RTL copies: port tests fail on 4 (busy_4 and narrowed_4_4to2) and 29 (fairness and every throughput case) and pass on 24; make bench at seeds 1 to 3 passes on 4 and 24,,,,,,,mutants.rst
mut-ci-2,pktz_top,signoff --only lock design bench coverage mutants on the release 1.3 RTL: mutants 23 of 30 over all modules (survivors 2 4 5 16 23 24 29) and 19 of 20 in control,,,,,,,mutants.rst
fifo10-2,pktz_top,make bench-fifo10 on the release 1.3 RTL: 35.70 Gb/s at seeds 1 to 5; make bench 60 of 60 at 36.00 Gb/s,,,,,,,release_13.rst
int-5,pktz_top,int-4 with R6 (walker ready on its link read): signoff --only slack electrical macros crossings corners: electrical failed on test_mode (a BUFx2 driving the lane clock muxes and gates at 0.46 ns in shift at WC; 29 pins); setup +117.3 ps and hold +4.0 ps,117.3,0,4.0,,,,release_13.rst
int-6,pktz_top,int-5 with a slew repair on test_mode after global routing: signoff --only slack electrical macros crossings corners passed; setup +121.4 ps and hold +4.9 ps; scan entry at the lanes hold +31.9 ps at BC,121.4,0,4.9,,,,release_13.rst
tput-2,pktz_top,make port-throughput on the release 1.3 RTL with the check that passes a lane at its target: 16- to 24-cell packets 35.99 to 36.00 Gb/s (35.70 to 35.79 at 10 words); 1- to 4-cell packets 33.82 to 34.02 Gb/s; a visit a 64-byte packet 34.99 Gb/s,,,,,,,release_13.rst
views-4,both,make views and make renew-views RUN=int-6: lane views byte for byte unchanged; top views and the shift views of both levels renewed,,,,,,,release_13.rst
lane-whole-4,pktz_lane,signoff run signoff/pktz_lane.toml -j 8 on the lane of int-6 (netlist and layout unchanged): every item passed but record (bench_lane_mixed_gbps 33.81 against the 30.37 recorded),98.4,0,10.7,,0,1499.2,release_13.rst
pf-checks,both,make scan-lane scan-top equiv-lane and make checks on int-6 (signoff folders int6 and lane-whole-4): every check passed; scan-top 12765 top flops; boundary hold at FF +36.7 ps func and +31.6 ps shift; top hold buffers 1075 in 71873 placed cells; lane budget 43.9 and 35.6 ps,,,31.6,,,,release_13.rst
record-9,both,make record RECORD_CHECKS=bench size placement routing power timing on int-6 with lane-whole-4 in the build: top setup +121.4 ps and hold +4.9 ps; cell area 10357 um2; power 108.98 mW at TT with its lanes; 58917 synthesized cells; lane power 1.5588 mW; the top's timing audits took about 30 min,121.4,0,4.9,,,10357,release_13.rst
ci-13a,both,.ci/run from a clean clone of 1331719 with an empty home: failed in make early (no rule to make the lane's 6_final.odb for its shift views); fixed in 25f4f93,,,,,,,release_13.rst
stopped-3,both,make signoff from a clean clone of 1331719: stopped by hand after the CI failure; a sign-off process of it outlived the stop,,,,,,,release_13.rst
release-7,both,make signoff from a clean clone of 25f4f93 (--release): SIGNOFF PASS pktz_lane (29 passed); pktz_top SIGNOFF ERROR because the out folder held a report that a process of stopped-3 wrote after the folder was made anew; scan at both levels port tests equiv and four-state checks passed; decided nothing for the top,,,,,,,release_13.rst
ci-13b,both,.ci/run from a clean clone of 25f4f93 with an empty home: passed in 7 min 20 s (top mutants open as listed),,,,,,,release_13.rst
release-8,both,make signoff from a clean clone of 25f4f93 beside the lock into an empty build folder untouched until it ended (--release): SIGNOFF PASS pktz_lane (29 passed); SIGNOFF FAIL pktz_top with 30 passed and mutants failed (23 of 30 as listed); final DEFs byte for byte those of int-6; every own check passed; 84 min,121.4,0,4.9,,0,10357,release_13.rst
refactor-2,pktz_top,make final-top from the tree step on int-6 after the memory window and tree-buffer removal in flow/top_cts_after.tcl became one procedure each: final DEF and netlist byte for byte those of release-8; no memory needed the net by arrival and no tree buffer went on this layout so those paths did not run,,,,,,,release_13.rst
tput-3,pktz_top,make port-throughput at 16d08bb and at ceec51c (the bench's window payload and limit plusargs at their defaults): figure and result lines of all 14 runs the same; 16- to 24-cell packets 35.99 to 36.00 Gb/s (35.70 to 35.81 at 10 words); 1- to 4-cell packets 33.82 to 34.02 Gb/s; a visit a 64-byte packet 34.99 Gb/s,,,,,,,release_13.rst
ports-3,pktz_top,make port-tests at ceec51c: 196 of 196 runs pass in 35 s,,,,,,,release_13.rst
tput-6,pktz_top,port bench of ceec51c +test=throughput_long +limit=256 at seed 1 (default build): PORTS FAIL on the bench's cell limit check (the two leaves may hold all 512 cells) while every lane met its target (lowest 35.87 Gb/s),,,,,,,release_13.rst
tput-4,pktz_top,make port-throughput at 150854c (short packets and visits over 36000 clk_line cycles after the first 12000 at seeds 1 to 20 in both builds): 1- to 4-cell packets with a payload of 16 to 100 words lowest lane 33.51 to 34.51 Gb/s (12 of 40 under 33.82); a visit a 64-byte packet with each group's payload 16 to 4095 words at limits 7 and 6 34.72 Gb/s in all 80 (under 34.99); 16- to 24-cell packets 35.99 to 36.00 Gb/s (35.70 to 35.81 at 10 words); 126 runs in 3 min 30 s,,,,,,,release_13.rst
tput-5,pktz_top,port bench of ceec51c at one payload P for every group (default build; +warm=12000 +span=36000 +payload_min=P +payload_max=P): visits at seed 1 and P 16 20 24 32 40 120 400 1000 4095 lowest lane 35.67 35.67 35.57 35.35 35.35 35.01 34.80 34.74 34.72 Gb/s; short packets at seeds 1 to 5 34.59 to 34.74 Gb/s at P 16 and 33.52 to 33.73 Gb/s at P 100,,,,,,,release_13.rst
tbm-1,pktz_top,make bench BENCH_SEEDS=1 on 16d08bb before the new bench cases: 12 of 12 pass in 4.9 s; simulated ends test=config 17631 ns and test=races 23755 ns (267553 ns over the twelve runs),,,,,,,mutants.rst
tbm-2,pktz_top,bench builds on RTL copies run with test=config and test=races: mutant 4 fails test=config at random starts 1 2 10; a copy with every leaf a flush candidate fails the round of a6f0e9b (lane 0 at 0.58 Gb/s); copies with leaf 22 or leaf 57 alone fail only the round of e931e2e (0 of 42 and 1 of 41 packets); port cases fairness and fairness_q3 pass on the leaf 22 copy,,,,,,,mutants.rst
tbm-3,pktz_top,signoff run signoff/pktz_top.toml --only design bench coverage mutants -j 6 on a6f0e9b: mutants 24 of 30 over all modules (4 caught by test=config; 29 survives) and 19 of 20 in control; 7 min 22 s,,,,,,,mutants.rst
tbm-4,pktz_top,signoff run signoff/pktz_top.toml --only design bench coverage mutants -j 6 on e931e2e: design bench coverage pass; mutants 25 of 30 over all modules (4 by test=config and 29 by test=races; survivors 2 5 16 23 24) and 19 of 20 in control; 7 min 6 s,,,,,,,mutants.rst
tbm-5,pktz_lane,signoff run signoff/pktz_lane.toml --only design bench coverage mutants -j 6 on e931e2e: every check passed; mutants 29 of 30 and 19 of 20 (2 proved equivalent) as in release-8; 3 min 4 s,,,,,,,mutants.rst
tbm-6,pktz_top,make bench on e931e2e: 60 of 60 pass in 5.4 to 7.5 s a seed; simulated ends test=config 22375 ns and test=races 34539 ns (283081 ns over the twelve runs and +5.8%),,,,,,,mutants.rst
tbm-7,pktz_top,make bench-fifo10 on e931e2e: BENCH PASS at seeds 1 to 5 with 35.70 Gb/s,,,,,,,mutants.rst
probe-24-1,pktz_top,make port-tests on an RTL copy with mutant 24 as drawn (group 5's in-flight terms ahead of lane 3 dropped): 196 of 196 pass,,,,,,,mutants.rst
probe-24-2,pktz_top,the port tests on the mutant 24 copy with assertions left out: 196 of 196 pass,,,,,,,mutants.rst
probe-24-3,pktz_top,the sign-off bench's twelve runs at seeds 1 to 3 on the mutant 24 copy with assertions left out: 36 of 36 BENCH PASS,,,,,,,mutants.rst
probe-24-4,pktz_top,scratch side-by-side harness of the design and the mutant 24 copy (54 runs; 521426 clk_qtr edges): no port difference; group_flight[5] differs at 19692 edges and the input of group_busy at none,,,,,,,mutants.rst
probe-24-5,pktz_top,side-by-side harness with every port-word term clearing the chain (a stronger form of 24; 54 runs): group_busy differs at 29926 edges and no port differs,,,,,,,mutants.rst
probe-2-1,pktz_top,make port-tests on an RTL copy with mutant 2 (share_open never set in lane 1): 188 of 196 pass; busy_2 narrowed_0_2to1 fairness and fairness_q3 stop at the RTL assertion first_part_flag in both builds,,,,,,,mutants.rst
probe-2-2,pktz_top,the port tests without assertions on the lane 1 copy of mutant 2: 196 of 196 pass,,,,,,,mutants.rst
probe-2-3,pktz_top,the port tests without assertions on a copy with share_open never set in every lane: 196 of 196 pass,,,,,,,mutants.rst
probe-2-4,pktz_top,the sign-off bench at seeds 1 to 3 on the lane 1 copy of mutant 2 with assertions left out: 36 of 36 BENCH PASS,,,,,,,mutants.rst
probe-2-5,pktz_top,side-by-side harness on the lane 1 copy of mutant 2 (54 runs): no port difference; an open share with an empty FIFO and an idle encapsulation at no clk_half edge,,,,,,,mutants.rst
probe-2-6,pktz_top,side-by-side harness on the every-lane copy of mutant 2 (54 runs): no port difference,,,,,,,mutants.rst
probe-2-7,pktz_top,side-by-side harness with share_open never set in every lane and the lane hold in pktz_regs removed: 5 of 54 runs differ at the ports (the harness seen to fail on a bad input),,,,,,,mutants.rst
probe-2-8,pktz_top,side-by-side harness with the lane hold removed alone: the same 5 of 54 runs differ with the same counts as probe-2-7,,,,,,,mutants.rst
release-9,both,make signoff from a clean clone of bf7b3c4 beside the lock into an empty build folder untouched until it ended (--release): SIGNOFF PASS pktz_lane (29 passed); SIGNOFF FAIL pktz_top with 30 passed and mutants failed (25 of 30 as listed); final DEFs byte for byte those of release-8; every own check passed; 86 min,121.4,0,4.9,,0,10357,release_131.rst
ci-14,both,.ci/run from a clean clone of 1c36cdd with an empty home: passed in 7 min (top mutants 25 of 30 open as listed; port tests 196 of 196),,,,,,,release_131.rst
