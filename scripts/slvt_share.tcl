if {$argc < 3 || $argc % 2 == 0} {
    puts "SLVT FAIL: usage: slvt_share.tcl LIMIT_PCT LEVEL NETLIST \[LEVEL NETLIST ...\]"
    exit 1
}
set limit [lindex $argv 0]
set levels {}
foreach {level netlist} [lrange $argv 1 end] {
    if {![file readable $netlist]} {
        puts "SLVT FAIL: $level: no netlist $netlist"
        exit 1
    }
    dict set levels $level $netlist
}

# COUNT
# Kit cells end in _ASAP7_75t_ and their flavour: R, L, SL or SRAM.
foreach {level netlist} $levels {
    set cells($level) 0
    set slvt($level) 0
    set children($level) {}
    set modules 0
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*module\s} $line]} {
            incr modules
            continue
        }
        if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master instance]} continue
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
            incr cells($level)
            if {$flavour eq "SL"} { incr slvt($level) }
        } elseif {[dict exists $levels $master]} {
            dict incr children($level) $master
        }
    }
    close $file
    if {$modules != 1 || $cells($level) == 0} {
        puts "SLVT FAIL: $level: $netlist holds $modules modules and $cells($level) kit cells"
        exit 1
    }
}

# SHARE
# Each level on its own cells, and a level that instantiates others also with their cells.
proc total {level kind} {
    upvar #0 $kind count children children
    set sum [set count($level)]
    dict for {child copies} $children($level) { incr sum [expr {$copies * [total $child $kind]}] }
    return $sum
}

set failed 0
puts [format "%-22s %8s %8s %8s %8s" level cells SLVT share limit]
foreach level [dict keys $levels] {
    set rows [list $level $cells($level) $slvt($level)]
    if {[dict size $children($level)]} {
        lappend rows "$level and blocks" [total $level cells] [total $level slvt]
    }
    foreach {label all fast} $rows {
        set share [expr {100.0 * $fast / $all}]
        set verdict ""
        if {$share > $limit} {
            set verdict over
            set failed 1
        }
        puts [format "%-22s %8d %8d %7.2f%% %7.1f%% %s" $label $all $fast $share $limit $verdict]
    }
}
puts [expr {$failed ? "SLVT FAIL" : "SLVT PASS"}]
exit $failed
