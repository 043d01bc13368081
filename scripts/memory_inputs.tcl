# Clock of each memory macro in a sign-off run: the tree cells above its clock pins, and their early
# arrival against those of the registers behind its other inputs, on the run's own layout and parasitics.
proc fail {message} {
  puts "MEMORY FAIL: $message"
  exit 1
}

foreach name {MEMORY_RUN MEMORY_MODE MEMORY_CORNER MEMORY_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
source [file join [file dirname [info script]] signoff_session.tcl]
read_signoff_session $::env(MEMORY_RUN) $::env(MEMORY_MODE) $::env(MEMORY_CORNER) $::env(MEMORY_ROOT)
set block [ord::get_db_block]

proc early_arrival {pin} {
  set value [get_property $pin arrival_min_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "[get_full_name $pin] has no early rising arrival"
  }
  return $value
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc load_count {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# MEMORIES
set memories 0
set clock_count 0
set alone 0
set memory_arrivals {}
set register_arrivals {}
foreach inst [$block getInsts] {
  if {![regexp {^fake(ram|regfile)} [[$inst getMaster] getName]]} continue
  set clock_pins [lmap iterm [$inst getITerms] { expr {[string match -nocase *clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
  if {![llength $clock_pins]} {
    fail "[$inst getName] has no connected clock pin"
  }
  # Registers that write the memory: those found from every other input pin back through logic.
  set writers {}
  set seen {}
  set nets [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && $iterm ni $clock_pins && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      set driver [driver_of $net]
      if {$driver eq "" || [dict exists $seen [$driver getName]]} continue
      dict set seen [$driver getName] 1
      set clock [$driver findITerm CLK]
      if {$clock ne "NULL"} {
        lappend writers [early_arrival [get_pins [$driver getName]/CLK]]
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
      }
    }
    set nets $next
  }
  if {![llength $writers]} {
    fail "no register writes [$inst getName]"
  }
  set writers [lsort -real $writers]
  lappend register_arrivals {*}$writers
  foreach clock_iterm $clock_pins {
    set name [$inst getName]/[[$clock_iterm getMTerm] getName]
    set leaf [driver_of [$clock_iterm getNet]]
    if {$leaf eq ""} {
      fail "the clock net of $name has no driver"
    }
    set loads [load_count [$clock_iterm getNet]]
    set above ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upper [driver_of [$iterm getNet]]
        if {$upper ne ""} { set above "[$upper getName] ([[$upper getMaster] getName])" }
      }
    }
    if {$loads == 1} { incr alone }
    set arrival [early_arrival [get_pins $name]]
    lappend memory_arrivals $arrival
    incr clock_count
    puts [format "memory %-40s leaf %-24s %d load%s, under %s; early %.1f ps, the %d registers behind its other inputs %.1f to %.1f ps" \
      $name "[$leaf getName] ([[$leaf getMaster] getName])" $loads [expr {$loads == 1 ? "" : "s"}] $above \
      $arrival [llength $writers] [lindex $writers 0] [lindex $writers end]]
  }
  incr memories
}
if {$memories == 0} {
  fail "no memory macro in $::env(MEMORY_RUN)"
}

# SUMMARY
set memory_arrivals [lsort -real $memory_arrivals]
set register_arrivals [lsort -real $register_arrivals]
puts [format "MEMORY DONE: %d memories, %d of their %d clock pins on a leaf of their own; early clock arrivals at %s %s %.1f to %.1f ps at the memories, %.1f to %.1f ps at the registers behind their other inputs" \
  $memories $alone $clock_count $::env(MEMORY_MODE) $::env(MEMORY_CORNER) \
  [expr {[lindex $memory_arrivals 0] }] [expr {[lindex $memory_arrivals end] }] \
  [expr {[lindex $register_arrivals 0] }] [expr {[lindex $register_arrivals end] }]]
