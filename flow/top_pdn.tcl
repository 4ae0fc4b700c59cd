set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# SUPPLY NETS
# Cells, SRAMs and partitions all name their supplies vccd1 and vssd1 or take them from the
# cell pins below.
foreach {net_name kind} [list $power_net POWER $ground_net GROUND] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    $net setSpecial
    $net setSigType $kind
}
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern "^$power_net\$"
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern "^$ground_net\$"
global_connect

# TRACK OFFSETS
# Strap centre lines sit on routing tracks, so no track is lost beside them. pdngen counts the
# offset from the core edge, so the set offset moves to the nearest track.
proc offset_on_track {layer_name offset} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
        set edge   [[$block getCoreArea] xMin]
    } else {
        set tracks [$grid getGridY]
        set edge   [[$block getCoreArea] yMin]
    }
    set step   [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set target [expr {$edge + round($offset * [$block getDbUnitsPerMicron])}]
    set track  [expr {[lindex $tracks 0] + round(double($target - [lindex $tracks 0]) / $step) * $step}]
    return [expr {double($track - $edge) / [$block getDbUnitsPerMicron]}]
}

# TOP GRID
# met5 runs out to the die edge on both sides, where the parent grid lands on it.
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer met4 -width $strap_width -pitch $strap_pitch \
    -offset [offset_on_track met4 $strap_offset]
add_pdn_stripe -grid top_grid -layer met5 -width $top_strap_width -pitch $top_strap_pitch \
    -offset [offset_on_track met5 $top_strap_offset] -extend_to_boundary
add_pdn_connect -grid top_grid -layers {met1 met4}
add_pdn_connect -grid top_grid -layers {met4 met5}

# MACRO GRIDS
# The met5 straps cross every macro. Vias land them on the met4 sides of each SRAM's supply
# ring and on each partition's met4 straps.
lassign $macro_halo halo_x halo_y
define_pdn_grid -name sram_grid -macro -cells "^$sram_master\$" \
    -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
define_pdn_grid -name engine_grid -macro -cells "^$engine_master\$" \
    -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_connect -grid engine_grid -layers {met4 met5}

pdngen

# FEED POINTS
# Each net gets a pin of one strap width square at both ends of every met5 strap, and nowhere
# else, so the drop analysis feeds the grid where the parent grid joins it.
set feed_file [open $build_dir/power_sources.toml w]
puts $feed_file "\[power\]"
foreach net_name [list $power_net $ground_net] {
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial

    # pdngen already puts pins where the straps meet the die edge, all in one terminal pin.
    # Each feed point gets a pin of its own instead.
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }

    # pdngen splits a strap where macro grids meet it, so the pieces are joined by height first.
    # Straps that it adds in channels between macros stop short of the die edge and get no pin.
    set layer  [$tech findLayer $power_pin_layer]
    set straps [dict create]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
            if {[$wire getDX] <= [$wire getDY]} continue
            dict lappend straps [list [$wire yMin] [$wire yMax]] [list [$wire xMin] [$wire xMax]]
        }
    }
    set die    [$block getDieArea]
    set points {}
    set short_straps 0
    dict for {span pieces} $straps {
        lassign $span y0 y1
        set pieces [lsort -integer -index 0 $pieces]
        if {[lindex $pieces 0 0] > [$die xMin]} {
            incr short_straps
            continue
        }
        set reach [$die xMin]
        foreach piece $pieces {
            lassign $piece x0 x1
            if {$x0 > $reach} break
            set reach [expr {max($reach, $x1)}]
        }
        if {$reach < [$die xMax]} {
            error [format "%s strap at %.3f um is broken at %.3f um" $net_name \
                       [expr {($y0 + $y1) / 2.0 / $dbu}] [expr {double($reach) / $dbu}]]
        }
        set side [expr {$y1 - $y0}]
        foreach x [list [$die xMin] [expr {[$die xMax] - $side}]] {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer $x $y0 [expr {$x + $side}] $y1
            $bpin setPlacementStatus FIRM
            lappend points [format {["%s", %.3f, %.3f]} $power_pin_layer \
                                [expr {($x + $side / 2.0) / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
        }
    }
    if {[llength $points] == 0} {
        error "no $power_pin_layer strap found on $net_name"
    }
    puts $feed_file "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "top_pdn: $net_name fed at [llength $points] points on $power_pin_layer,\
          $short_straps channel straps inside"
}
close $feed_file
