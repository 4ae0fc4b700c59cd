source flow/common.tcl
read_stage_corners balance
set ::clock_tree_built 1
set block [ord::get_db_block]
set failures 0
file mkdir $build_dir/reports

proc fail {text} {
    puts "finish: FAIL $text"
    incr ::failures
}

# SLEW WITH THE SCAN CONTROLS FREE
# With the other modes' hold scenes loaded, the routed repair reads every net that the main mode
# holds constant (behind scan_en, for one) at that value, without a slew, so a long scan enable
# branch passes it. On the 80 MHz top sign-off then read 0.644 ns against 0.5 at antbuf20942,
# where this check reads 0.72. A level with routed_slew_limit has the slews of those nets read
# again here, with the main mode alone and the scan controls free. The routed repair undoes its
# rounds there, because other drivers stay over its margin, so each such net that misses gets a
# buffer halfway along instead and is routed again. Other nets were judged by the routed repair.
source flow/layout_edits.tcl

proc held_nets {} {
    set nets [dict create]
    foreach pin [get_pins -hierarchical *] {
        # A tie cell's unused output has no net, and the queries fail on it.
        if {[catch {
            if {[sta::pin_direction $pin] eq "output" && [sta::pin_sim_logic_value $pin] in {0 1}} {
                dict set nets [get_full_name [get_nets -of_objects $pin]] 1
            }
        }]} continue
    }
    return $nets
}

proc slew_miss_pins {nets} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {[llength $line] != 5 || [lindex $line 4] ne "(VIOLATED)"} continue
        set net_name [get_full_name [get_nets -of_objects [get_pins [lindex $line 0]]]]
        if {[dict exists $nets $net_name]} {
            lappend pins [lindex $line 0]
        }
    }
    return $pins
}

proc split_slow_nets {block pins buffer_cell} {
    set loads_by_net [dict create]
    foreach name $pins {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        if {[get_property $pin direction] eq "input"} {
            dict lappend loads_by_net [get_full_name $net] $name
        } elseif {![dict exists $loads_by_net [get_full_name $net]]} {
            dict set loads_by_net [get_full_name $net] {}
        }
    }
    set micron [$block getDbUnitsPerMicron]
    set count 0
    dict for {net_name loads} $loads_by_net {
        set net [$block findNet $net_name]
        if {[$net isDoNotTouch]} {
            puts "finish: net $net_name is not to be touched, so its slew is left to sign-off"
            continue
        }
        set driver_xy {}
        set load_iterms {}
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set driver_xy [$iterm getAvgXY]
            } elseif {[llength $loads] == 0 || $name in $loads} {
                lappend load_iterms $iterm
            }
        }
        if {$driver_xy eq "" || [lindex $driver_xy 0] == 0 || [llength $load_iterms] == 0} {
            error "finish: net $net_name has no placed driver or no load to split it at"
        }
        set x 0.0
        set y 0.0
        set load_names {}
        foreach iterm $load_iterms {
            lassign [$iterm getAvgXY] found load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
            lappend load_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        set x [expr {($x / [llength $load_iterms] + [lindex $driver_xy 1]) / 2.0 / $micron}]
        set y [expr {($y / [llength $load_iterms] + [lindex $driver_xy 2]) / 2.0 / $micron}]
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $load_names] -location [list $x $y] \
            -buffer_name slew_split -net_name slew_split
        puts [format "finish: net %s split at (%.1f, %.1f) before %s" $net_name $x $y [join $load_names {, }]]
        incr count
    }
    return $count
}

if {[info exists routed_slew_limit]} {
    read_mode_constraints $main_mode
    set held [held_nets]
    puts "finish: [dict size $held] nets held constant in $main_mode"
    foreach port $repair_free_ports {
        unset_case_analysis [get_ports $port]
    }
    set_max_transition $routed_slew_limit [current_design]
    set_placement_padding -masters $tie_cell -left 1 -right 1
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
    route_trunk_on_its_layers
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set rounds 0
    while 1 {
        read_routed_parasitics $build_dir/finish
        set miss_pins [slew_miss_pins $held]
        puts "finish: [llength $miss_pins] slew misses on held nets with the scan controls free after $rounds rounds"
        if {[llength $miss_pins] == 0 || $rounds == 3} {
            break
        }
        incr rounds
        set start_cells [cell_snapshot $block]
        set start_nets [net_snapshot $block]
        global_route -start_incremental
        split_slow_nets $block $miss_pins $slew_split_buffer
        legalize_changed_cells $block $start_cells
        destroy_touched_wires $block $start_cells $start_nets
        global_route -end_incremental
        detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
            -output_drc $build_dir/reports/finish_split_drc.rpt
    }
    if {[llength $miss_pins] > 0} {
        fail "[llength $miss_pins] slew misses on held nets with the scan controls free after three rounds: [join $miss_pins {, }]"
    }
} else {
    read_mode_constraints $main_mode
}

source flow/metal_holes.tcl

# FILL
filler_placement $fill_cells
global_connect

# CHECKS
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/placement.rpt} message]} {
    fail "check_placement: $message"
}
set drc_report $build_dir/reports/final_drc.rpt
drt::check_drc -output_file $drc_report
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $channel
} else {
    fail "the router's check wrote no report"
}
if {$markers > 0} {
    fail "$markers router DRC markers, see $drc_report"
}
set antennas [check_antennas -report_file $build_dir/reports/final_antenna.rpt]
if {$antennas > 0} {
    fail "$antennas antenna violations"
}
set wiring [wiring_fault_count]
if {$wiring > 0} {
    fail "the wiring check found $wiring faults"
}
puts "finish: router DRC markers $markers, antenna violations $antennas, wiring faults $wiring"

# SAVE
# Extraction drops the router's patches, so every layout file is written before it.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $netlist_skip_cells $build_dir/final.v

# FINAL TIMING
read_routed_parasitics $build_dir/final
report_timing_summary finish
set report $build_dir/reports/final_timing.txt
report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach scene [sta::scenes] {
    report_clock_skew -scenes [$scene name] -digits 3 >> $report
}
report_design_area

if {$failures > 0} {
    puts "finish: $failures checks failed"
    exit 1
}
