proc fail {message} {
    puts "FLAT FAIL: $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

# INPUTS
set mode [input FLAT_MODE]
set corner [input FLAT_CORNER]
set work [input FLAT_WORK]
set libs [input FLAT_LIBS]
set sdc [input FLAT_SDC]
set top_netlist [input TOP_NETLIST]
set lane_netlist [input LANE_NETLIST]
set top_spef [input TOP_SPEF]
set lane_spef [input LANE_SPEF]
set skew_limit [input FLAT_SKEW_PS]
set line_insertion_limit [input FLAT_LINE_INSERTION_PS]
set divided_insertion_limit [input FLAT_DIVIDED_INSERTION_PS]
set boundary_limit [input FLAT_BOUNDARY_PS]
set lane_hold_limit [input FLAT_LANE_HOLD_PS]

set files [list {*}$libs $sdc $top_netlist $lane_netlist $lane_spef]
if {$top_spef ne "none"} { lappend files $top_spef }
foreach file $files {
    if {![file readable $file]} { fail "no file $file" }
}
file mkdir $work

# DESIGN
foreach lib $libs { read_liberty $lib }
read_verilog $lane_netlist
read_verilog $top_netlist
link_design pktz_top

set lanes {}
foreach cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] eq "pktz_lane"} { lappend lanes [get_name $cell] }
}
if {![llength $lanes]} { fail "$top_netlist instantiates no pktz_lane" }

# PARASITICS
# Without the top's parasitics the figures are estimates, and the run cannot pass.
if {$top_spef ne "none"} { read_spef $top_spef }
foreach lane $lanes { read_spef -path $lane $lane_spef }

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc

# LANE DIVIDERS
# The top's constraints define the divided clocks at the top's own dividers only. Each lane's
# dividers sit at the same instance path and get a copy of the top's clock, named CLOCK_LANE,
# with the same edges and uncertainty. A clock on several gates is copied from the one gate that
# the lane has too.
write_sdc $work/top.sdc
set written [open $work/top.sdc]
set top_sdc [read $written]
close $written
regsub -all {\\\n\s*} $top_sdc " " top_sdc

set families {}
foreach {line name source master edges targets} [regexp -all -inline -line \
        {^create_generated_clock -name (\S+) -source \[get_pins \{(\S+)\}\] -master_clock \[get_clocks \{(\S+)\}\] -edges \{([0-9 ]+)\} (.*)$} $top_sdc] {
    dict set families $name $name
    foreach lane $lanes {
        set lane_source [get_pins -quiet $lane/$source]
        set lane_target {}
        foreach {match target} [regexp -all -inline {get_pins \{([^\}]+)\}} $targets] {
            if {[llength [set lane_target [get_pins -quiet $lane/$target]]]} break
        }
        if {![llength $lane_source] || ![llength $lane_target]} { fail "$lane has no divider for $name" }
        create_generated_clock -name ${name}_$lane -master_clock $master -source $lane_source -edges $edges $lane_target
        dict set families ${name}_$lane $name
        foreach {line check value} [regexp -all -inline -line "^set_clock_uncertainty -(setup|hold) (\\S+) $name\$" $top_sdc] {
            set_clock_uncertainty -$check $value [get_clocks ${name}_$lane]
        }
    }
}
foreach name {clk_half clk_qtr} {
    if {[llength [get_clocks -quiet $name]] && ![dict exists $families ${name}_[lindex $lanes 0]]} {
        fail "$name in the constraints, but no copy of it in the lanes"
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $families $name]} { dict set families $name $name }
}
set_propagated_clock [all_clocks]
puts "mode $mode, corner $corner, [llength $lanes] lanes, clocks [lsort -unique [dict values $families]]"
if {$top_spef eq "none"} { puts "no parasitics for pktz_top" }

# SLACK
proc worst_slack {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set failed 0
proc judge {label value limit above} {
    set verdict ""
    if {$value eq ""} {
        set shown "none"
    } else {
        set shown [format %.1f $value]
        if {$limit ne "" && (($above && $value < $limit) || (!$above && $value > $limit))} {
            set verdict "FAIL"
            set ::failed 1
        }
    }
    puts [format "%-48s %10s ps  %s" $label $shown $verdict]
}

# Register to register only. The port budgets count from a reference register that the
# constraints pick before the lanes' clock copies exist, so port paths read wrongly here; each
# level's sign-off judges them.
puts "\nSLACK, REGISTER TO REGISTER"
foreach delay {max min} check {setup hold} {
    set slack [worst_slack $delay -from [all_registers] -to [all_registers]]
    if {$slack eq ""} { fail "no constrained $check path" }
    judge "$check, all paths" $slack 0 1
}

# PATHS BETWEEN THE RATIOS
set ratios [lsort -unique [dict values $families]]
set ratios [lmap name {clk_line clk_half clk_qtr} { if {$name in $ratios} { set name } else { continue } }]
foreach from $ratios {
    foreach to $ratios {
        if {$from eq $to} continue
        set launch [get_clocks [dict keys [dict filter $families value $from]]]
        set capture [get_clocks [dict keys [dict filter $families value $to]]]
        foreach delay {max min} check {setup hold} {
            judge "$check, $from to $to" [worst_slack $delay -from [all_registers -clock $launch] -to [all_registers -clock $capture]] 0 1
        }
    }
}

# CLOCK ARRIVALS
# The rising arrival at every kit register's clock pin, from the clk_line port, early and late.
# Skew and the boundary take the midpoint of the two, insertion the late arrival.
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set ref [get_property [get_property $pin instance] ref_name]
    if {![string match *_ASAP7_75t_* $ref] || [string match ICG* $ref]} continue
    lappend registers $pin
    set register([get_full_name $pin]) 1
}
foreach pin $registers {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival $name]
    foreach {line clock early late} [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        if {![dict exists $families $clock]} continue
        set family [dict get $families $clock]
        dict set arrival $name [list $family $early $late]
        lappend middle($family) [expr {($early + $late) / 2.0}]
        lappend latest($family) $late
    }
}
if {![info exists arrival]} { fail "no register clock arrival found" }

