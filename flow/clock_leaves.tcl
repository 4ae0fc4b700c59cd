# LEAVES
# The trunk ends at its taps and at the port 0 clock muxes. The tree builder builds a tree on
# each tap net and each mux output and leaves the trunk as laid.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# NEAREST TAP
# Each register that the floorplan gave to a tap moves to the nearest tap of its clock whose
# patterns name it.
proc matching_taps {port inst_name} {
    set taps {}
    foreach {name parent x y patterns} $::clock_taps {
        if {[trunk_port $name] ne $port} continue
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                lappend taps $name
                break
            }
        }
    }
    return $taps
}

set tap_points [dict create]
foreach {name parent x y patterns} $clock_taps {
    set tap [$block findInst $name]
    set box [$tap getBBox]
    dict set tap_points $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set moved 0
foreach {name parent x y patterns} $clock_taps {
    set port [trunk_port $name]
    set net [$block findNet [trunk_net_name $name]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set inst_name [string map {\\ {}} [$inst getName]]
        set box [$inst getBBox]
        set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best $name
        set best_distance ""
        foreach tap [matching_taps $port $inst_name] {
            lassign [dict get $tap_points $tap] tap_x tap_y
            set distance [expr {abs($tap_x - $sink_x) + abs($tap_y - $sink_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $tap
                set best_distance $distance
            }
        }
        if {$best ne $name} {
            $iterm disconnect
            $iterm connect [$block findNet [trunk_net_name $best]]
            incr moved
        }
    }
}
foreach {name parent x y patterns} $clock_taps {
    puts "clock_leaves: $name drives [expr {[llength [[$block findNet [trunk_net_name $name]] getITerms]] - 1}] sinks"
}
puts "clock_leaves: $moved sinks moved to a nearer tap"

# A tap that is left with no sink drives nothing and gets no tree.
set leaf_nets {}
foreach {name parent x y patterns} $clock_taps {
    if {[llength [[$block findNet [trunk_net_name $name]] getITerms]] > 1} {
        lappend leaf_nets [trunk_net_name $name]
    }
}
lassign $muxed_clock_pins muxed_master muxed_pin
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $muxed_master} {
        lappend leaf_nets [[clock_gate_source_net [[$inst findITerm $muxed_pin] getNet]] getName]
    }
}
# Each register group behind a clock gate gets a tree of its own below the gate, which stands
# among its tap's leaves. These trees are built first, so that the trees of the taps and muxes
# count the time behind each gate and start the gate that much earlier than the registers
# beside it. Built in one pass with the taps, the registers behind the capture gates came up to
# 1.8 ns later than those beside them. The port 0 clock muxes' own gates feed their output gate
# and are no roots.
set mux_gates {}
foreach pattern $cts_free_pins {
    foreach pin [get_pins -quiet $pattern] {
        lappend mux_gates [get_full_name [get_cells -of_objects $pin]]
    }
}
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
    if {[string map {\\ {}} [$inst getName]] in $mux_gates} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 2} {
        lappend gated_nets [$net getName]
    }
}
puts "clock_leaves: [llength $gated_nets] gated nets get a tree below their gate"
clock_tree_synthesis -clk_nets $gated_nets -buf_list $cts_buffers -max_skew $cts_max_skew \
    -max_sink_slew $cts_max_sink_slew {*}$cts_options {*}$cts_leaf_options
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $cts_buffers -max_skew $cts_max_skew \
    -max_sink_slew $cts_max_sink_slew {*}$cts_options {*}$cts_leaf_options
source flow/clock_balance.tcl
