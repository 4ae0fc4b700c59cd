source flow/common.tcl
read_stage place
set block [ord::get_db_block]
set mode  $::env(MODE)
set failures 0

set mode_name $mode
proc fail {text} {
    puts "check_place: FAIL $::mode_name: $text"
    incr ::failures
}

# CONSTRAINTS THAT MATCH NOTHING
# The object queries are wrapped while the mode's SDC is read, and every query written in the
# project's constraints that returns nothing is a failure. Commands such as set_max_transition
# and set_input_delay resolve their own arguments with quiet queries, and a procedure file sourced from
# outside the working tree makes its own. Neither is a query of the project, so both are left out.
set project_root [file normalize [pwd]]

proc written_query {command site} {
    if {![regexp {^\s*:*([^\s\[]+)} [dict get [info frame $site] cmd] -> first] || $first ne $command} {
        return 0
    }
    for {set level 1} {$level <= $site} {incr level} {
        set frame [info frame $level]
        if {[dict exists $frame file] &&
            ![string match $::project_root/* [file normalize [dict get $frame file]]]} {
            return 0
        }
    }
    return 1
}

set empty_queries {}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $query_commands {
    rename $command ::unchecked_$command
    proc $command {args} [format {
        set site [expr {[info frame] - 1}]
        set found [uplevel 1 [list ::unchecked_%1$s {*}$args]]
        if {[llength $found] == 0 && [written_query %1$s $site]} {
            lappend ::empty_queries [list %1$s {*}$args]
        }
        return $found
    } $command]
}
# The check reads the endpoint lists of the crossings, as sign-off does.
set ::crossing_bounds endpoints
read_mode_constraints $mode
if {[info exists ::env(CHECK_EXTRA_SDC)]} {
    foreach sdc $::env(CHECK_EXTRA_SDC) {
        read_sdc $sdc
    }
}
foreach command $query_commands {
    rename $command {}
    rename ::unchecked_$command $command
}
foreach query $empty_queries {
    fail "constraint query matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
# check_setup lists ports without an input or output delay, and endpoints that no clocked check
# reaches, even where a set_max_delay bounds every path through them (the top's resets, its
# scan outputs outside shift, and its functional ports in shift). Such an item passes when at
# least one path reaches it and every one of them ends in a set_max_delay bound. A port that no
# path reaches (ahb_htrans[0] in shift) is reported and passes, as it has nothing to constrain.
# Every other finding fails.
estimate_parasitics -placement
set report_dir $build_dir/logs
if {[info exists ::env(CHECK_REPORT_DIR)]} {
    set report_dir $::env(CHECK_REPORT_DIR)
}
file mkdir $report_dir
set setup_report $report_dir/check_setup.$mode.txt
check_setup -verbose > $setup_report
set channel [open $setup_report r]
set findings [split [string trim [read $channel]] \n]
close $channel

proc path_bound {side name} {
    set object [get_ports -quiet $name]
    if {[llength $object] == 0} {
        set object [get_pins -quiet $name]
    }
    if {[llength $object] != 1} {
        return "not found"
    }
    set ends [find_timing_paths $side $object -path_delay max -unconstrained \
                  -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return "no path"
    }
    foreach end $ends {
        if {[$end is_unconstrained] || ![$end is_path_delay]} {
            return "unbounded"
        }
    }
    return "bounded"
}

set side ""
set bounded 0
set held_clocks 0
foreach line $findings {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        switch -regexp -- $line {
            {missing set_input_delay} { lassign {-from "no input delay"} side label }
            {missing set_output_delay} { lassign {-to "no output delay"} side label }
            {unclocked register/latch pins} { lassign {unclocked "unclocked"} side label }
            default {
                set side ""
                fail "check_setup: $line"
            }
        }
        continue
    }
    if {$side eq ""} {
        fail "check_setup: $line"
        continue
    }
    # A register whose clock pin the timer sees held constant has nothing to time, such as a
    # spare flop with its clock tied low. Any other unclocked pin fails.
    if {$side eq "unclocked"} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [sta::pin_sim_logic_value $pin] in {0 1}} {
            incr held_clocks
        } else {
            fail "check_setup: register pin $name has no clock"
        }
        continue
    }
    set bound [path_bound $side $name]
    if {$bound eq "bounded"} {
        incr bounded
    } elseif {$bound eq "no path" && $label ne "unconstrained endpoint"} {
        puts "check_place: $mode: $name ($label) has no timing path"
    } else {
        fail "check_setup: $name ($label) is not bounded by set_max_delay on every path ($bound)"
    }
}
if {$held_clocks > 0} {
    puts "check_place: $mode: $held_clocks register clock pins are held constant, as a spare flop's is"
}
if {$bounded > 0} {
    puts "check_place: $mode: $bounded ports or endpoints without a budget are bounded by set_max_delay"
}

# MACROS
set die  [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {[incr open_supplies] <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "[expr {$open_supplies - 10}] more supply pins are not connected"
}
foreach net_name [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        fail "grid of $net_name: $message"
    }
}

# RESULT
if {$failures > 0} {
    puts "check_place: $mode failed with $failures findings"
    exit 1
}
puts "check_place: $mode passed ([llength $macros] macros)"
