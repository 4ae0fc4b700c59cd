# SETTINGS
set level  [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "?"}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "?"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]

proc give_up {text} {
    puts "handoff_sdc: ERROR $::level $::mode $::corner: $text"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
    return $::env($name)
}

# PORT DELAY CALLS
# Every port delay of the mode's constraints is kept with its words and the file and line it
# came from, so that the ones with a reference pin can be written again as plain numbers.
namespace eval handoff {
    variable calls {}
}

proc handoff::record {command words} {
    set site [info frame -2]
    set file ""
    set line 0
    if {[dict exists $site file] && [dict exists $site line]} {
        set file [file normalize [dict get $site file]]
        set line [dict get $site line]
    }
    lappend handoff::calls [dict create command $command words $words file $file line $line]
}

foreach command {set_input_delay set_output_delay} {
    rename ::$command ::handoff::real_$command
    proc ::$command {args} [format {
        handoff::record %1$s $args
        uplevel 1 [list ::handoff::real_%1$s {*}$args]
    } $command]
}

# Splits the words of a port delay call into its value, its sides, its other options and
# its reference pin.
proc handoff::parse {words} {
    set parsed [dict create clock "" reference "" sides {} options {} value "" objects ""]
    set positional {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock {
                set clock [lindex $words [incr index]]
                if {[regexp {^_[0-9a-f]+_p_} $clock]} {
                    set clock [get_full_name $clock]
                }
                dict set parsed clock $clock
            }
            -reference_pin {
                dict set parsed reference [lindex $words [incr index]]
            }
            -min - -max {
                dict lappend parsed sides [string range $word 1 end]
            }
            -rise - -fall - -clock_fall - -add_delay - -source_latency_included - -network_latency_included {
                dict lappend parsed options $word
            }
            default {
                lappend positional $word
            }
        }
    }
    if {[llength $positional] != 2} {
        give_up "cannot read the port delay call: $words"
    }
    dict set parsed value [lindex $positional 0]
    dict set parsed objects [lindex $positional 1]
    if {[llength [dict get $parsed sides]] == 0} {
        dict set parsed sides {min max}
    }
    return $parsed
}

# CLOCK ARRIVAL
# The early and late arrival of the clock's rising edge at a register's clock pin, counted
# from the edge.
proc handoff::arrival {pin clock} {
    with_output_to_variable report {report_arrival -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        give_up "no arrival of $clock at [get_full_name $pin]: $report"
    }
    with_output_to_variable clocks {report_clock_properties $clock}
    if {![regexp -line "^$clock\\s+(\[0-9.\]+)\\s+(\[-0-9.\]+)\\s" $clocks -> period rise]} {
        give_up "cannot read the waveform of $clock: $clocks"
    }
    return [dict create min [expr {$early - $rise}] max [expr {$late - $rise}]]
}

