# ROUTED BALANCE
# The tree stage balances the trunk's groups on global routes, and the groups still spread by
# up to 0.5 ns on the routed layout (the timing repairs, the detailed routes and the crowded
# port 1 channels move them apart). Each round measures every group on this stage's extraction
# and moves it to its clock's target with delay cells: taken out where a group is late, added
# where it is early. The target is the latest arrival that no group lies below once its delay
# cells are counted out, so for pix_clk it is the partitions' flops, which have none. The new and
# freed nets are routed again incrementally, and the layout is extracted for the next round.
source flow/layout_edits.tcl
foreach pattern $cts_free_pins {
    unset_case_analysis [get_pins $pattern]
}
unset_timing_derate
source flow/clock_groups.tcl

set rebalance_targets [dict create]
# Offset from the target that each group measured with each chain of delay cells, so that a
# step back to a chain already measured is priced by its measurement, not by the cells' delays.
# A chain is keyed in its order, nearest the root pin first. Only its far end takes the trunk's
# slow edge, so one group's cells laid again in the other order came 0.09 ns earlier.
set measured_chains [dict create]

proc chain_key {masters} {
    return [join $masters +]
}

# The chain after a step: the cell at index out taken out, and a cell in laid at the root pin.
proc stepped_chain {masters out in} {
    if {$out ne ""} {
        set masters [lreplace $masters $out $out]
    }
    if {$in ne ""} {
        set masters [linsert $masters 0 $in]
    }
    return $masters
}

# A step's resulting offset: the measured one where the group has had that chain before, else
# the estimate from the cells' delays.
proc priced {name masters out in estimate} {
    set key [chain_key [stepped_chain $masters $out $in]]
    if {[dict exists $::measured_chains $name $key]} {
        return [dict get $::measured_chains $name $key]
    }
    return $estimate
}

