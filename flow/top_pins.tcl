set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

# Pins placed by hand land on the pin layer's tracks.
set track_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_horizontal]]
set track_ys     [$track_grid getGridY]
set track_origin [lindex $track_ys 0]
set track_step   [expr {[lindex $track_ys 1] - $track_origin}]

proc on_track {y} {
    set steps [expr {round(($y * $::dbu - $::track_origin) / $::track_step)}]
    return [expr {double($::track_origin + $steps * $::track_step) / $::dbu}]
}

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

# Bits of a bus, lowest index first.
proc bus_bits {bus} {
    set bits [ports_matching [list "$bus\\\[*"]]
    return [lsort -command {apply {{a b} {
        regexp {\[([0-9]+)\]} $a -> i
        regexp {\[([0-9]+)\]} $b -> j
        expr {$i - $j}
    }}} $bits]
}

# Vertical extent in microns of the instances of a master whose names match a pattern.
proc macro_extent {master_name pattern} {
    set low inf
    set high -inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set low  [expr {min($low, double([$box yMin]) / $::dbu)}]
        set high [expr {max($high, double([$box yMax]) / $::dbu)}]
    }
    if {$low == inf} {
        error "no instance of $master_name matches $pattern"
    }
    return [list $low $high]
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

# CLOCKS
# Both clocks enter at mid-height, where the pixel clock trunk starts and the host clock tree
# of the west strip sits.
set middle [expr {$die_h / 2.0}]
set clock_y [expr {$middle + $clock_pin_spacing / 2.0}]
foreach clock $clock_ports {
    place_pin -pin_name $clock -layer $pin_layer_horizontal \
        -location [list 0 [on_track $clock_y]] -force_to_die_boundary
    set clock_y [expr {$clock_y - $clock_pin_spacing}]
}

# PINS FROM THE TABLE
# A level may name pins that stand at their table positions (flow/settings/pins/) from the
# floorplan on, so that placement sees them where the balance stage would leave them. The pin
# placer places the rest, and the balance stage moves those that it put elsewhere.
set early_pins {}
if {[info exists floorplan_table_pins]} {
    foreach {name x y layer} $pin_table {
        foreach pattern $floorplan_table_pins {
            if {[string match $pattern $name]} {
                place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
                lappend early_pins $name
                break
            }
        }
    }
    if {[llength $early_pins] == 0} {
        error "no pin of the table matches floorplan_table_pins ($floorplan_table_pins)"
    }
    puts "top_pins: [llength $early_pins] pins placed from the table: $early_pins"
}

# HOST BAND
set host_names {}
foreach name [ports_matching $host_band_ports] {
    if {$name in $west_names && $name ni $early_pins} {
        lappend host_names $name
    }
}
set band_low  [expr {$middle - $host_band_height / 2.0}]
set band_high [expr {$middle + $host_band_height / 2.0}]
set_io_pin_constraint -pin_names $host_names -region [format "left:%.2f-%.2f" $band_low $band_high]
foreach bus $ordered_buses {
    set_io_pin_constraint -pin_names [bus_bits $bus] -group -order
}

# SCAN PORTS BY LANE
for {set layer 0} {$layer < [llength $lane_scan_chains]} {incr layer} {
    lassign [macro_extent $sram_master [format {u_sram_l%d_b[0-9]} $layer]] low high
    set names {}
    foreach chain [lindex $lane_scan_chains $layer] {
        foreach name [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"] {
            if {$name ni $early_pins} {
                lappend names $name
            }
        }
    }
    set_io_pin_constraint -pin_names $names -region [format "left:%.2f-%.2f" $low $high]
}

# REGION CODES
# Pixel i's three code bits and its output registers sit at the middle of the partition stack,
# in the order of the partitions' coverage pins, so each pixel's lookup lies near the mean
# height of its four coverage inputs. The valid bit follows bit 47.
lassign [macro_extent $engine_master {u_engine[0-9]}] low high
set outputs [concat [bus_bits region_code] [ports_matching {region_valid}]]
set y [expr {($low + $high) / 2.0 - ([llength $outputs] - 1) * $region_pin_pitch / 2.0}]
foreach name $outputs {
    place_pin -pin_name $name -layer $pin_layer_horizontal \
        -location [list $die_w [on_track $y]] -force_to_die_boundary
    set y [expr {$y + $region_pin_pitch}]
}

# PLACE THE REST
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_keepout
