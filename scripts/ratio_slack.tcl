proc fail {message} {
    puts "RATIO FAIL: $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc readable {files} {
    foreach file $files {
        if {![file readable $file]} { fail "no file $file" }
    }
}

set ratios {clk_line clk_half clk_qtr}
set pairs {
    clk_line clk_half  clk_half clk_line
    clk_line clk_qtr   clk_qtr clk_line
    clk_half clk_qtr   clk_qtr clk_half
}
set step [input RATIO_STEP]

if {$step eq "table"} {
    # TABLE
    # One list-table a mode, from every session's figures; a session missing is a failure.
    set results [input RATIO_RESULTS]
    set out [input RATIO_OUT]
    readable $results
    set figures {}
    set seen {}
    foreach file $results {
        set channel [open $file]
        set lines [split [read $channel] "\n"]
        close $channel
        foreach line $lines {
            if {$line eq ""} continue
            set fields [split $line \t]
            if {[llength $fields] != 8} { fail "$file: unparsed line: $line" }
            lassign $fields level mode corner from to check worst count
            dict set figures $mode $level [list $from $to] $corner $check [list $worst $count]
            dict set seen $mode $level $corner 1
        }
    }
    set corners {SS TT FF}
    set names {pktz_lane "lane alone" pktz_top "top, lanes by their views" flat "flat, both levels"}
    set text {}
    dict for {mode levels} $figures {
        set title "Slack between the line clocks, ``$mode``"
        lappend text $title [string repeat ~ [string length $title]] ""
        lappend text ".. list-table:: Worst slack in ps, with the number of endpoints in brackets" "   :header-rows: 1" ""
        lappend text "   * - level" "     - launch to capture"
        foreach corner $corners { lappend text "     - setup $corner" "     - hold $corner" }
        foreach level {pktz_lane pktz_top flat} {
            foreach corner $corners {
                if {![dict exists $seen $mode $level $corner]} { fail "no figures for $level in $mode at $corner" }
            }
            set rows {}
            set empty 1
            set shown $pairs
            if {$level eq "flat"} { lappend shown top_clk_qtr lanes_clk_qtr lanes_clk_qtr top_clk_qtr }
            foreach {from to} $shown {
                set cells {}
                foreach corner $corners {
                    foreach check {setup hold} {
                        if {![dict exists $levels $level [list $from $to] $corner $check]} {
                            fail "no $check figure for $from to $to, $level, $mode, $corner"
                        }
                        lassign [dict get $levels $level [list $from $to] $corner $check] worst count
                        if {$count} {
                            set empty 0
                            lappend cells [format "%+.1f (%d)" $worst $count]
                        } else {
                            lappend cells "no paths"
                        }
                    }
                }
                set label [string map {"``lanes_clk_qtr``" "the lanes' ``clk_qtr``" "``top_clk_qtr``" "the top's ``clk_qtr``"} "``$from`` to ``$to``"]
                lappend rows [list $label $cells]
            }
            # A level with no path between any two line clocks gets one row.
            if {$empty} {
                set rows [list [list "every pair" [lrepeat [expr {2 * [llength $corners]}] "no paths"]]]
            }
            foreach row $rows {
                lassign $row label cells
                lappend text "   * - [dict get $names $level]" "     - $label"
                foreach cell $cells { lappend text "     - $cell" }
            }
        }
        lappend text ""
    }
    set channel [open $out w]
    puts -nonewline $channel [join $text "\n"]
    close $channel
    puts "RATIO TABLE: $out"
    exit 0
}

# SESSION
# One level, mode and corner: the lane alone, the top with each lane by its timing view, or the
# top with each lane's own netlist and parasitics (flat).
set level [input RATIO_LEVEL]
set mode [input RATIO_MODE]
set corner [input RATIO_CORNER]
set libs [input RATIO_LIBS]
set sdc [input RATIO_SDC]
set out [input RATIO_OUT]

switch $level {
    pktz_lane {
        set netlists [list [input RATIO_LANE_NETLIST]]
        set spefs [list [input RATIO_LANE_SPEF]]
        set top pktz_lane
    }
    pktz_top {
        set netlists [list [input RATIO_TOP_NETLIST]]
        set spefs [list [input RATIO_TOP_SPEF]]
        lappend libs [input RATIO_LANE_LIB]
        set top pktz_top
    }
    flat {
        set netlists [list [input RATIO_LANE_NETLIST] [input RATIO_TOP_NETLIST]]
        set spefs [list [input RATIO_TOP_SPEF] [input RATIO_LANE_SPEF]]
        set top pktz_top
    }
    default { fail "unknown RATIO_LEVEL $level" }
}
readable [list {*}$libs {*}$netlists {*}$spefs $sdc]

foreach lib $libs { read_liberty $lib }
foreach netlist $netlists { read_verilog $netlist }
link_design $top

