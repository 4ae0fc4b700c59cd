source flow/common.tcl
read_stage place
set mode $::env(MODE)
read_mode_constraints $mode
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# SIZE
set cells 0
set flops 0
set taps 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} {
        incr flops
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "report_place: %s cells %d, flops %d, taps %d, cell area %.0f um2, core %.0f um2, utilization %.1f%%" \
          $mode $cells $flops $taps $cell_area $core_area [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]

# TIMING
puts [format "report_place: %s setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $mode \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
          [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PATH CLASSES
# The worst setup path of each class that the 100 MHz top's slack has depended on, so that a
# change can be judged at placement, class by class. A class with no path in the mode says so.
if {$level eq "brassica_car"} {
    source flow/settings/path_classes.tcl
    foreach {name from to} $path_classes {
        set worst [class_worst_end $from $to]
        if {$worst eq ""} {
            puts [format "report_place: %s class %s: no path" $mode $name]
            continue
        }
        puts [format "report_place: %s class %s worst setup slack %.3f ns, %s to %s" $mode $name \
                  [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
                  [get_full_name [get_property $worst endpoint]]]
    }
}

# CONGESTION
# A trial global route on the partition's layers, with the platform's flat adjustment.
if {$mode eq $main_mode} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
    global_route -allow_congestion -congestion_report_file $build_dir/reports/congestion.rpt
}