# REWRITING
# Copies an SDC file line by line. Sign-off's port budget procedures are left out, a file of the repository
# that it sources is copied in its place, and every port delay with a reference pin is
# written as a plain number: the early arrival goes into -min and the late one into -max, as
# sign-off's timer takes them, added to an input delay and subtracted from an output delay.
proc handoff::rewrite {path} {
    variable budget_procedures
    variable root
    variable budgets
    set path [file normalize $path]
    set channel [open $path r]
    set lines [split [read $channel] \n]
    close $channel
    if {[lindex $lines end] eq ""} {
        set lines [lrange $lines 0 end-1]
    }

    set output {}
    set command ""
    set first 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        if {$command eq ""} {
            set first [expr {$index + 1}]
        }
        append command [lindex $lines $index] \n
        if {![info complete $command]} continue
        set text [string trimright $command \n]
        set command ""

        if {[regexp {^\s*(#.*)?$} $text]} {
            lappend output $text
        } elseif {[regexp {^\s*source\s+(\S+)\s*$} $text -> sourced]} {
            set sourced [file normalize $sourced]
            if {$sourced eq $budget_procedures} continue
            if {[string first $root/ $sourced] != 0} {
                give_up "$path:$first sources $sourced, which is neither the port budget procedures nor in the repository"
            }
            lappend output {*}[rewrite $sourced]
        } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text -> name clock]} {
            dict set budgets $name $clock
            lappend output {*}[reference_note $path $first $clock]
        } elseif {[regexp {^\s*if\s+\{\[info exists ::crossing_bounds\]} $text]} {
            # The flow's bounds between clocks are left out, and the endpoint lists are kept.
            if {[llength $text] != 5 || [lindex $text 3] ne "else"} {
                give_up "$path:$first chooses the crossing form in a way that is not resolved here"
            }
            foreach body_line [split [string trim [lindex $text 4] \n] \n] {
                lappend output [regsub {^    } $body_line {}]
            }
        } elseif {[regexp {^\s*if\s+\{\[info exists ::env\(SIGNOFF_CORNER\)\]\}} $text]} {
            # Each hand-off file serves one corner, so it takes that corner's SRAM factors, as
            # sign-off does, in place of the choice by the session's environment.
            if {[llength $text] != 5 || [lindex $text 3] ne "else"} {
                give_up "$path:$first chooses the SRAM factors in a way that is not resolved here"
            }
            lappend output "# The SRAM factors of $::corner, as sign-off takes them at this corner" \
                "lassign \[dict get \$sram_derates $::corner\] sram_late sram_early sram_setup sram_hold"
        } elseif {[regexp {at_mean_arrival|mean_clock_arrival} $text]} {
            give_up "$path:$first uses the budget procedures in a way that is not resolved here: $text"
        } else {
            lappend output {*}[port_delays $path $first $text]
        }
    }
    if {$command ne ""} {
        give_up "$path ends inside a command"
    }
    return $output
}

# A comment in place of the budget procedure's call, naming the register that the budgets of the clock
# count from and its arrival.
proc handoff::reference_note {path line clock} {
    variable calls
    variable arrivals
    foreach call $calls {
        set parsed [parse [dict get $call words]]
        if {[dict get $parsed clock] ne $clock || [dict get $parsed reference] eq ""} continue
        set pin [dict get $parsed reference]
        set times [arrival $pin $clock]
        dict set arrivals $clock $times
        return [list \
            "# The $clock budgets count from the clock arrival at [get_full_name $pin]," \
            [format "# %.4f ns early (in -min) and %.4f ns late (in -max) at %s." \
                [dict get $times min] [dict get $times max] $::corner]]
    }
    give_up "$path:$line asks for the arrival of $clock, but no port delay counts from it"
}

# The command as written, or the recorded port delays at this line with plain numbers.
proc handoff::port_delays {path line text} {
    variable calls
    variable placed
    set here {}
    for {set index 0} {$index < [llength $calls]} {incr index} {
        set call [lindex $calls $index]
        if {[dict get $call file] eq $path && [dict get $call line] == $line} {
            lappend here $index
        }
    }
    set referenced [lmap index $here {
        if {[dict get [parse [dict get [lindex $calls $index] words]] reference] eq ""} continue
        set index
    }]
    if {[llength $referenced] == 0} {
        return [list $text]
    }
    if {[llength $here] > 1} {
        give_up "$path:$line sets [llength $here] port delays in one line, as in a loop, which are not rewritten here"
    }

    set call [lindex $calls [lindex $here 0]]
    set parsed [parse [dict get $call words]]
    if {"-clock_fall" in [dict get $parsed options]} {
        give_up "$path:$line counts from the falling clock edge at a reference pin, which is not rewritten here"
    }
    set clock [dict get $parsed clock]
    set times [arrival [dict get $parsed reference] $clock]
    set objects [object_text $text [dict get $parsed objects]]
    set sign [expr {[dict get $call command] eq "set_input_delay" ? 1 : -1}]
    set written {}
    foreach side [dict get $parsed sides] {
        set value [format %.4f [expr {[dict get $parsed value] + $sign * [dict get $times $side]}]]
        lappend written [join [concat [dict get $call command] -clock $clock [dict get $parsed options] \
                                   -$side $value [list $objects]] " "]
    }
    lappend placed [lindex $here 0]
    return $written
}

# The port list as the line wrote it when that is a variable or a plain port query, else the
# ports by name.
proc handoff::object_text {text objects} {
    if {[regexp {\s(\$\w+|\[get_ports\s+(\{[^\{\}]*\}|[^\s\[\]\{\}]+)\])\s*$} $text -> written]} {
        return $written
    }
    return "\[get_ports {[lmap port $objects { get_full_name $port }]}\]"
}

# A Tcl error anywhere below, such as an unreadable file or constraint, ends the run as one
# that could not run.
if {[catch {
    set database [setting HANDOFF_DB]
    set libs     [setting CORNER_LIBS]
    set spef     [setting SPEF]
    set mode_sdc [setting MODE_SDC]
    set output   [setting HANDOFF_SDC]
    set handoff::budget_procedures [file normalize [setting PORT_BUDGET_PROCEDURES]]
    set handoff::root   [file normalize [pwd]]
    set handoff::budgets {}
    set handoff::arrivals {}
    set handoff::placed {}
    foreach path [concat [list $database $spef $mode_sdc] $libs] {
        if {![file isfile $path]} {
            give_up "missing input $path"
        }
    }

    # DESIGN
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $database
    read_spef $spef

    # CONSTRAINTS
    # The budgets count from the built clock trees. The parasitics are read again afterwards,
    # as sign-off does, because loads set after the first arrival query may not reach the
    # timer's reduced wire models.
    set ::clock_tree_built 1
    source $mode_sdc
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    read_spef $spef

    # HAND-OFF SDC
    set lines [handoff::rewrite $mode_sdc]
    lappend lines "" "# CLOCK TREES" \
        "# The port delays hold the clock arrival of the final layout, added to each input delay and" \
        "# taken from each output delay, where it moves the capturing edge. So the clocks are propagated." \
        "set_propagated_clock \[all_clocks\]"

    for {set index 0} {$index < [llength $handoff::calls]} {incr index} {
        set call [lindex $handoff::calls $index]
        if {[dict get [handoff::parse [dict get $call words]] reference] ne "" && $index ni $handoff::placed} {
            give_up "the port delay from [dict get $call file]:[dict get $call line] was not rewritten"
        }
    }
    foreach line $lines {
        if {[regexp {^\s*#} $line]} continue
        if {[regexp {^\s*(source|read_sdc|include)\s} $line]} {
            give_up "the hand-off SDC still reads a file: $line"
        }
        dict for {name clock} $handoff::budgets {
            if {[string first "\$$name" $line] >= 0} {
                give_up "the hand-off SDC still uses \$$name: $line"
            }
        }
    }

    file mkdir [file dirname $output]
    set channel [open $output.new w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $output.new $output

    set written [llength [lsearch -all -regexp $lines {^set_(input|output)_delay\s}]]
    dict for {clock times} $handoff::arrivals {
        puts [format "handoff_sdc: %s %s %s %s arrival %.4f ns early, %.4f ns late" \
            $level $mode $corner $clock [dict get $times min] [dict get $times max]]
    }
    puts "handoff_sdc: $level $mode $corner wrote $output, $written port delays with the clock arrival"
} message]} {
    give_up $message
}
