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
d2-1,both,make flat-timing with the boundary by lane on the sign-off netlists and parasitics of release-5,129.9,0,1.2,,,,boundary_clock.rst
d2-2,both,make flat-timing func FF on release-5 with BOUNDARY_HOLD_LIMIT_PS=10 (the per-lane check seen failing on lanes 0 and 3),,,,,,,boundary_clock.rst
d2-3,both,flat func FF session of d2-1 with clk_qtr on the top's and lane 0's divider gates (generated clock source trial),,,,,,,boundary_clock.rst
d2-4,pktz_top,make final-top with a clk_qtr gate per lane from its trunk taps and the routed hold margin at 3 ps; lane of release-5; signoff --only slack (hold -3.1 ps shift FF),90.5,0,-3.1,,,,boundary_clock.rst
d2-5,pktz_top,clock tree with the lanes' port clock muxes off the root while the tree is built; stopped in the repair after the tree,,,,,,,boundary_clock.rst
d2-6,pktz_top,d2-4 with the routed hold margin at 6 ps; signoff --only slack sdc constrained exceptions clocks,90.5,0,1.4,,,,boundary_clock.rst
d2-6,both,make flat-timing on the extraction of d2-6 with the lane of release-5,86.5,0,3.2,,,,boundary_clock.rst
d2-7,pktz_top,d2-6 with each lane's port clock mux and gate placed at its tap before the tree; signoff --only slack,71.4,0,4.0,,,,boundary_clock.rst
d2-7,both,make flat-timing on the extraction of d2-7 with the lane of release-5,67.4,0,4.7,,,,boundary_clock.rst
