# STREAM HOLD CREDIT
# Given on the extracted wires too, as in the repairs before.
source $::env(DESIGN_DIR)/port_hold_credit.tcl
top_port_hold_credit
