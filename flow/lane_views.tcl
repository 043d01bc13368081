# LANE VIEWS
# One corner a session, so that each view gets its own corner's delays.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)

# The views are written without the driving cells of the constraints, which would count the
# clock port's driver into every arc.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set sdc [open $::env(VIEW_STEM).sdc w]
foreach line $lines {
  if {![string match set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $sdc
read_sdc $::env(VIEW_STEM).sdc

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file tail $::env(VIEW_STEM)] $::env(VIEW_STEM).lib
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
