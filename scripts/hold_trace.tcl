# Hold buffers, registers and port drivers of a database, by query.
proc is_hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]
}

proc is_plain_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc single_iterm {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $direction eq "in"} { lappend found $iterm }
    if {[$iterm isOutputSignal] && $direction eq "out"} { lappend found $iterm }
  }
  if {[llength $found] != 1} {
    puts "HOLD FAIL: [$inst getName] ([[$inst getMaster] getName]) has [llength $found] signal pins of direction $direction"
    exit 1
  }
  return [lindex $found 0]
}

# Whether a net comes from an input port, through buffers.
proc from_input_port {net} {
  expr {[input_port_of $net] ne ""}
}

# The input port that drives a net through buffers, or "" for none.
proc input_port_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_plain_buffer $driver]} { return "" }
    set net [[single_iterm $driver in] getNet]
  }
  return ""
}

# The class of a pin of a macro or a lane, by its master, or "" for another master.
proc macro_pin_class {master} {
  switch -glob -- [$master getName] {
    fakeram_* { return buffer_macro }
    fakeregfile_* { return register_file }
    pktz_lane { return lane_pin }
  }
  return ""
}
