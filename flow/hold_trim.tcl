# HOLD DELAYS AFTER THE BALANCE
# The tree stage's hold repair sized its delay cells against the clocks of that stage, and the
# routed balance moves those clocks. A delay cell can then hold far more than hold needs and cost
# setup at the slow corner: on the 100 MHz top a dlygate4sd3_1 behind strobe_line took 1.17 ns at
# ss and left 0.999 ns of setup where the grade keeps 1.0, with about 0.3 ns of hold to spare at
# ff. The routed repair sizes and adds cells for setup but leaves a hold repair's delay cells as
# they are. So each delay cell on a path under the trim's setup margin steps down its ladder
# while hold at every scene keeps the routed hold margin.
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Worst slack over the scenes, in ns.
proc pin_slack {iterm side} {
    return [get_property [sta_pin $iterm] slack_$side]
}

# A level may trim to a setup margin of its own, above the routed repair's.
set trim_setup_margin $routed_setup_margin
if {[info exists hold_trim_setup_margin]} {
    set trim_setup_margin $hold_trim_setup_margin
}

set start_cells [cell_snapshot $block]
set start_nets  [net_snapshot $block]
global_route -start_incremental
set trimmed 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set ladder {}
    foreach candidate $hold_trim_ladders {
        if {$master_name in $candidate} {
            set ladder [lrange $candidate [expr {[lsearch -exact $candidate $master_name] + 1}] end]
        }
    }
    set output [output_pin $inst]
    if {[llength $ladder] == 0 || [$inst isDoNotTouch] || $output eq "NULL"} continue
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
    set setup [pin_slack $output max]
    if {$setup >= $trim_setup_margin} continue

    set kept $master_name
    foreach smaller $ladder {
        $inst swapMaster [[ord::get_db] findMaster $smaller]
        if {[pin_slack $output min] < $routed_hold_margin} {
            $inst swapMaster [[ord::get_db] findMaster $kept]
            break
        }
        set kept $smaller
        if {[pin_slack $output max] >= $trim_setup_margin} break
    }
    if {$kept ne $master_name} {
        puts [format "hold_trim: %s %s to %s, setup %.3f to %.3f ns, hold %.3f ns" [$inst getName] \
                  [regsub {^.*__} $master_name {}] [regsub {^.*__} $kept {}] $setup \
                  [pin_slack $output max] [pin_slack $output min]]
        incr trimmed
    }
}
legalize_changed_cells $block $start_cells
destroy_touched_wires $block $start_cells $start_nets
global_route -end_incremental
puts "hold_trim: $trimmed delay cells made smaller"
if {$trimmed > 0} {
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $build_dir/reports/${routed_stage}_trim_drc.rpt
    write_db $build_dir/$routed_stage.odb
    read_routed_parasitics $build_dir/$routed_stage
    report_timing_summary ${routed_stage}_hold_trim
}
