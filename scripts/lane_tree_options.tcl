proc fail {message} {
    puts "OPTIONS FAIL: $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

# INPUTS
# OPTIONS_DB is a global routing database of the lane, timed on placement estimates after the
# edit of OPTIONS_VARIANT. Without it, LANE_NETLIST and LANE_SPEF are timed as extracted, and
# only cell sizes are tried, since a changed net has no parasitics there.
set libs [input OPTIONS_LIBS]
set variant [input OPTIONS_VARIANT]
foreach lib $libs { read_liberty $lib }
if {[info exists ::env(OPTIONS_DB)] && $::env(OPTIONS_DB) ne ""} {
    read_db $::env(OPTIONS_DB)
    set estimated 1
} else {
    read_verilog [input LANE_NETLIST]
    link_design pktz_lane
    read_spef [input LANE_SPEF]
    set estimated 0
}
set ::clock_tree_built 1
read_sdc constraints/pktz_lane_func.sdc
set_propagated_clock [all_clocks]
if {$estimated} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# QUERIES
proc one_cell {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} { fail "[llength $cells] cells match $pattern" }
    unset_dont_touch $cells
    return [get_full_name $cells]
}

proc inst {name} {
    set found [[ord::get_db_block] findInst $name]
    if {$found eq "NULL"} { fail "no instance $name" }
    $found setDoNotTouch 0
    return $found
}

# Mean of early and late arrival at SS over each clock's registers, the FIFO's apart.
proc means {label} {
    if {$::estimated} { estimate_parasitics -placement }
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
        set name [get_full_name $pin]
        sta::with_output_to_variable text {report_arrival $name}
        if {![regexp -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
            fail "no clock arrival at $name"
        }
        if {[string match u_infifo.g_entry* $name]} { set clock FIFO }
        lappend middle($clock) [expr {($early + $late) / 2.0}]
    }
    set line [format "%-60s" $label]
    foreach clock {FIFO clk_qtr clk_half clk_line} {
        set total 0.0
        foreach value $middle($clock) { set total [expr {$total + $value}] }
        append line [format "  %s %.1f" $clock [expr {$total / [llength $middle($clock)]}]]
    }
    puts $line
}

# EDITS
proc move_loads {from_net to_net} {
    foreach iterm [$from_net getITerms] {
        if {![$iterm isInputSignal]} continue
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $to_net
    }
}

proc remove_buffer {buffer} {
    foreach pin {A Y} { [$buffer findITerm $pin] disconnect }
    odb::dbInst_destroy $buffer
}

proc resize {cells cell} {
    foreach name $cells { replace_cell [get_cells $name] [get_lib_cells $cell] }
}

proc size_stages {label} {
    foreach cell {BUFx4f BUFx8 BUFx12f BUFx16f} {
        resize $::stages ${cell}_ASAP7_75t_R
        means "$label, stages $cell"
    }
}

# TREE CELLS
set qtr_gate [one_cell u_clkrst.u_icg_qtr.u_icg]
set entry_gates [lmap cell [get_cells u_infifo.g_entry*.u_icg.u_icg] { get_full_name $cell }]
set gate_buffers [list [one_cell clk_qtr_gates0*] [one_cell clk_qtr_gates1*]]
set root_buffer [one_cell clk_root*]
set stages [list [one_cell clk_qtr_stage*] [one_cell clk_line_stage*] [one_cell clk_half_stage*] [one_cell clk_qtr_trunk*]]
foreach name $entry_gates { unset_dont_touch [get_cells $name] }
foreach leaf [get_cells *_leaf*] { unset_dont_touch $leaf }
means "as built"

if {!$estimated} {
    switch $variant {
        fifo_leaves {
            foreach cell {BUFx6f BUFx10 BUFx12f BUFx16f} {
                resize [lmap leaf [get_cells clk_entry*_leaf*] { get_full_name $leaf }] ${cell}_ASAP7_75t_R
                means "FIFO leaves $cell"
            }
        }
        branch_stages {
            set line_stage [lindex $stages 1]
            set built [get_property [get_cells $line_stage] ref_name]
            foreach cell {BUFx2 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f} {
                resize [lrange $stages 1 2] ${cell}_ASAP7_75t_R
                means "clk_line and clk_half stages $cell"
            }
            resize [list $line_stage] $built
            resize [list [lindex $stages 2]] BUFx6f_ASAP7_75t_R
            foreach cell {BUFx6f BUFx8 BUFx10 BUFx12f} {
                resize [lmap leaf [get_cells clk_half_leaf*] { get_full_name $leaf }] ${cell}_ASAP7_75t_R
                means "clk_half stage BUFx6f, leaves $cell"
            }
        }
        default { fail "no variant $variant on an extraction" }
    }
    exit 0
}

