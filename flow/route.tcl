source flow/common.tcl
read_stage_corners cts
set ::clock_tree_built 1
read_repair_constraints
add_hold_repair_scenes
set block [ord::get_db_block]
set_placement_padding -masters $tie_cell -left 1 -right 1

# MACRO INPUT DIODES
# The router's antenna check counts no wire on a hardened block's own pin layer, where sign-off
# found a met3 wire into a partition input over the side-area ratio (408 against 400). A level
# may name the masters whose inputs each get a diode beside the pin. Inputs without a gate in the
# abstract and clock pins get none.
if {[info exists diode_macro_masters]} {
    set diode_master [[ord::get_db] findMaster $antenna_diode]
    set diode_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $diode_macro_masters} continue
        set macro_box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net   [$iterm getNet]
            set mterm [$iterm getMTerm]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
            if {[$mterm getName] in $clock_ports || ![$mterm hasDefaultAntennaModel]} continue
            set pin [$iterm getBBox]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {[$pin xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin xMax]} {
                set x [expr {[$macro_box xMin] - round($diode_offset * [$block getDbUnitsPerMicron])}]
            } else {
                set x [expr {[$macro_box xMax] + round($diode_offset * [$block getDbUnitsPerMicron])}]
            }
            set diode [odb::dbInst_create $block $diode_master "macro_input_diode_$diode_count"]
            [$diode findITerm DIODE] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr diode_count
        }
    }
    global_connect
    detailed_placement
    puts "route: $diode_count diodes at the inputs of [join $diode_macro_masters {, }]"
}

# TRUNK INPUT DIODES
# The trunk's nets run up to 1,000 um on met4 and met5 into clock inverters, taps and gates. Where
# such a net broke the antenna ratio after detailed routing (470 against 400 on the 80 MHz top's
# pix_trunk_east), the router's cure routed it again on met1 to met3, which made the pixel trunk
# 0.12 ns slower and the top's mean arrival miss 4.0 ns. A diode beside every input on a trunk net
# raises the allowed ratio before any route is made.
if {[info exists clock_trunk]} {
    set diode_master [[ord::get_db] findMaster $antenna_diode]
    set trunk_diodes 0
    foreach {name parent x y kind} $clock_trunk {
        set net [$block findNet [trunk_net_name $name]]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            set pin [$iterm getBBox]
            set diode [odb::dbInst_create $block $diode_master "trunk_input_diode_$trunk_diodes"]
            [$diode findITerm DIODE] connect $net
            $diode setLocation [$pin xMin] [$pin yMin]
            $diode setPlacementStatus PLACED
            incr trunk_diodes
        }
        $net setDoNotTouch $held
    }
    global_connect
    detailed_placement
    puts "route: $trunk_diodes diodes at the inputs on the clock trunk"
}

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
route_trunk_on_its_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_timing_summary route_global

# TIMING ON GLOBAL ROUTES
# A level may keep part of each slew limit in hand for the detailed routes, and cut long wires.
if {[info exists repair_slew_margin]} {
    repair_design -slew_margin $repair_slew_margin -max_wire_length $repair_max_wire_length
} else {
    repair_design
}

# A level may have every repair from here on keep a setup margin, hold repair and the routed
# repairs included. Without one they give the slack of paths that meet away for area.
set margin_options {}
if {[info exists routed_setup_margin]} {
    lappend margin_options -setup_margin $routed_setup_margin
}
repair_timing -setup {*}$margin_options
repair_timing -hold -hold_margin $estimated_hold_margin {*}$margin_options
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

# ROUTED REPAIR
# A level with a clock trunk balances the trunk and repairs on the routes in the next stage, in a
# session of its own (flow/balance.tcl).
if {![info exists clock_trunk]} {
    set routed_stage route
    source flow/routed_repair.tcl
}
report_design_area
