# SETTINGS
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "?"}]
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]
set failures 0

proc fail {text} {
    puts "clock_report: FAIL $::mode $::corner: $text"
    incr ::failures
}

proc give_up {text} {
    puts "clock_report: ERROR $::mode $::corner: $text"
    exit 2
}

# CELLS ON CLOCK NETS
proc pin_cell_kind {pin} {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        return buffer
    }
    return gate
}

# SINK ARRIVALS
# Late rise arrival at a register or macro clock pin of every clock that the mode's case analysis
# leaves active there, in ns. Each path is credited to the clock whose source pin it starts from,
# because the pin's own arrival is the latest over all clocks.
proc sink_arrivals {pin} {
    set active {}
    foreach clock [get_property $pin clocks] {
        lappend active [get_name $clock]
    }
    set arrivals [dict create]
    foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            set source [get_full_name [[$path start_path] pin]]
            if {![dict exists $::source_clock $source]} continue
            set name [dict get $::source_clock $source]
            if {$name ni $active} continue
            set arrival [sta::time_sta_ui [$path arrival]]
            if {![dict exists $arrivals $name] || $arrival > [dict get $arrivals $name]} {
                dict set arrivals $name $arrival
            }
        }
        $paths finish
    }
    foreach name $active {
        if {![dict exists $arrivals $name]} {
            give_up "clock $name reaches [get_full_name $pin], but no path from its source does"
        }
    }
    return $arrivals
}

# Drivers that the read SPEF leaves without parasitics, by name.
proc unannotated_drivers {} {
    set channel [file tempfile report clock_report.txt]
    close $channel
    report_parasitic_annotation -report_unannotated > $report
    set channel [open $report r]
    set lines [split [read $channel] \n]
    close $channel
    file delete $report
    set names {}
    set section 0
    foreach line $lines {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set section 1
        } elseif {[regexp {^Found} $line]} {
            set section 0
        } elseif {$section && [string trim $line] ne ""} {
            dict set names [string trim $line] 1
        }
    }
    return $names
}