set block [ord::get_db_block]
set qtr_inst [inst $qtr_gate]
set mux_net [[$qtr_inst findITerm CLK] getNet]
set qtr_net [[$qtr_inst findITerm GCLK] getNet]
set root_net [[[inst $root_buffer] findITerm Y] getNet]
set buffer_insts [lmap name $gate_buffers { inst $name }]

switch $variant {
    no_gate_buffers {
        # The divider gate drives the entry gates itself.
        foreach buffer $buffer_insts {
            move_loads [[$buffer findITerm Y] getNet] $qtr_net
            remove_buffer $buffer
        }
        foreach gate {ICGx5 ICGx8DC} {
            resize [list $qtr_gate] ${gate}_ASAP7_75t_R
            means "no gate buffers, divider gate $gate"
            resize $entry_gates ICGx5_ASAP7_75t_R
            means "no gate buffers, divider gate $gate, entry gates ICGx5"
            resize $entry_gates ICGx8DC_ASAP7_75t_R
        }
    }
    clone {
        # A second divider gate on the same clock and enables drives the second half.
        set clone [odb::dbInst_create $block [$qtr_inst getMaster] clk_qtr_gate_clone]
        foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$qtr_inst findITerm $pin] getNet] }
        set clone_net [odb::dbNet_create $block clk_qtr_gate_clone]
        [$clone findITerm GCLK] connect $clone_net
        lassign [$qtr_inst getLocation] x y
        $clone setLocation $x [expr {$y - 270}]
        $clone setPlacementStatus PLACED
        foreach buffer $buffer_insts net [list $qtr_net $clone_net] {
            move_loads [[$buffer findITerm Y] getNet] $net
            remove_buffer $buffer
        }
        foreach gate {ICGx5 ICGx8DC} {
            resize [list $qtr_gate clk_qtr_gate_clone] ${gate}_ASAP7_75t_R
            means "divider gate cloned, $gate"
        }
    }
    fold_two {
        # Entry gates from the line root: both gate buffers on the mux, the divider gate behind
        # the root buffer.
        [$qtr_inst findITerm CLK] disconnect
        [$qtr_inst findITerm CLK] connect $root_net
        foreach buffer $buffer_insts {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $mux_net
        }
        size_stages "fold, two gate buffers on the mux"
    }
    fold_one {
        [$qtr_inst findITerm CLK] disconnect
        [$qtr_inst findITerm CLK] connect $root_net
        lassign $buffer_insts first second
        [$first findITerm A] disconnect
        [$first findITerm A] connect $mux_net
        move_loads [[$second findITerm Y] getNet] [[$first findITerm Y] getNet]
        remove_buffer $second
        resize [list [lindex $gate_buffers 0]] BUFx16f_ASAP7_75t_R
        size_stages "fold, one BUFx16f gate buffer on the mux"
    }
    fold_root {
        # Entry gates and divider gate all behind one strong root buffer.
        [$qtr_inst findITerm CLK] disconnect
        [$qtr_inst findITerm CLK] connect $root_net
        foreach buffer $buffer_insts {
            move_loads [[$buffer findITerm Y] getNet] $root_net
            remove_buffer $buffer
        }
        foreach cell {BUFx16f BUFx24} {
            resize [list $root_buffer] ${cell}_ASAP7_75t_R
            means "fold, everything behind a $cell root buffer"
        }
    }
    mux_copy {
        # A copy of the scan clock mux on the same inputs drives the root buffer.
        set mux [inst u_clkrst.u_mux_line.u_mux]
        set copy [odb::dbInst_create $block [$mux getMaster] clk_mux_side]
        foreach pin {A1 A2 B1 B2} { [$copy findITerm $pin] connect [[$mux findITerm $pin] getNet] }
        set copy_net [odb::dbNet_create $block clk_side_root]
        [$copy findITerm Y] connect $copy_net
        lassign [$mux getLocation] x y
        $copy setLocation $x [expr {$y + 270}]
        $copy setPlacementStatus PLACED
        set root_input [[inst $root_buffer] findITerm A]
        $root_input disconnect
        $root_input connect $copy_net
        means "mux copy drives the root buffer"
        foreach cell {BUFx3 BUFx4f BUFx6f BUFx12f} {
            resize [lrange $stages 1 2] ${cell}_ASAP7_75t_R
            means "mux copy, clk_line and clk_half stages $cell"
        }
    }
    default { fail "no variant $variant" }
}