puts "\nCLOCKS"
foreach family [lsort [array names middle]] {
    set count [llength $middle($family)]
    set skew [expr {[tcl::mathfunc::max {*}$middle($family)] - [tcl::mathfunc::min {*}$middle($family)]}]
    set insertion [tcl::mathfunc::max {*}$latest($family)]
    switch $family {
        clk_line { set limits [list $skew_limit $line_insertion_limit] }
        clk_half - clk_qtr { set limits [list $skew_limit $divided_insertion_limit] }
        hclk { set limits [list $skew_limit ""] }
        default { set limits {"" ""} }
    }
    judge "skew, $family, $count registers" $skew [lindex $limits 0] 0
    judge "insertion, $family" $insertion [lindex $limits 1] 0
}

# LANE BOUNDARY
# Each lane's dq_ input registers and cap_ output registers against the top's registers at the
# other end of the same ports, clock by clock.
proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        set instance [get_property $pin instance]
        foreach clock_pin [get_pins -quiet -of_objects $instance] {
            if {[info exists ::register([get_full_name $clock_pin])]} { lappend found [get_full_name $clock_pin] }
        }
    }
    lsort -unique $found
}

proc boundary_gap {lane_pins top_pins} {
    set gaps {}
    foreach lane_pin $lane_pins {
        lassign [dict get $::arrival $lane_pin] family early late
        set lane_time [expr {($early + $late) / 2.0}]
        set top_times {}
        foreach top_pin $top_pins {
            lassign [dict get $::arrival $top_pin] top_family top_early top_late
            if {$top_family eq $family} { lappend top_times [expr {($top_early + $top_late) / 2.0}] }
        }
        foreach top_time $top_times { dict lappend gaps $family [expr {abs($lane_time - $top_time)}] }
    }
    return $gaps
}

puts "\nLANE BOUNDARY"
set boundary {}
foreach lane $lanes {
    set lane_inputs [register_clock_pins [get_fanout -flat -endpoints_only -from [get_pins $lane/dq_*]]]
    set top_inputs [register_clock_pins [get_fanin -flat -startpoints_only -to [get_pins $lane/dq_*]]]
    set lane_outputs [register_clock_pins [get_fanin -flat -startpoints_only -to [get_pins $lane/cap_*]]]
    set top_outputs [register_clock_pins [get_fanout -flat -endpoints_only -from [get_pins $lane/cap_*]]]
    foreach {side count} [list "$lane dq_ lane" [llength $lane_inputs] "$lane dq_ top" [llength $top_inputs] \
                              "$lane cap_ lane" [llength $lane_outputs] "$lane cap_ top" [llength $top_outputs]] {
        if {!$count} { fail "no registers found on $side side" }
    }
    dict set sides $lane top [lsort -unique [concat $top_inputs $top_outputs]]
    dict set sides $lane lane [lsort -unique [concat $lane_inputs $lane_outputs]]
    foreach gaps [list [boundary_gap $lane_inputs $top_inputs] [boundary_gap $lane_outputs $top_outputs]] {
        dict for {family values} $gaps {
            dict lappend boundary $family {*}$values
        }
    }
}
# Hold through every boundary bit, both directions, written to boundary_hold.txt.
set hold_file [open $work/boundary_hold.txt w]
set boundary_hold ""
set boundary_bits 0
foreach lane $lanes {
    set lane_worst ""
    foreach pin [get_pins [list $lane/dq_* $lane/cap_* $lane/cfg_*]] {
        set slack [worst_slack min -through $pin]
        if {$slack eq ""} continue
        incr boundary_bits
        puts $hold_file [format "%s %.1f" [get_full_name $pin] $slack]
        if {$lane_worst eq "" || $slack < $lane_worst} { set lane_worst $slack }
    }
    if {$lane_worst eq ""} { fail "no hold path through the ports of $lane" }
    dict set lane_hold $lane $lane_worst
    if {$boundary_hold eq "" || $lane_worst < $boundary_hold} { set boundary_hold $lane_worst }
}
close $hold_file
judge "hold, worst of $boundary_bits boundary bits" $boundary_hold 0 1

