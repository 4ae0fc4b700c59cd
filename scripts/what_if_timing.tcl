# SETTINGS
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "?"}]
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]
set path_cap 100000   ;# paths per group and side, far above any endpoint count here

proc give_up {text} {
    puts "what_if_timing: ERROR $::mode $::corner: $text"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
    return $::env($name)
}

proc optional {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# Drivers that the read SPEF leaves without parasitics, by name.
proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set names {}
    set section ""
    set partial ""
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set section full
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
            set section ""
        } elseif {$section eq "full" && [string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    if {$partial eq ""} {
        give_up "cannot read the parasitic annotation report"
    }
    return $names
}

# A driver without parasitics counts only when its net has a load.
proc loaded {name} {
    set driver [get_ports -quiet $name]
    if {$driver eq ""} {
        set driver [get_pins -quiet $name]
    }
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
    if {$net eq ""} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set output_ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $loads] + [llength $output_ports] > 0}]
}

# A Tcl error anywhere below ends the session as one that could not run. Negative slack is a
# figure of the study, never an error.
if {[catch {
    set report_dir [setting WHAT_IF_REPORTS]
    set libs       [setting CORNER_LIBS]
    set sdcs       [setting MODE_SDC]
    set database   [optional PATHS_DB]
    if {[optional THREADS] ne ""} {
        set_thread_count $::env(THREADS)
    }
    if {$database ne ""} {
        set design_files [list $database]
        set spef_files [list "" [setting SPEF]]
        set described "[file tail $database] with [file tail [lindex $spef_files 1]]"
    } else {
        set top [setting FLAT_TOP]
        set design_files [setting FLAT_NETLISTS]
        set spef_files {}
        if {[optional FLAT_SPEF] ne ""} {
            lappend spef_files "" $::env(FLAT_SPEF)
        }
        foreach entry [optional FLAT_PARTITION_SPEF] {
            if {![regexp {^([^=]+)=(.+)$} $entry -> instance path]} {
                give_up "FLAT_PARTITION_SPEF wants INSTANCE=FILE entries, got $entry"
            }
            lappend spef_files $instance $path
        }
        set described "[llength $design_files] netlists linked flat with [expr {[llength $spef_files] / 2}] SPEF files"
    }
    if {[llength $spef_files] == 0} {
        give_up "no SPEF is given"
    }
    foreach path [concat $libs $sdcs $design_files [dict values $spef_files]] {
        if {![file isfile $path]} {
            give_up "missing input $path"
        }
    }
    file mkdir $report_dir

    # DESIGN
    foreach lib $libs {
        read_liberty $lib
    }
    if {$database ne ""} {
        read_db $database
    } else {
        foreach netlist $design_files {
            read_verilog $netlist
        }
        link_design $top
    }

    # PARASITICS
    # Read ahead of the constraints, because the port budgets take their reference clock pin
    # from the clock arrivals.
    dict for {instance path} $spef_files {
        if {$instance eq ""} {
            read_spef $path
        } elseif {[llength [get_cells -quiet $instance]] == 0} {
            give_up "no instance $instance for $path"
        } else {
            read_spef -path $instance $path
        }
    }
    set bare {}
    foreach name [unannotated_drivers] {
        if {[loaded $name]} {
            lappend bare $name
        }
    }
    if {[llength $bare] > 0} {
        give_up "[llength $bare] loaded drivers carry no parasitics, [lrange $bare 0 4] among them"
    }

    # CONSTRAINTS
    # The layouts have built trees, so the port budgets count from the propagated clock.
    set ::clock_tree_built 1
    foreach sdc $sdcs {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    # SLACK
    puts "what_if_timing: mode $mode, corner $corner, $described"
    set found_any 0
    foreach {side check} {max setup min hold} {
        set wns [expr {[sta::worst_slack_cmd $side] * 1e9}]
        if {abs($wns) > 1e6} {
            puts [format "what_if_timing: %-8s %-14s %-6s %10s %12s %8s" $mode $corner $check - - 0]
        } else {
            set found_any 1
            set tns [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
            set failing [sta::endpoint_violation_count $side]
            puts [format "what_if_timing: %-8s %-14s %-6s %10.3f %12.3f %8d" $mode $corner $check $wns $tns $failing]
        }

        # Every failing endpoint with its worst path, for the grouping script.
        report_checks -path_delay $side -slack_max 0 -group_path_count $path_cap -endpoint_path_count 1 \
            -sort_by_slack -format full_clock_expanded -fields {input_pin} -digits 4 -no_line_splits \
            > $report_dir/$check.rpt
    }
    if {!$found_any} {
        give_up "no constrained path was timed"
    }

    # CLOCKS
    # Insertion delay of each clock at the register clock pins, late rise as the clock report
    # takes it. A pin's arrival property is the latest over all clocks, so a sink counts only
    # where the mode's case analysis lets this clock alone reach it.
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set latencies {}
        set elsewhere 0
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set reaching [get_full_name [get_property $pin clocks]]
            if {$reaching ne [list $name]} {
                incr elsewhere
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || [string is alpha $arrival] || abs($arrival) > 1e6} continue
            lappend latencies $arrival
        }
        if {[llength $latencies] == 0} {
            puts "what_if_timing: clock $name reaches no register"
            continue
        }
        set sorted [lsort -real $latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        puts [format "what_if_timing: clock %-8s sinks %6d min %.3f mean %.3f max %.3f spread %.3f" $name \
            [llength $latencies] [lindex $sorted 0] $mean [lindex $sorted end] \
            [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
        if {$elsewhere > 0} {
            puts "what_if_timing: clock $name: $elsewhere register clock pins are reached by another clock in this mode"
        }
    }
    report_clock_latency -digits 3
    report_clock_skew -setup -digits 3
    report_clock_skew -hold -digits 3
} message]} {
    give_up $message
}

puts "what_if_timing: $mode $corner done"
