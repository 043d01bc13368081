proc fail {message} {
    puts "INSERTION FAIL: $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

# INPUTS
set libs [input INSERTION_LIBS]
set sdc [input INSERTION_SDC]
set netlist [input LANE_NETLIST]
set spef [input LANE_SPEF]
set limit [input INSERTION_LIMIT_PS]
set clocks [input INSERTION_CLOCKS]

foreach file [list {*}$libs $sdc $netlist $spef] {
    if {![file readable $file]} { fail "no file $file" }
}

# DESIGN
foreach lib $libs { read_liberty $lib }
read_verilog $netlist
link_design pktz_lane
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ARRIVALS
# The rising arrival at every kit register's clock pin from the clk_line pin, early and late,
# with the constraints' derates. A register counts by its midpoint.
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set ref [get_property [get_property $pin instance] ref_name]
    if {![string match *_ASAP7_75t_* $ref] || [string match ICG* $ref]} continue
    incr registers
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival $name]
    set found 0
    foreach {line clock early late} [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        lappend middle($clock) [expr {($early + $late) / 2.0}]
        set found 1
        if {![info exists latest($clock)] || ($early + $late) / 2.0 > [lindex $latest($clock) 1]} {
            set latest($clock) [list $name [expr {($early + $late) / 2.0}]]
        }
    }
    if {!$found} { fail "no rising clock arrival at $name" }
}
if {!$registers} { fail "no register in $netlist" }

# VERDICT
set failed 0
puts [format "%-10s %9s %10s %10s %10s  %s" clock registers "mean ps" "min ps" "max ps" "latest register"]
foreach clock $clocks {
    if {![info exists middle($clock)]} { fail "no register on $clock" }
    set values $middle($clock)
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set mean [expr {$total / [llength $values]}]
    set verdict ""
    if {$mean > $limit} {
        set verdict "over $limit"
        set failed 1
    }
    puts [format "%-10s %9d %10.1f %10.1f %10.1f  %s %s" $clock [llength $values] $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [lindex $latest($clock) 0] $verdict]
}

puts "\nINSERTION [expr {$failed ? "FAIL" : "PASS"}]: limit $limit ps"
exit $failed
