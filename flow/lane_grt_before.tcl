source [file join [file dirname [info script]] shift_mode.tcl]
source [file join [file dirname [info script]] repair_args.tcl]
