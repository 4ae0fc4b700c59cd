set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc trunk_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "clock_trunk: no master $name"
    }
    return $master
}

source flow/anchors.tcl

proc trunk_point {x y} {
    lassign [anchor_point $x $y] x y
    return [list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
}

# A trunk net is driven by the clock port for a root, else by its parent node.
proc trunk_source_net {parent} {
    if {[regexp {^port:(.+)$} $parent -> port]} {
        set bterm [$::block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "clock_trunk: no port $port"
        }
        return [$bterm getNet]
    }
    if {![dict exists $::trunk_nets $parent]} {
        error "clock_trunk: parent $parent is not laid before its children"
    }
    return [dict get $::trunk_nets $parent]
}

proc lay_trunk_cell {name master parent x y} {
    set inst [odb::dbInst_create $::block $master $name]
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    $input connect [trunk_source_net $parent]
    set net [odb::dbNet_create $::block [trunk_net_name $name]]
    $net setSigType CLOCK
    $output connect $net
    lassign [trunk_point $x $y] px py
    $inst setLocation [expr {$px - [$master getWidth] / 2}] $py
    $inst setPlacementStatus PLACED
    dict set ::trunk_nets $name $net
    lappend ::trunk_cells $inst
    return $inst
}

# TRUNK NODES AND TAPS
# Nodes are laid in the order of the settings, each after its parent. A tap's output net is the
# root of a leaf tree, so only the nets between nodes carry the trunk's rule and layers.
set trunk_nets  [dict create]
set trunk_cells {}
foreach {name parent x y kind} $clock_trunk {
    lay_trunk_cell $name [trunk_master [dict get $trunk_node_cells $kind]] $parent $x $y
}
foreach {name parent x y patterns} $clock_taps {
    lay_trunk_cell $name [trunk_master [dict get $trunk_tap_cells [trunk_tap_kind $name]]] $parent $x $y
}
# Only the taps and macros are placed at this stage, so each cell is put on the row and site
# nearest its point and moved east, site by site, off any cell that stands there.
proc row_at {x y} {
    set best NULL
    set best_distance 0
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax] + 1)}]
        set distance [expr {$dx + $dy}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}

set placed_boxes {}
set reach [expr {round(100.0 * $dbu)}]
foreach other [$block getInsts] {
    if {[$other getPlacementStatus] in {PLACED FIRM FIXED LOCKED COVER} && $other ni $trunk_cells} {
        lassign [$other getLocation] other_x other_y
        set near 0
        foreach inst $trunk_cells {
            lassign [$inst getLocation] x y
            if {abs($other_x - $x) < $reach && abs($other_y - $y) < $reach} {
                set near 1
                break
            }
        }
        if {!$near && ![[$other getMaster] isBlock]} continue
        set box [$other getBBox]
        lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps_placed {inst x y} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach box $::placed_boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 < $x + $width && $x1 > $x && $y0 < $y + $height && $y1 > $y} {
            return 1
        }
    }
    return 0
}

foreach inst $trunk_cells {
    lassign [$inst getLocation] x y
    set row [row_at $x $y]
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - $width)}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
    set y [$row_box yMin]
    $inst setOrient [$row getOrient]
    while {[overlaps_placed $inst $x $y]} {
        incr x $site_width
        if {$x + [[$inst getMaster] getWidth] > [$row_box xMax]} {
            error "clock_trunk: no free sites for [$inst getName] in row [$row getName]"
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set box [$inst getBBox]
    lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# TRUNK WIRES
# Node to node wires run on met4 and met5 at twice the width and spacing, away from the
# coupling of the signal layers below.
create_ndr -name $trunk_rule_name -width $trunk_rule_width -spacing $trunk_rule_spacing
set trunk_wires {}
foreach {name parent x y kind} $clock_trunk {
    lappend trunk_wires [dict get $trunk_nets $name]
}
foreach net [lsort -unique $trunk_wires] {
    if {[$net getBTerms] ne ""} continue
    assign_ndr -ndr $trunk_rule_name -net [$net getName]
    keep_nets_on_layers [get_nets [$net getName]] $trunk_layers
}

# SINKS
# Every load of a clock port moves to the node or tap that the settings name for it, so that
# the port drives the trunk root alone. A load that no rule names stops the stage.
# A node or tap serves only the clock of the root that it hangs from.
proc sink_target {port pin_name inst_name} {
    foreach {node patterns} $::clock_trunk_pins {
        if {[trunk_port $node] ne $port} continue
        foreach pattern $patterns {
            if {[string match $pattern $pin_name]} {
                return $node
            }
        }
    }
    foreach {name parent x y patterns} $::clock_taps {
        if {[trunk_port $name] ne $port} continue
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                return $name
            }
        }
    }
    return ""
}

set roots {}
foreach {name parent x y kind} $clock_trunk {
    if {[string match port:* $parent]} {
        lappend roots $name
    }
}
set moved [dict create]
foreach root $roots {
    set root_inst [$block findInst $root]
    set port_net [[$root_inst findITerm A] getNet]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {$inst in $trunk_cells} continue
        set inst_name [string map {\\ {}} [$inst getName]]
        set pin_name $inst_name/[[$iterm getMTerm] getName]
        set target [sink_target [trunk_port $root] $pin_name $inst_name]
        if {$target eq ""} {
            error "clock_trunk: no tap or node takes $pin_name from [$port_net getName]"
        }
        $iterm disconnect
        $iterm connect [dict get $trunk_nets $target]
        dict incr moved $target
    }
}
# Repairs and the tree builder leave the trunk as laid.
foreach net [lsort -unique $trunk_wires] {
    if {[$net getBTerms] eq ""} {
        $net setDoNotTouch 1
    }
}
# POLARITY
# Every sink must see the clock upright: an even count of inverters from the port.
foreach {name count} $moved {
    set inverters [trunk_inversions $name]
    if {$inverters % 2 != 0} {
        error "clock_trunk: the sinks of $name see the clock inverted ($inverters inverters)"
    }
}

foreach {name count} $moved {
    puts "clock_trunk: $name takes $count sinks"
}
foreach inst $trunk_cells {
    lassign [$inst getLocation] x y
    puts [format "clock_trunk: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
              [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "clock_trunk: [llength $trunk_cells] cells, [llength [lsort -unique $trunk_wires]] trunk nets"
