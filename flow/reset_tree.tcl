# The pixel reset reaches registers over the whole die. Left to the repairs, its net became a chain
# of up to 40 small repeaters (4.7 ns at ss) from the west strip to the engines. Nodes of the
# largest buffer at planned points carry it across on met4 and met5, and a tap beside each
# pixel clock tap takes the registers nearest it, whose local nets the repairs then buffer.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc reset_cell {name master x y input_net} {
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

# SOURCE
set source_iterm [$block findITerm $reset_tree_load]
if {$source_iterm eq "NULL"} {
    error "reset_tree: no pin $reset_tree_load"
}
set source_net [$source_iterm getNet]
set loads {}
foreach iterm [$source_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}

# NODES
set node_nets [dict create source $source_net]
set node_points [dict create]
foreach {name parent x y} $reset_tree {
    if {![dict exists $node_nets $parent]} {
        error "reset_tree: parent $parent of $name is not laid before it"
    }
    dict set node_nets $name [reset_cell $name $reset_tree_node_cell $x $y [dict get $node_nets $parent]]
    dict set node_points $name [list $x $y]
}

# TAPS
# One beside each pixel clock tap, fed by the nearest node.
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

set tap_nets [dict create]
set tap_points [dict create]
foreach {clock_tap parent x y patterns} $clock_taps {
    if {![string match $reset_tree_clock_taps $clock_tap]} continue
    set name [regsub {^.*_tap_} $clock_tap ${reset_tree_prefix}_tap_]
    set tap_x [expr {$x + $reset_tree_tap_offset}]
    set node [nearest $node_points $tap_x $y]
    dict set tap_nets $name [reset_cell $name $reset_tree_tap_cell $tap_x $y [dict get $node_nets $node]]
    dict set tap_points $name [list $tap_x $y]
}

# LOADS
set counts [dict create]
foreach iterm $loads {
    set box [$iterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set tap [nearest $tap_points $x $y]
    $iterm disconnect
    $iterm connect [dict get $tap_nets $tap]
    dict incr counts $tap
}

# NODE WIRES
# The repairs leave the node nets as laid, and they keep to the upper layers.
set node_net_names {}
dict for {name net} $node_nets {
    if {$name eq "source"} continue
    $net setDoNotTouch 1
    lappend node_net_names [$net getName]
}
keep_nets_on_layers [get_nets $node_net_names] $reset_tree_layers

dict for {name count} $counts {
    puts "reset_tree: $name takes $count loads"
}
puts "reset_tree: [llength $loads] loads of [$source_net getName] on [dict size $node_points] nodes and [dict size $tap_points] taps"
