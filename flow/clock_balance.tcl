# BALANCE
# Each branch of the trunk ends at a group of sinks: a tap with its leaf tree, a port 0 clock
# mux with its own leaves (one group for each source clock), or a partition's clock pin, whose
# flops lie the view's insertion delay behind it. Every group of a clock is brought to the mean
# arrival of its latest group by delay cells laid in front of the group's root pin. Arrivals are
# nominal, at the slow corner, with the case analysis on the mux gates lifted.
# The wires are priced by a global route. Estimated from placement, the groups came out 0.3 to
# 0.8 ns early against the routed layout, the more so in the crowded port 1 channels, and the
# routed skew was 0.5 ns. Priced by the global route they lay within 0.17 ns of it.
unset_timing_derate
proc price_wires {} {
    estimate_parasitics -global_routing
}
if {![info exists balance_report_only] || !$balance_report_only} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
    route_trunk_on_its_layers
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    detailed_placement
    global_route -allow_congestion
    price_wires
}

source flow/clock_groups.tcl

proc balance_clock {port} {
    set means [dict create]
    foreach group $::groups {
        if {[dict get $group port] ne $port} continue
        dict set means [dict get $group name] [group_mean $group]
        puts [format "clock_balance: %s %s %.3f ns before" $port [dict get $group name] [dict get $means [dict get $group name]]]
    }
    set target [expr {[tcl::mathfunc::max {*}[dict values $means]] - [balance_target_offset $port]}]
    puts [format "clock_balance: %s target %.3f ns" $port $target]
    foreach group $::groups {
        if {[dict get $group port] ne $port} continue
        set name [dict get $group name]
        set before [dict get $means $name]
        set mean $before
        set cells {}
        # A cell that overshoots the target by more than the tolerance is taken out again and
        # the next smaller one is tried.
        set candidates $::balance_delay_cells
        while {$target - $mean > $::balance_tolerance && [llength $candidates] > 0} {
            set chosen ""
            foreach {cell delay} $candidates {
                if {$delay <= $target - $mean + $::balance_tolerance} {
                    set chosen $cell
                    break
                }
            }
            if {$chosen eq ""} break
            set buffer [lay_delay $group $chosen]
            price_wires
            set trial [group_mean $group]
            if {$trial > $target + $::balance_tolerance} {
                take_out_delay $group [$::block findInst [get_full_name $buffer]]
                price_wires
                set candidates [lrange $candidates [expr {[lsearch -exact $candidates $chosen] + 2}] end]
                continue
            }
            set_dont_touch $buffer
            lappend cells [regsub {^.*__} $chosen {}]
            set mean $trial
        }
        puts [format "clock_balance: %-44s %-8s %4d sinks  %.3f -> %.3f ns  %s" $name $port \
                  [llength [dict get $group sinks]] $before $mean [expr {[llength $cells] ? [join $cells " "] : "no delay"}]]
    }
}

# A report of the groups alone, for a layout read with its extracted parasitics.
if {[info exists balance_report_only] && $balance_report_only} {
    foreach group $groups {
        puts [format "clock_balance: %-50s %-8s %4d sinks  %.3f ns" [dict get $group name] [dict get $group port] \
                  [llength [dict get $group sinks]] [group_mean $group]]
    }
    return
}
foreach port $balance_clocks {
    balance_clock $port
}