# A Tcl error anywhere below, such as an unreadable file or constraint, ends the run as
# one that could not run, never as a pass or a plain miss.
if {[catch {
    set database $::env(CLOCK_DB)
    foreach path [concat [list $database] $::env(CORNER_LIBS) $::env(MODE_SDC)] {
        if {![file isfile $path]} {
            give_up "missing input $path"
        }
    }

    # DESIGN
    foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
    }
    read_db $database
    foreach sdc $::env(MODE_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    # PARASITICS
    # A routed layout is timed with the extracted SPEF. Before routing, wires are estimated from
    # placement with the platform's layer values.
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        if {![file isfile $::env(SPEF)]} {
            give_up "missing SPEF $::env(SPEF)"
        }
        read_spef $::env(SPEF)
        set parasitics "extracted ($::env(SPEF))"
        set missing_parasitics [unannotated_drivers]
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement"
        set missing_parasitics {}
    }

    # SLEW LIMITS ON CLOCK PATHS
    # The limits are read back from the constraints as the timer holds them, so a limit set by a
    # sourced file or a loop counts too.
    set channel [file tempfile written clock_report.sdc]
    close $channel
    write_sdc $written
    set channel [open $written r]
    set clock_slew_limit [dict create]
    foreach line [split [read $channel] \n] {
        if {![string match "set_max_transition*-clock_path*" $line]} continue
        if {![regexp {\s([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> value names]} {
            close $channel
            give_up "cannot read the clock slew limit in: $line"
        }
        foreach name $names {
            if {![dict exists $clock_slew_limit $name] || $value < [dict get $clock_slew_limit $name]} {
                dict set clock_slew_limit $name $value
            }
        }
    }
    close $channel
    file delete $written

    # CLOCK NETWORKS
    set clocks [all_clocks]
    if {[llength $clocks] == 0} {
        give_up "the constraints define no clock"
    }

    # A sink's arrivals are told apart by the pin that each path starts from, and two clocks on
    # one source pin would be merged there, so such constraints stop the run.
    set source_clock [dict create]
    foreach clock $clocks {
        foreach source [get_property $clock sources] {
            set source_name [get_full_name $source]
            if {[dict exists $source_clock $source_name]} {
                give_up "clocks [dict get $source_clock $source_name] and [get_name $clock] share the source $source_name"
            }
            dict set source_clock $source_name [get_name $clock]
        }
    }
    set sink_clock_arrivals [dict create]

    puts "clock_report: mode $mode, corner $corner, parasitics $parasitics"
    puts [format "clock_report: %-10s %6s %7s %6s %9s %9s %9s %8s %9s %7s %6s" \
        clock sinks buffers gates "lat min" "lat mean" "lat max" skew "max slew" limit over]
    set slew_misses {}
    foreach clock $clocks {
        set name [get_name $clock]
        if {[llength [get_property $clock sources]] == 0} {
            puts "clock_report: $name is a virtual clock and has no tree"
            continue
        }
        set nets [sta::find_clk_nets $clock]
        set buffers 0
        set gates 0
        set sink_latencies {}
        set worst_slew 0.0
        set over 0
        set limit [expr {[dict exists $clock_slew_limit $name] ? [dict get $clock_slew_limit $name] : ""}]
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net] {
                set direction [get_property $pin direction]
                if {$direction eq "output"} {
                    if {[dict exists $missing_parasitics [get_full_name $pin]]} {
                        fail "clock net [get_full_name $net] has no parasitics in the SPEF"
                    }
                    if {[pin_cell_kind $pin] eq "buffer"} {
                        incr buffers
                    } else {
                        incr gates
                    }
                } elseif {[get_property $pin is_register_clock]} {
                    # The clock nets also run past the clock muxes that the mode holds, so a sink
                    # counts only where this clock is active.
                    set pin_name [get_full_name $pin]
                    if {![dict exists $sink_clock_arrivals $pin_name]} {
                        dict set sink_clock_arrivals $pin_name [sink_arrivals $pin]
                    }
                    set arrivals [dict get $sink_clock_arrivals $pin_name]
                    if {[dict exists $arrivals $name]} {
                        lappend sink_latencies [dict get $arrivals $name]
                    }
                }
                set slew [get_property $pin slew_max]
                if {$slew eq "" || $slew eq "INF"} continue
                if {$slew > $worst_slew} {
                    set worst_slew $slew
                }
                if {$limit ne "" && $slew > $limit} {
                    incr over
                    lappend slew_misses [list $slew [get_full_name $pin] $name]
                }
            }
        }

        set sinks [llength $sink_latencies]
        if {$sinks == 0} {
            puts [format "clock_report: %-10s %6d %7d %6d %9s %9s %9s %8s %9.3f %7s %6s" $name 0 $buffers $gates - - - - \
                $worst_slew [expr {$limit eq "" ? "none" : $limit}] $over]
            fail "clock $name reaches no register in this mode"
            continue
        }
        set sorted [lsort -real $sink_latencies]
        set minimum [lindex $sorted 0]
        set maximum [lindex $sorted end]
        set mean [expr {[tcl::mathop::+ {*}$sink_latencies] / $sinks}]
        puts [format "clock_report: %-10s %6d %7d %6d %9.3f %9.3f %9.3f %8.3f %9.3f %7s %6d" $name $sinks $buffers $gates \
            $minimum $mean $maximum [expr {$maximum - $minimum}] $worst_slew \
            [expr {$limit eq "" ? "none" : $limit}] $over]

        # A clock whose sinks hang on the port or on a gate with no buffer has no tree yet, and its
        # latency and skew say nothing about the layout.
        if {$buffers == 0} {
            fail "no clock tree is built for $name: $sinks sinks and not one buffer or inverter on its nets"
        }
    }

    # SLEW DETAILS
    if {[dict size $clock_slew_limit] == 0} {
        puts "clock_report: no constraint sets set_max_transition -clock_path, so clock slews are reported only"
    } else {
        dict for {name value} $clock_slew_limit {
            puts "clock_report: clock path slew limit $value ns on $name"
        }
        foreach miss [lrange [lsort -real -decreasing -index 0 $slew_misses] 0 19] {
            lassign $miss slew pin name
            fail [format "slew %.3f ns at %s (clock %s) is over the limit" $slew $pin $name]
        }
        if {[llength $slew_misses] > 20} {
            fail "[expr {[llength $slew_misses] - 20}] more clock pins are over the slew limit"
        }
    }

    # PATH SKEW
    report_clock_skew -setup
    report_clock_skew -hold
} message]} {
    give_up $message
}

# RESULT
if {$failures > 0} {
    puts "clock_report: $mode $corner failed with $failures findings"
    exit 1
}
puts "clock_report: $mode $corner passed"
