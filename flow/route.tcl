source flow/common.tcl
read_stage_corners cts
set ::clock_tree_built 1
read_repair_constraints
set block [ord::get_db_block]
set_placement_padding -masters $tie_cell -left 1 -right 1

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_timing_summary route_global

# TIMING ON GLOBAL ROUTES
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $estimated_hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary route_repaired

# ANTENNAS
# The margin keeps each net well below the kit's ratio, because the detailed routes come out
# longer than the global ones.
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_antennas -report_file $build_dir/reports/antenna_global.rpt

# DETAILED ROUTE
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/reports/route_drc.rpt
set antenna_count [check_antennas -report_file $build_dir/reports/antenna.rpt]
puts "route: $antenna_count antenna violations after detailed route"

# SAVE
# Extraction drops the router's patches, so the database is written first.
write_db $build_dir/route.odb

# ROUTED TIMING
read_routed_parasitics $build_dir/route
report_timing_summary route_extracted
set misses 0
foreach scene [sta::scenes] {
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
        incr misses
    }
}
if {$misses > 0} {
    set slow_rules $::env(RC_RULES_DIR)/[dict get $extraction_corners [lindex $repair_corners 0]]
    repair_routed_timing -hold_margin $routed_hold_margin \
        -extract_args [list -ext_model_file $slow_rules] \
        -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
    report_timing_summary route_routed_repair
    write_db $build_dir/route.odb
}
report_design_area
