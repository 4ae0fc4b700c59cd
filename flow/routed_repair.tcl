# Setup, hold and slew repair on the detailed routes, then the mends of faulty wires. The stage
# that sources this names itself in routed_stage, whose database and parasitics it rewrites.
set margin_options {}
if {[info exists routed_setup_margin]} {
    lappend margin_options -setup_margin $routed_setup_margin
}
set misses 0
foreach scene [sta::scenes] {
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
        incr misses
    }
}
# A level may also send every routed layout through the repair, with part of each slew limit in
# hand. On the top, sign-off read a partition's scan input, fed by a small inverter across the
# loader channel, at 0.69 ns against 0.5, where this flow's own timer read less.
set routed_slew_margin ""
if {[info exists routed_slew_repair]} {
    puts "$routed_stage: [sta::max_slew_violation_count] slew misses on the routed wires"
    incr misses
    set routed_slew_margin $repair_slew_margin
}
set slow_rules [extraction_rules [lindex $repair_corners 0]]
if {$misses > 0} {
    repair_routed_layout $routed_hold_margin $margin_options $routed_slew_margin $slow_rules \
        $min_routing_layer $max_routing_layer
    report_timing_summary ${routed_stage}_routed_repair
    write_db $build_dir/$routed_stage.odb
}

# ROUTED SLEW AFTER THE REPAIR
# The routed repair routes its changes again, and the antenna repeaters of that route are
# judged by its own quick extraction only. On both tops one such net read 0.504 ns of slew
# against 0.5 at sign-off (antbuf20574 of the 80 MHz top), where this stage's full extraction
# read less than 0.5. A level with routed_slew_limit is therefore extracted again in full and
# held to that tighter limit, and the repair repeats while a miss remains, three rounds at most.
if {[info exists routed_slew_limit]} {
    set_max_transition $routed_slew_limit [current_design]
    for {set round 1} {$round <= 3} {incr round} {
        read_routed_parasitics $build_dir/$routed_stage
        set slew_misses [sta::max_slew_violation_count]
        puts "$routed_stage: $slew_misses slew misses after routed repair round $round"
        if {$slew_misses == 0} {
            break
        }
        repair_routed_layout $routed_hold_margin $margin_options $routed_slew_margin $slow_rules \
            $min_routing_layer $max_routing_layer
        write_db $build_dir/$routed_stage.odb
    }
}

# HOLD DELAYS
# A level that keeps a routed setup margin may trim the hold repair's delay cells to it.
if {[info exists hold_trim_ladders]} {
    source flow/hold_trim.tcl
}

# WIRING MENDS
# The routed repair can leave a net whose wires close a loop, which the finish stage rejects.
# Each net with a wiring fault is routed again from scratch.
# A loop can form again where the new route meets the same pins, so this repeats, three rounds
# at most.
set faulty_nets [wiring_fault_nets $block]
for {set round 1} {$round <= 3 && [llength $faulty_nets] > 0} {incr round} {
    puts "$routed_stage: routing again [llength $faulty_nets] nets with wiring faults: [join $faulty_nets {, }]"
    global_route -start_incremental
    foreach name $faulty_nets {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $build_dir/reports/${routed_stage}_mend_drc.rpt
    set faulty_nets [wiring_fault_nets $block]
    puts "$routed_stage: [llength $faulty_nets] nets with wiring faults after mend round $round"
    write_db $build_dir/$routed_stage.odb
}
