# PORT BUDGETS ON THE TREE
# The constraints count port delays from the registers' mean clock arrival, which exists only
# once the tree is built, so they are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] shift_mode.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_reorder.tcl]

# REPAIR
source [file join [file dirname [info script]] repair_args.tcl]
repair_on_tree
