# The groups of sinks at the ends of the clock trunk, their nominal arrivals and the delay cells
# in front of them, for the balance at the tree stage and on the routed layout.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The view's insertion delay of a partition clock pin at the slew that reaches it, read from the
# max_clock_tree_path table of the slow view.
proc view_insertion_table {view cell_name pin_name} {
    set channel [open $view r]
    set text [read $channel]
    close $channel
    if {![regexp {lu_table_template\(([^)]+)\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text]} {
        error "clock_balance: no table template in $view"
    }
    set pin_at [string first "pin(\"$pin_name\")" $text]
    set arc_at [string first "max_clock_tree_path" $text $pin_at]
    if {$pin_at < 0 || $arc_at < 0} {
        error "clock_balance: no max_clock_tree_path on $cell_name/$pin_name in $view"
    }
    if {![regexp -start $arc_at {cell_rise\(([^)]+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "clock_balance: cannot read the insertion delay of $pin_name in $view"
    }
    if {![regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> slews]} {
        error "clock_balance: no template $template in $view"
    }
    return [list [split [string map {" " ""} $slews] ,] [split [string map {" " ""} $values] ,]]
}

proc table_value {table slew} {
    lassign $table slews values
    for {set i 1} {$i < [llength $slews]} {incr i} {
        if {$slew <= [lindex $slews $i] || $i == [llength $slews] - 1} break
    }
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    set v0 [lindex $values [expr {$i - 1}]]
    set v1 [lindex $values $i]
    return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}

# SINKS
# Register and macro clock pins below a pin, through the cells of the clock network.
proc clock_sinks {iterm depth} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set gate [string match $::clock_gate_pattern [$master getName]]
    if {[$master isBlock] || ([$master isSequential] && !$gate)} {
        return [list $iterm]
    }
    if {$depth == 0} {
        return {}
    }
    set sinks {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend sinks {*}[clock_sinks $load [expr {$depth - 1}]]
            }
        }
    }
    return $sinks
}

proc sta_pin {iterm} {
    return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Latest rise arrival at a pin along paths from the named clock's port, in ns.
proc clock_arrival {pin clock_port} {
    set arrival ""
    foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[get_full_name [[$path start_path] pin]] ne $clock_port} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {$arrival eq "" || $time > $arrival} {
                set arrival $time
            }
        }
        $paths finish
    }
    return $arrival
}

proc group_mean {group} {
    set port [dict get $group port]
    set sum 0.0
    set count 0
    foreach iterm [dict get $group sinks] {
        set pin [sta_pin $iterm]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            # Macros without an insertion delay are no sinks of the mean, as at sign-off.
            if {![dict exists $group insertion]} continue
            set arrival [clock_arrival $pin $port]
            if {$arrival eq ""} continue
            set slew [get_property $pin slew_max]
            set arrival [expr {$arrival + [table_value [dict get $group insertion] $slew]}]
        } else {
            if {![get_property $pin is_register_clock]} continue
            set arrival [clock_arrival $pin $port]
            if {$arrival eq ""} continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "clock_balance: no sink of [dict get $group name] is reached from [dict get $group port]"
    }
    return [expr {$sum / $count}]
}

# GROUPS
# name, clock port, root pin (odb iterm), sinks
set groups {}
# A group that reaches only SRAM clock pins, such as a tap that took nothing but the SRAMs' own
# port gates, has no arrival that sign-off counts, so it is left as built.
proc add_group {name port root {insertion ""}} {
    set sinks [clock_sinks $root 12]
    set timed 0
    foreach iterm $sinks {
        if {![[[$iterm getInst] getMaster] isBlock] || $insertion ne ""} {
            set timed 1
            break
        }
    }
    if {!$timed} {
        puts "clock_groups: $name reaches [llength $sinks] macro clock pins and no register, left as built"
        return
    }
    set group [dict create name $name port $port root $root sinks $sinks]
    if {$insertion ne ""} {
        dict set group insertion $insertion
    }
    lappend ::groups $group
}

