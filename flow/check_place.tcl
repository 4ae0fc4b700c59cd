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
# The object queries are wrapped while the mode's SDC is read, and every query that returns
# nothing is a failure.
set empty_queries {}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $query_commands {
    rename $command ::unchecked_$command
    proc $command {args} [format {
        set found [uplevel 1 [list ::unchecked_%1$s {*}$args]]
        if {[llength $found] == 0} {
            lappend ::empty_queries [list %1$s {*}$args]
        }
        return $found
    } $command]
}
read_mode_constraints $mode
foreach command $query_commands {
    rename $command {}
    rename ::unchecked_$command $command
}
foreach query $empty_queries {
    fail "constraint query matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
set setup_report $build_dir/logs/check_setup.$mode.txt
check_setup -verbose > $setup_report
set channel [open $setup_report r]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
    foreach line [split $findings \n] {
        fail "check_setup: $line"
    }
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
