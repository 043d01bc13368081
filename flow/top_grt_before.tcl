source $::env(DESIGN_DIR)/repair_args.tcl

# SHIFT MODE AND STREAM CREDIT
# The functional constraints are read again with the shift ones, so the stream inputs' hold credit
# (flow/port_hold_credit.tcl) is given again before the repair.
source $::env(DESIGN_DIR)/shift_mode.tcl
source $::env(DESIGN_DIR)/port_hold_credit.tcl
estimate_parasitics -placement
top_port_hold_credit