foreach {name parent x y patterns} $clock_taps {
    if {[llength [[$block findNet [trunk_net_name $name]] getITerms]] < 2} continue
    set tap [$block findInst $name]
    add_group $name [trunk_port $name] [$tap findITerm A]
}
foreach {node patterns} $clock_trunk_pins {
    set port [trunk_port $node]
    foreach pattern $patterns {
        lassign [split $pattern /] inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {. \\.} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "clock_balance: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        if {[[$inst getMaster] isBlock]} {
            set master_name [[$inst getMaster] getName]
            set view [lsearch -inline -glob [corner_macro_libraries LIB_SLOW] "*/${master_name}_*"]
            if {$view eq ""} {
                error "clock_balance: no slow view of $master_name"
            }
            set table [view_insertion_table $view $master_name $pin_name]
            add_group $inst_name $port $iterm $table
        } else {
            add_group $inst_name $port $iterm
        }
    }
}

# DELAY CELLS
# On the routed layout a pin that a balance step joins to a trunk net gets a diode beside it, as
# the route stage gives every input on the trunk (flow/route.tcl), so that the net routed again
# keeps to met4 and met5. The tree stage's cells get theirs in the route stage.
proc trunk_net_names {} {
    set names {}
    foreach {name parent x y kind} $::clock_trunk {
        lappend names [trunk_net_name $name]
    }
    return $names
}

proc guard_trunk_input {net iterm} {
    if {![info exists ::routed_stage] || [$net getName] ni [trunk_net_names]} {
        return
    }
    while {[$::block findInst "trunk_balance_diode_[incr ::trunk_balance_diodes]"] ne "NULL"} {}
    set diode [odb::dbInst_create $::block [[ord::get_db] findMaster $::antenna_diode] \
                   "trunk_balance_diode_$::trunk_balance_diodes"]
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm DIODE] connect $net
    $net setDoNotTouch $held
}
set trunk_balance_diodes 0

proc lay_delay {group cell} {
    set root [dict get $group root]
    set net [$root getNet]
    set inst [$root getInst]
    set held [$net isDoNotTouch]
    set held_inst [$inst isDoNotTouch]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    # Beside the root pin: outside the macro's edge for a partition's clock pin.
    set box [$root getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
        set x [expr {[[$inst getBBox] xMin] - round($::balance_macro_offset * $::dbu)}]
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list [sta_pin $root]] \
                    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
                    -buffer_name clock_delay -net_name clock_delay]
    $net setDoNotTouch $held
    $inst setDoNotTouch $held_inst
    set new_inst [$::block findInst [get_full_name $buffer]]
    foreach iterm [$new_inst getITerms] {
        if {[$iterm isInputSignal]} {
            guard_trunk_input $net $iterm
        }
    }
    return $buffer
}

# A delay cell is taken out by joining the root pin to the cell's input net again.
proc take_out_delay {group inst} {
    set root [dict get $group root]
    set input_net NULL
    set output_net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output_net [$iterm getNet]
        }
    }
    foreach pin [$output_net getITerms] {
        if {[$pin isInputSignal]} {
            set root $pin
        }
    }
    set root_inst [$root getInst]
    set held [$input_net isDoNotTouch]
    set held_inst [$root_inst isDoNotTouch]
    $input_net setDoNotTouch 0
    $root_inst setDoNotTouch 0
    $root disconnect
    $root connect $input_net
    guard_trunk_input $input_net $root
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
        odb::dbNet_destroy $output_net
    }
    $input_net setDoNotTouch $held
    $root_inst setDoNotTouch $held_inst
}

# The delay cells in front of a group's root pin, nearest the root first.
proc delay_chain {group} {
    set chain {}
    set iterm [dict get $group root]
    while {1} {
        set driver NULL
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL" || ![string match clock_delay* [$driver getName]]} break
        lappend chain $driver
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
                set iterm $pin
            }
        }
    }
    return $chain
}

proc nominal_delay {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::balance_delay_cells $master]} {
        error "clock_balance: [$inst getName] is no delay cell of the settings ($master)"
    }
    return [dict get $::balance_delay_cells $master]
}