read_spef [lindex $spefs 0]
set lanes {}
if {$level eq "flat"} {
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq "pktz_lane"} { lappend lanes [get_name $cell] }
    }
    if {![llength $lanes]} { fail "the top instantiates no pktz_lane" }
    foreach lane $lanes { read_spef -path $lane [lindex $spefs 1] }
}

set ::clock_tree_built 1
read_sdc $sdc

# LANE DIVIDERS
# Flat, each lane's dividers sit at the top's instance paths below the lane, and get copies of
# the top's divided clocks (CLOCK_LANE) with the same edges and uncertainty.
set families {}
foreach clock [all_clocks] { dict set families [get_name $clock] [get_name $clock] }
if {$level eq "flat"} {
    write_sdc [file rootname $out]_top.sdc
    set channel [open [file rootname $out]_top.sdc]
    set written [read $channel]
    close $channel
    regsub -all {\\\n\s*} $written " " written
    # A clock on several gates is copied from the one gate that the lane has too.
    set pattern {^create_generated_clock -name (\S+) -source \[get_pins \{(\S+)\}\] -master_clock \[get_clocks \{(\S+)\}\] -edges \{([0-9 ]+)\} (.*)$}
    foreach {line name source master edges targets} [regexp -all -inline -line $pattern $written] {
        foreach lane $lanes {
            set lane_source [get_pins -quiet $lane/$source]
            set lane_target {}
            foreach {match target} [regexp -all -inline {get_pins \{([^\}]+)\}} $targets] {
                if {[llength [set lane_target [get_pins -quiet $lane/$target]]]} break
            }
            if {![llength $lane_source] || ![llength $lane_target]} { fail "$lane has no divider for $name" }
            create_generated_clock -name ${name}_$lane -master_clock $master -source $lane_source -edges $edges $lane_target
            dict set families ${name}_$lane $name
            foreach {all check value} [regexp -all -inline -line "^set_clock_uncertainty -(setup|hold) (\\S+) $name\$" $written] {
                set_clock_uncertainty -$check $value [get_clocks ${name}_$lane]
            }
        }
    }
}
set_propagated_clock [all_clocks]

set defined {}
foreach name $ratios {
    if {$name in [dict values $families]} { lappend defined $name }
}
puts "level $level, mode $mode, corner $corner, clocks [lsort [dict keys $families]]"
if {$mode eq "func" && [llength $defined] != [llength $ratios]} {
    fail "$mode defines only [join $defined {, }] of the line clocks"
}

# PATHS BETWEEN THE RATIOS
# The worst path to each endpoint, launched by one clock (or its lane copies) and captured by
# the other; a clock the mode does not define has no paths. Paths from or to a port are left
# out: they are the port budgets' figures, and once the lanes' clocks are added the ports'
# reference registers no longer hold in this session. A port's name has no hierarchy divider.
# Several paths an endpoint are searched, so that a port path cannot hide a register path.
proc family {name} {
    if {[string match top_* $name]} {
        return [get_clocks [string range $name 4 end]]
    }
    if {[string match lanes_* $name]} {
        set base [string range $name 6 end]
        return [get_clocks [lsearch -all -inline -not -exact [dict keys [dict filter $::families value $base]] $base]]
    }
    get_clocks [dict keys [dict filter $::families value $name]]
}

proc is_port {pin} {
    expr {[string first / [get_full_name $pin]] < 0}
}

# Flat, the lane boundary is also timed as it is, from the top's clk_qtr to the lanes' copies and
# back, which the lanes' timing views capture and launch on clk_line instead.
if {$level eq "flat"} {
    lappend pairs top_clk_qtr lanes_clk_qtr lanes_clk_qtr top_clk_qtr
    if {"clk_qtr" in $defined} { lappend defined top_clk_qtr lanes_clk_qtr }
}

set channel [open $out w]
foreach {from to} $pairs {
    foreach delay {max min} check {setup hold} {
        set worst {}
        if {$from in $defined && $to in $defined} {
            foreach path [find_timing_paths -from [family $from] -to [family $to] -path_delay $delay \
                              -group_path_count 10000000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
                if {[is_port [get_property $path startpoint]] || [is_port [get_property $path endpoint]]} continue
                set endpoint [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} { dict set worst $endpoint $slack }
            }
        }
        set count [dict size $worst]
        set least [expr {$count ? [tcl::mathfunc::min {*}[dict values $worst]] : ""}]
        puts $channel [join [list $level $mode $corner $from $to $check $least $count] \t]
        puts [format "pair %-13s %-13s %-6s %10s ps %7d endpoints" $from $to $check \
                  [expr {$count ? [format %.1f $least] : "no paths"}] $count]
    }
}
close $channel
puts "RATIO DONE: $level $mode $corner"
