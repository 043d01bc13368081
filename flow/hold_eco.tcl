proc fail {message} {
  puts "HOLD ECO FAIL: $message"
  exit 1
}

# INPUTS
foreach name {RESULTS_DIR REPORTS_DIR OBJECTS_DIR SCRIPTS_DIR RCX_RULES FILL_CELLS SHIFT_SDC POST_CTS_SDC HOLD_ECO_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set margin $::env(HOLD_ECO_MARGIN)
if {![string is double -strict $margin] || $margin < 0} {
  fail "HOLD_ECO_MARGIN is $margin, not a time of 0 or more"
}
set routed $::env(RESULTS_DIR)/5_route.odb
set output $::env(RESULTS_DIR)/5_4_hold_eco.odb
foreach file [list $routed $::env(RESULTS_DIR)/5_route.sdc $::env(POST_CTS_SDC) $::env(SHIFT_SDC) $::env(RCX_RULES)] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}
file delete $output
set started [clock milliseconds]

proc seconds {} {
  format %.0f [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# DESIGN, BOTH CORNERS, BOTH MODES
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] shift_mode.tcl]
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
# One rules model serves every scene, so the SPEF is read for all of them.
proc extract_and_report {stage} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/5_4_hold_eco_$stage.spef
  read_spef $::env(OBJECTS_DIR)/5_4_hold_eco_$stage.spef

  # CONSTRAINTS ON THE EXTRACTED WIRES
  # Inputs counted from a register's clock pin take their reference from the arrivals at hand, so
  # both modes are read again once the wires are extracted. Read on the routing estimate, the top's
  # stream inputs in shift took a register 5.5 ps later than sign-off does (corr-1, corr-2).
  if {![info exists ::hold_eco_constraints_read]} {
    read_mode_constraints_again
    set ::hold_eco_constraints_read 1
  }

  # A level's own additions to the constraints, read once on the extracted wires.
  if {[env_var_exists_and_non_empty HOLD_ECO_TCL] && ![info exists ::hold_eco_tcl_read]} {
    source $::env(HOLD_ECO_TCL)
    set ::hold_eco_tcl_read 1
  }
  set worst_hold {}
  foreach scene [get_scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set hold_total [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
    puts [format "hold eco %-6s %-10s worst setup %9.2f ps  worst hold %7.2f ps  hold TNS %9.2f ps" \
      $stage [get_name $scene] $setup $hold $hold_total]
    if {$worst_hold eq "" || $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
  puts [format "hold eco %-6s endpoints under 0 hold: %d" $stage [sta::endpoint_violation_count min]]
  return $worst_hold
}

set worst_hold [extract_and_report before]
puts "hold eco: extraction and timing took [seconds] s"

# NOTHING TO REPAIR
# The routed database passes on as it is.
if {$worst_hold >= $margin} {
  puts [format "HOLD ECO: worst hold %.2f ps is at or over the margin of %s ps in every scene; nothing to repair" $worst_hold $margin]
  file copy -force $routed $output
  file mtime $output [clock seconds]
  puts "HOLD ECO DONE: $output is $routed unchanged, [seconds] s"
  exit 0
}

# CELLS BEFORE THE REPAIR
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# REPAIR
# Cells that stand stay where they are, so that only the new and resized cells move and only
# their nets are routed again. HOLD_ECO_ARGS holds the router's own options to that end.
set repair_arguments [list -hold -hold_margin $margin -verbose]
if {[env_var_exists_and_non_empty HOLD_ECO_ARGS]} {
  lappend repair_arguments {*}$::env(HOLD_ECO_ARGS)
}
remove_fillers
global_route -start_incremental
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
repair_timing {*}$repair_arguments

set changed [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set changed $name $inst
    incr added
  } elseif {[dict get $before $name] ne [cell_state $inst]} {
    dict set changed $name $inst
    incr resized
  }
}
puts "hold eco: $added cells added, $resized cells changed, [seconds] s"

# PLACEMENT OF THE NEW CELLS
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTES OF THE CHANGED NETS
# Every net on a pin of a new, resized or moved cell loses its wires and is routed anew.
set nets [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set rewired 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "hold eco: [dict size $nets] nets to route, $rewired of them had wires, [seconds] s"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_eco.rpt

set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_4_hold_eco_drc.rpt -verbose 1]
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_arguments
set violations [drt::detailed_route_num_drvs]
puts "hold eco: detailed route left $violations violations, [seconds] s"
if {$violations > 0} {
  fail "$violations routing violations after the repair, see $::env(REPORTS_DIR)/5_4_hold_eco_drc.rpt"
}
if {![design_is_routed -verbose]} {
  fail "nets are left unrouted after the repair"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_hold_eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# TIMING AFTER THE REPAIR
# The database is written last, so that a failed report leaves no output behind.
set worst_hold [extract_and_report after]
write_db $output
puts [format "HOLD ECO DONE: %d cells added, %d cells changed, worst hold %.2f ps, %s s" $added $resized $worst_hold [seconds]]
