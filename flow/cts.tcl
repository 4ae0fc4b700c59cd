source flow/common.tcl
read_stage_corners place
read_repair_constraints
set block [ord::get_db_block]

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic. Outputs leave straight from
# their registers, so each port gets its own buffer, and later repairs are told to keep them.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# LEGALIZATION
# conb_1 beside some cells breaks the kit's npc.2 rule, so it keeps a site free on either side
# through every legalization.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_timing_summary cts_before_tree

# CLOCK TREE
# Where clock muxes feed macros, the case analysis on the mux gates is lifted while the tree is
# built, so each source clock is balanced through its own gate to the macro and its registers.
# A level may also give the tree a slew aim below the design's limit, for the routed wires.
if {[info exists cts_free_pins]} {
    foreach pattern $cts_free_pins {
        unset_case_analysis [get_pins $pattern]
    }
}
set cts_options {}
if {[info exists cts_max_slew]} {
    set_max_transition $cts_max_slew -clock_path [all_clocks]
    lappend cts_options -max_slew $cts_max_slew
}
if {[info exists clock_trunk]} {
    source flow/clock_leaves.tcl
} elseif {[info exists gated_tree_options]} {
    # The trees below the clock gates are built first, each as one shallow cluster, and the
    # clock's tree then counts the time behind each gate and reaches the gates that much
    # earlier than the registers beside them.
    set gated_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 2} {
            lappend gated_nets [$net getName]
        }
    }
    puts "cts: [llength $gated_nets] gated nets get a tree below their gate"
    place_gates_at_leaves $gated_nets
    detailed_placement
    clock_tree_synthesis -clk_nets $gated_nets -buf_list $cts_buffers -max_skew $cts_max_skew \
        -max_sink_slew $cts_max_sink_slew {*}$cts_options {*}$gated_tree_options
    clock_tree_synthesis -clk_nets [get_full_name [get_nets -of_objects [get_ports $clock_port]]] \
        -buf_list $cts_buffers -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew {*}$cts_options
} else {
    clock_tree_synthesis -buf_list $cts_buffers -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew {*}$cts_options
}
detailed_placement

# PORT BUDGETS WITH THE TREE
# The port delays count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again.
set ::clock_tree_built 1
read_repair_constraints
estimate_parasitics -placement
report_timing_summary cts_after_tree

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
add_hold_repair_scenes
estimate_parasitics -placement

# A level may have hold repair keep the setup margin. On the 100 MHz top, hold repair without it
# put a 0.86 ns delay on a strobe port's net, ahead of the cone that the strobe shares with its
# input register, and took back most of what setup repair had gained there.
set hold_options {}
if {[info exists hold_keeps_setup_margin] && $hold_keeps_setup_margin} {
    lappend hold_options -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $estimated_hold_margin {*}$hold_options
detailed_placement
estimate_parasitics -placement
report_timing_summary cts_repaired

# REPORTS
file mkdir $build_dir/reports
set report $build_dir/reports/cts.txt
set channel [open $report w]
close $channel
foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        puts [format "cts: %s %s mean clock arrival %.3f ns" $corner $name [mean_clock_arrival $name $corner]]
    }
    report_clock_skew -scenes $corner -digits 3 >> $report
    report_clock_latency -scenes $corner -digits 3 >> $report
}
report_checks -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# SAVE
write_db $build_dir/cts.odb
report_design_area
