# WIRING FAULTS
# The router's wiring check prints a line for each fault, its kind first and the net's name
# second (Loop net9341 met1 (400.89, 1099.73)), and returns the count. The names are taken from
# those lines, and a count that the lines do not account for stops the stage.
proc wiring_fault_nets {block} {
    utl::redirectStringBegin
    set count [check_wiring -verbose]
    set text [utl::redirectStringEnd]
    set nets {}
    set lines 0
    foreach line [split $text \n] {
        if {[string match {\[*} $line] || [llength $line] < 2} continue
        set name [lindex $line 1]
        if {[$block findNet $name] eq "NULL"} {
            error "wiring check line names no net of the block: $line"
        }
        incr lines
        lappend nets $name
    }
    if {$lines != $count} {
        error "the wiring check counts $count faults, but $lines lines name a net"
    }
    return [lsort -unique $nets]
}

# LAYER RANGE OF NETS
# The layout tool keeps a net's layer range through its routers and repairs, and buffers that a
# repair puts on such a net take the range over.
proc keep_nets_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# ROUTED REPAIR
# Setup, hold and slew repair on the detailed routes. Each round extracts with the slow corner's
# rules and routes its changes again on the level's layers. An empty slew margin leaves the
# design repair at its default.
proc repair_routed_layout {hold_margin setup_options slew_margin rules bottom_layer top_layer} {
    set options [list -hold_margin $hold_margin {*}$setup_options \
                     -extract_args [list -ext_model_file $rules] \
                     -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]]
    if {$slew_margin ne ""} {
        lappend options -design_args [list -slew_margin $slew_margin]
    }
    repair_routed_timing {*}$options
}

# WIRING CHECK
# Count of open, looped or dangling wires on the routed layout.
proc wiring_fault_count {} {
    return [check_wiring]
}
