source $::env(DESIGN_DIR)/cts_setup.tcl

# SYMBOL GATES
# The gate that holds a lane's symbol output low in a line reset is a top cell, and the top has no
# rows east of the lanes, so the path runs round the lane column to it and back. Placement pulls
# the gates toward the reset synchronizer, up to 90 um from their lane, which extraction read 40 ps
# past the port budget. Each gate moves to the rows beside its own lane's output.
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

foreach port [$block getBTerms] {
  if {![regexp {^sym_(valid|sof)\[(\d+)\]$} [$port getName] -> kind lane]} {
    continue
  }
  set driver [driver_of [$port getNet]]
  while {$driver ne "" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set driver [driver_of [$input getNet]]
  }
  if {$driver eq "" || [[$driver getInst] isBlock]} {
    continue
  }
  set gate [$driver getInst]
  set lane_pin [[$block findInst u_lane$lane] findITerm sym_$kind]
  lassign [$lane_pin getAvgXY] found pin_x pin_y
  set lane_x [[[$block findInst u_lane$lane] getBBox] xMin]
  $gate setLocation [expr {$lane_x - int(5.0 * $microns)}] [expr {int($pin_y)}]
  puts [format "%s moved to %.1f %.1f beside u_lane%s" [$gate getName] [expr {$lane_x / $microns - 5.0}] [expr {$pin_y / $microns}] $lane]
}
detailed_placement
