# PINS OF THE TABLE
# The pin placer puts the host band and scan pins anew in every layout, and a floorplan that
# placed them from the table changed the whole placement (runs/clock_trunk.rst, section Pins).
# Here each signal pin that is not at its table position moves there on the routed layout, and
# only its net is routed again.
set dbu [$block getDbUnitsPerMicron]
set tabled {}
set moved_nets {}
global_route -start_incremental
foreach {name x y layer} $pin_table {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
        error "the pin table names $name, which is no signal port of the level"
    }
    lappend tabled $name
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set centre_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set centre_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {abs($centre_x - $x) < 0.001 && abs($centre_y - $y) < 0.001} continue
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend moved_nets [$bterm getNet]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $tabled} {
        error "port [$bterm getName] is not in the pin table"
    }
}
foreach net [lsort -unique $moved_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "pin_moves: [llength $moved_nets] pins moved to the table"
if {[llength $moved_nets] > 0} {
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $build_dir/reports/pin_moves_drc.rpt
    write_db $build_dir/$routed_stage.odb
}
