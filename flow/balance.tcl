source flow/common.tcl
read_stage_corners route
set block [ord::get_db_block]
set routed_stage balance

# ROUTED BALANCE AND REPAIR
# A level with a clock trunk balances the trunk's groups on the routed layout first and then
# repairs setup, hold and slew against the clocks as they stay. Balanced after the repairs, the
# groups moved by up to 0.4 ns with nothing to mend the paths that they had shortened. The
# balance measures with the derates and the mux gates' case analysis lifted and then reads the
# constraints again, which takes a session without the hold repair scenes: with them loaded, the
# port budgets read again lost their clock reference pins. So both steps run here, in a session
# of their own. Other levels repair in the route stage and pass through.
if {[info exists clock_trunk]} {
    set ::clock_tree_built 1
    read_repair_constraints
    set_placement_padding -masters $tie_cell -left 1 -right 1
    file mkdir $build_dir/reports
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
    route_trunk_on_its_layers
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    read_routed_parasitics $build_dir/$routed_stage
    report_timing_summary balance_start
    source flow/clock_rebalance.tcl

    add_hold_repair_scenes
    read_routed_parasitics $build_dir/$routed_stage
    report_timing_summary balance_rebalanced
    source flow/routed_repair.tcl
    report_design_area
}

# SAVE
write_db $build_dir/$routed_stage.odb
