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
