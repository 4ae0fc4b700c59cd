set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# SIDES
set west_names [ports_matching $west_ports]
set east_names [ports_matching $east_ports]
set sided [concat $west_names $east_names]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $sided} {
        error "port [$bterm getName] has no side in the settings"
    }
}

# PINS FROM THE TABLE
# Every signal pin stands at its grade's table position (flow/settings/pins/) from the floorplan
# on, so that placement and the clock trunk see the pins where the layout keeps them. A pin of
# the east edge keeps its table height at the die's east edge, which follows the partitions.
set tabled {}
foreach {name x y layer} $pin_table {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
        error "the pin table names $name, which is no signal port of the level"
    }
    if {$name in $east_names} {
        set x $die_w
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend tabled $name
}
foreach name $sided {
    if {$name ni $tabled} {
        error "port $name is not in the pin table"
    }
}
puts "top_pins: [llength $tabled] pins placed from the table"