# BOUNDARY BY LANE
# For each lane, the worst hold path through its ports, the last pin that its launch and capture
# clock paths share (where common path pessimism removal stops crediting), the credit taken, and
# the mean clock arrival, midway between early and late, at the boundary registers of each side.
proc clock_paths {text startpoint} {
    set launch {}
    set capture {}
    set part launch
    set credit ""
    foreach line [split $text \n] {
        if {[string match "*slack (*" $line]} break
        if {[string match "*data arrival time*" $line]} {
            set part capture
            continue
        }
        regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> credit
        if {![regexp {[\^v] (\S+) \(\S+\)\s*$} $line -> pin]} continue
        if {$part eq "launch"} {
            if {$startpoint ne ""} { lappend launch $pin }
            if {$pin eq $startpoint} { set startpoint "" }
        } else {
            lappend capture $pin
        }
    }
    if {$startpoint ne "" || ![llength $launch] || ![llength $capture]} { return "" }
    set common ""
    foreach launch_pin $launch capture_pin $capture {
        if {$launch_pin ne $capture_pin} break
        set common $launch_pin
    }
    if {$credit eq ""} { set credit 0.0 }
    return [list $common [expr {abs($credit)}] $launch $capture]
}

# The spread between the late and the early rising arrival at a pin, which is what common path
# pessimism removal would credit if the two sides parted there.
proc arrival_spread {pin} {
    with_output_to_variable text [list report_arrival $pin]
    set spread ""
    foreach {line clock early late} [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        if {$spread eq "" || $late - $early > $spread} { set spread [expr {$late - $early}] }
    }
    return $spread
}

proc side_arrival {pins family} {
    set times {}
    foreach pin $pins {
        lassign [dict get $::arrival $pin] pin_family early late
        if {$pin_family eq $family} { lappend times [expr {($early + $late) / 2.0}] }
    }
    if {![llength $times]} { return "-" }
    format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

puts "\nBOUNDARY BY LANE"
puts "credit: taken where the clock paths part; at pin: what parting at the lane's own clock pin would give"
set lane_file [open $work/boundary_lanes.txt w]
set header [format "%-8s %-28s %6s %6s %7s  %s" lane "last common clock pin" credit "at pin" hold "clock arrival top/lane, boundary registers"]
puts $header
puts $lane_file "$mode $corner\n$header"
foreach lane $lanes {
    set ports [get_pins [list $lane/dq_* $lane/cap_* $lane/cfg_*]]
    set path ""
    foreach candidate [find_timing_paths -path_delay min -through $ports -group_path_count 1] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }
    if {$path eq ""} { fail "no hold path through the ports of $lane" }
    set startpoint [get_full_name [get_property $path startpoint]]
    set endpoint [get_full_name [get_property $path endpoint]]
    with_output_to_variable text {report_checks -path_delay min -from $startpoint -through $ports -to $endpoint \
        -format full_clock_expanded -fields {input_pin} -digits 1}
    set parting [clock_paths $text $startpoint]
    if {$parting eq ""} { fail "clock paths of the worst hold path through $lane not read from the report" }
    lassign $parting common credit launch capture

    # The lane's own clock input: the last pin outside the lane on the lane side's clock path.
    set lane_side [expr {[string match $lane/* [lindex $launch end]] ? $launch : $capture}]
    set lane_pin ""
    foreach pin $lane_side {
        if {![string match $lane/* $pin]} { set lane_pin $pin }
    }
    if {$lane_pin eq ""} { fail "no clock pin outside $lane on its side of the worst hold path" }
    set at_pin [arrival_spread $lane_pin]
    if {$at_pin eq ""} { fail "no rising clock arrival at $lane_pin" }
    if {$common eq ""} { set common "none" }

    set top_pins [dict get $sides $lane top]
    set lane_pins [dict get $sides $lane lane]
    set families [lsort -unique [lmap pin [concat $top_pins $lane_pins] { lindex [dict get $arrival $pin] 0 }]]
    set arrivals [lmap family $families { format "%s %s/%s" $family [side_arrival $top_pins $family] [side_arrival $lane_pins $family] }]
    set row [format "%-8s %-28s %6.1f %6.1f %7.1f  %s" $lane $common $credit $at_pin [dict get $lane_hold $lane] [join $arrivals ", "]]
    puts $row
    puts $lane_file "$row\n    $startpoint to $endpoint, [format %.1f [get_property $path slack]] ps, lane clock enters at $lane_pin"
}
close $lane_file
foreach lane $lanes {
    judge "hold through the ports of $lane" [dict get $lane_hold $lane] $lane_hold_limit 1
}

set divided [dict filter $boundary key clk_half clk_qtr]
if {![dict size $divided]} { puts "no divided clock at the lane ports in this mode" }
dict for {family gaps} $divided {
    judge "arrival at lane boundary, $family" [tcl::mathfunc::max {*}$gaps] $boundary_limit 0
}

if {$top_spef eq "none"} {
    puts "\nFLAT FAIL: $mode $corner: estimate without the top's parasitics"
    exit 1
}
puts "\nFLAT [expr {$failed ? "FAIL" : "PASS"}]: $mode $corner"
exit $failed
