# Nets that cross the die from one driver, such as the pixel reset, are laid as planned trees.
# Left to the repairs, the reset's net became a chain of up to 40 small repeaters (4.7 ns at ss)
# from the west strip to the engines. Nodes of the largest buffer at planned points carry each
# net across on the upper layers, and taps beside the clock taps of a pattern, or beside the
# nodes, take the loads nearest them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc tree_cell {name master x y input_net} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        }
    }
    set net [odb::dbNet_create $::block ${name}_net]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $inst setLocation [expr {round($x * $::dbu) - [[$inst getMaster] getWidth] / 2}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $net
}

proc nearest {points x y} {
    set best ""
    set best_distance 0
    dict for {name point} $points {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

foreach {tree pin_name tap_pattern nodes} $driver_trees {
    # SOURCE
    set pin [$block findITerm $pin_name]
    if {$pin eq "NULL"} {
        error "driver_trees: no pin $pin_name for $tree"
    }
    set source_net [$pin getNet]
    set loads {}
    foreach iterm [$source_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }

    # NODES
    set node_nets [dict create source $source_net]
    set node_points [dict create]
    foreach {node parent x y} $nodes {
        set name ${tree}_$node
        set parent_name [expr {$parent eq "source" ? "source" : "${tree}_$parent"}]
        if {![dict exists $node_nets $parent_name]} {
            error "driver_trees: parent $parent of $name is not laid before it"
        }
        dict set node_nets $name [tree_cell $name $driver_tree_node_cell $x $y [dict get $node_nets $parent_name]]
        dict set node_points $name [list $x $y]
    }

    # TAPS
    # One beside each clock tap of the pattern, or else beside each node, fed by the nearest node.
    # The loads hang on the taps, whose nets the repairs may buffer and give hold delays.
    set tap_nets [dict create]
    set tap_points [dict create]
    set tap_sites {}
    if {$tap_pattern eq "nodes"} {
        dict for {name point} $node_points {
            lappend tap_sites [regsub "^${tree}_" $name ${tree}_tap_] {*}$point
        }
    } else {
        foreach {clock_tap parent x y patterns} $clock_taps {
            if {[string match $tap_pattern $clock_tap]} {
                lappend tap_sites [regsub {^.*_tap_} $clock_tap ${tree}_tap_] $x $y
            }
        }
    }
    foreach {name x y} $tap_sites {
        set tap_x [expr {$x + $driver_tree_tap_offset}]
        set node [nearest $node_points $tap_x $y]
        dict set tap_nets $name [tree_cell $name $driver_tree_tap_cell $tap_x $y [dict get $node_nets $node]]
        dict set tap_points $name [list $tap_x $y]
    }

    # LOADS
    set counts [dict create]
    foreach iterm $loads {
        set box [$iterm getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        set target [nearest $tap_points $x $y]
        $iterm disconnect
        $iterm connect [dict get $tap_nets $target]
        dict incr counts $target
    }

    # A tap that took no load is taken out again.
    dict for {name net} $tap_nets {
        if {[dict exists $counts $name]} continue
        set inst [$block findInst $name]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict unset tap_points $name
    }

    # NODE WIRES
    # The repairs leave the node nets as laid, and they keep to the upper layers.
    set node_net_names {}
    dict for {name net} $node_nets {
        if {$name eq "source"} continue
        $net setDoNotTouch 1
        lappend node_net_names [$net getName]
    }
    keep_nets_on_layers [get_nets $node_net_names] $driver_tree_layers

    dict for {name count} $counts {
        puts "driver_trees: $name takes $count loads"
    }
    puts "driver_trees: $tree, [llength $loads] loads of [$source_net getName] on [dict size $node_points] nodes\
          and [dict size $tap_points] taps"
}
