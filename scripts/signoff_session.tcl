# Reads a sign-off run's layout, parasitics, libraries and constraints for one mode and corner, as
# that run's own timing session names them. Constraint files are taken from ROOT, the checkout that
# the run was made from, and files under the run's build folder from the folder that holds the run.
proc read_signoff_session {run mode corner root} {
  set session $run/timing/$mode/$corner/sta.tcl
  foreach file [list $session $run/layout/final.odb] {
    if {![file readable $file]} {
      fail "no file $file"
    }
  }
  set text [read [open $session]]
  foreach key {libs sdc} {
    if {![regexp "set ::so::$key \\\[list (\[^\\n\]*)\\\]\\n" $text -> value]} {
      fail "$session names no $key"
    }
    set inputs($key) [lmap word $value { string trim $word \" }]
  }
  if {![regexp {set ::so::root "([^"]*)"} $text -> run_root]} {
    fail "$session names no root"
  }
  if {![regexp {set ::so::spef "([^"]*)"} $text -> spef] || ![file readable $spef]} {
    fail "$session names no readable parasitics"
  }

  set build [file dirname [file dirname $run]]
  foreach lib $inputs(libs) {
    if {![file readable $lib] && [string match $run_root/build/* $lib]} {
      set lib $build/[string range $lib [string length $run_root/build/] end]
    }
    if {![file readable $lib]} {
      fail "no library $lib"
    }
    read_liberty $lib
  }
  read_db $run/layout/final.odb
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_CORNER $corner
  set here [pwd]
  cd $root
  foreach file $inputs(sdc) {
    if {![string match $run_root/* $file]} {
      fail "$file is outside the run's checkout $run_root"
    }
    uplevel #0 [list source $root/[string range $file [string length $run_root/] end]]
  }
  cd $here
  set_propagated_clock [all_clocks]
}