proc rebalance_round {round} {
    set edits 0
    foreach port $::balance_clocks {
        set means [dict create]
        set floors {}
        foreach group $::groups {
            if {[dict get $group port] ne $port} continue
            set mean [group_mean $group]
            dict set means [dict get $group name] $mean
            set removable 0.0
            foreach inst [delay_chain $group] {
                set removable [expr {$removable + [nominal_delay $inst]}]
            }
            lappend floors [expr {$mean - $removable}]
        }
        # The first round fixes the target, so that later rounds do not chase a moving one.
        if {![dict exists $::rebalance_targets $port]} {
            dict set ::rebalance_targets $port [expr {[tcl::mathfunc::max {*}$floors] - [balance_target_offset $port]}]
        }
        set target [dict get $::rebalance_targets $port]
        puts [format "clock_rebalance: round %d, %s target %.3f ns, groups %.3f to %.3f ns" $round $port $target \
                  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
        foreach group $::groups {
            if {[dict get $group port] ne $port} continue
            set name [dict get $group name]
            set offset [expr {[dict get $means $name] - $target}]
            set done {}
            set masters [lmap inst [delay_chain $group] {[$inst getMaster] getName}]
            dict set ::measured_chains $name [chain_key $masters] $offset

            # Each step takes out one delay cell, adds one or swaps one for another, whichever
            # leaves the group nearest its target by the cells' nominal delays, while that gets
            # nearer.
            while {abs($offset) > $::balance_tolerance} {
                set best ""
                set best_offset $offset
                set chain [delay_chain $group]
                for {set at 0} {$at < [llength $chain]} {incr at} {
                    set inst [lindex $chain $at]
                    set trial [priced $name $masters $at {} [expr {$offset - [nominal_delay $inst]}]]
                    if {abs($trial) < abs($best_offset) - 0.01} {
                        set best [list out $at]
                        set best_offset $trial
                    }
                }
                foreach {cell delay} $::balance_delay_cells {
                    set trial [priced $name $masters {} $cell [expr {$offset + $delay}]]
                    if {abs($trial) < abs($best_offset) - 0.01} {
                        set best [list in {} $cell]
                        set best_offset $trial
                    }
                    for {set at 0} {$at < [llength $chain]} {incr at} {
                        set inst [lindex $chain $at]
                        set trial [priced $name $masters $at $cell [expr {$offset - [nominal_delay $inst] + $delay}]]
                        if {abs($trial) < abs($best_offset) - 0.01} {
                            set best [list swap $at $cell]
                            set best_offset $trial
                        }
                    }
                }
                if {$best eq ""} break
                lassign $best action at cell
                if {$action in {out swap}} {
                    set inst [lindex $chain $at]
                    lappend done "-[regsub {^.*__} [[$inst getMaster] getName] {}]"
                    take_out_delay $group $inst
                }
                if {$action in {in swap}} {
                    set_dont_touch [lay_delay $group $cell]
                    lappend done "+[regsub {^.*__} $cell {}]"
                }
                set masters [stepped_chain $masters $at $cell]
                set offset $best_offset
                incr edits
            }
            if {[llength $done] > 0} {
                puts [format "clock_rebalance: %-50s %.3f ns  %s" $name [dict get $means $name] [join $done " "]]
            }
        }
    }
    return $edits
}

for {set round 1} {$round <= $rebalance_rounds} {incr round} {
    set start_cells [cell_snapshot $block]
    set start_nets  [net_snapshot $block]
    global_route -start_incremental
    set edits [rebalance_round $round]
    legalize_changed_cells $block $start_cells
    destroy_touched_wires $block $start_cells $start_nets
    global_route -end_incremental
    puts "clock_rebalance: round $round made $edits edits"
    if {$edits == 0} break
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $build_dir/reports/route_rebalance_drc.rpt
    write_db $build_dir/$routed_stage.odb
    read_routed_parasitics $build_dir/$routed_stage
}
# BEST MEASURED SETS
# The last round's steps are priced, not measured. Every group is measured once more, and a group
# that ends further from its target than with a chain of delay cells that it had before gets
# that chain back, in its order, whose arrival was measured.
proc restore_best_sets {} {
    set edits 0
    foreach group $::groups {
        set name [dict get $group name]
        set target [dict get $::rebalance_targets [dict get $group port]]
        set chain [delay_chain $group]
        set key [chain_key [lmap inst $chain {[$inst getMaster] getName}]]
        set offset [expr {[group_mean $group] - $target}]
        dict set ::measured_chains $name $key $offset
        set best_key $key
        set best_offset $offset
        dict for {other measured} [dict get $::measured_chains $name] {
            if {abs($measured) < abs($best_offset) - 0.01} {
                set best_key $other
                set best_offset $measured
            }
        }
        if {$best_key eq $key} continue
        foreach inst $chain {
            take_out_delay $group $inst
        }
        # Each cell is laid at the root pin, so the chain is laid from its far end.
        foreach cell [lreverse [split $best_key +]] {
            if {$cell ne ""} {
                set_dont_touch [lay_delay $group $cell]
            }
        }
        puts [format "clock_rebalance: %-50s %+.3f ns, back to {%s} measured at %+.3f ns" $name $offset \
                  [regsub -all {sky130_fd_sc_hd__} $best_key {}] $best_offset]
        incr edits
    }
    return $edits
}

set start_cells [cell_snapshot $block]
set start_nets  [net_snapshot $block]
global_route -start_incremental
set edits [restore_best_sets]
legalize_changed_cells $block $start_cells
destroy_touched_wires $block $start_cells $start_nets
global_route -end_incremental
puts "clock_rebalance: $edits groups back to their best measured set"
if {$edits > 0} {
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $build_dir/reports/route_rebalance_drc.rpt
    write_db $build_dir/$routed_stage.odb
    read_routed_parasitics $build_dir/$routed_stage
}
foreach group $groups {
    puts [format "clock_rebalance: %-50s %-8s %.3f ns" [dict get $group name] [dict get $group port] [group_mean $group]]
}

# The repairs after this stage time the layout with its derates and case analysis again.
read_repair_constraints
