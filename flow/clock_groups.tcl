# The groups of sinks at the ends of the clock trunk, their nominal arrivals and the delay cells
# at their roots, for the balance at the tree stage and on the routed layout.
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
# name, clock port, root pin (odb iterm), side, sinks. A tap or a port 0 mux gate takes its delay
# cells behind its output pin (side output), so that no trunk net changes its pins when a group's
# delay changes. A net whose pins change loses its wires and is routed again, and a trunk net
# must keep its met4 and met5 wires. A partition's clock pin takes them in front of it (side
# input).
set groups {}
# A group that reaches only SRAM clock pins, such as a tap that took nothing but the SRAMs' own
# port gates, has no arrival that sign-off counts, so it is left as built.
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock_balance: [$inst getName] has no output pin"
}

proc add_group {name port root side {insertion ""}} {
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
    set group [dict create name $name port $port root $root side $side sinks $sinks]
    if {$insertion ne ""} {
        dict set group insertion $insertion
    }
    lappend ::groups $group
}

foreach {name parent x y patterns} $clock_taps {
    if {[llength [[$block findNet [trunk_net_name $name]] getITerms]] < 2} continue
    set tap [$block findInst $name]
    add_group $name [trunk_port $name] [output_iterm $tap] output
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
            add_group $inst_name $port $iterm input $table
        } else {
            add_group $inst_name $port [output_iterm $inst] output
        }
    }
}

# DELAY CELLS
# The net at the end of a group's delay chain: behind the last delay cell, or the root's own net
# where the chain is empty. On the output side its loads are the group's first cells, on the
# input side its only load is the root pin.
proc chain_end_net {group} {
    set chain [delay_chain $group]
    if {[dict get $group side] eq "input"} {
        return [[dict get $group root] getNet]
    }
    if {[llength $chain] == 0} {
        return [[dict get $group root] getNet]
    }
    return [[output_iterm [lindex $chain end]] getNet]
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A new delay cell goes between the chain's end net and its loads, beside the root pin: outside
# the macro's edge for a partition's clock pin.
proc lay_delay {group cell} {
    set root [dict get $group root]
    set net [chain_end_net $group]
    if {[dict get $group side] eq "input"} {
        set loads [list $root]
    } else {
        set loads [input_loads $net]
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set held_insts {}
    foreach load $loads {
        set inst [$load getInst]
        lappend held_insts $inst [$inst isDoNotTouch]
        $inst setDoNotTouch 0
    }
    set inst [$root getInst]
    set box [$root getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
        set x [expr {[[$inst getBBox] xMin] - round($::balance_macro_offset * $::dbu)}]
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $loads {sta_pin $load}] \
                    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
                    -buffer_name clock_delay -net_name clock_delay]
    $net setDoNotTouch $held
    foreach {load_inst held_inst} $held_insts {
        $load_inst setDoNotTouch $held_inst
    }
    return $buffer
}

# A delay cell is taken out by joining the loads of its output net to its input net again.
proc take_out_delay {group inst} {
    set input_net NULL
    set output_net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output_net [$iterm getNet]
        }
    }
    set held [$input_net isDoNotTouch]
    $input_net setDoNotTouch 0
    foreach pin [input_loads $output_net] {
        set load_inst [$pin getInst]
        set held_inst [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch 0
        $pin disconnect
        $pin connect $input_net
        $load_inst setDoNotTouch $held_inst
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
        odb::dbNet_destroy $output_net
    }
    $input_net setDoNotTouch $held
}

# The delay cells of a group, nearest the root first: in front of the root pin on the input side,
# behind it on the output side, where each delay cell is the only load of the net before it.
proc delay_chain {group} {
    set chain {}
    set iterm [dict get $group root]
    if {[dict get $group side] eq "output"} {
        while {1} {
            set loads [input_loads [$iterm getNet]]
            if {[llength $loads] != 1} break
            set next [[lindex $loads 0] getInst]
            if {![string match clock_delay* [$next getName]]} break
            lappend chain $next
            set iterm [output_iterm $next]
        }
        return $chain
    }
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
