# SETTINGS
set mode        [expr {[info exists ::env(MODE)] ? $::env(MODE) : "?"}]
set corner      [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]
set path_count  3
set group_depth 10     ;# paths per group and side, so that three endpoints remain after groups overlap
set wire_shown  0.05   ;# ns, a wire into a cell at least this long is named beside the cell's stage
set line_width  110
set cell_prefix sky130_fd_sc_hd__
set failures    0

proc fail {text} {
    puts "worst_paths: FAIL $::mode $::corner: $text"
    incr ::failures
}

proc give_up {text} {
    puts "worst_paths: ERROR $::mode $::corner: $text"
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

# REPORT READING
# Reads report_checks text in full_clock_expanded form with input pins, one dict for each path.
# A line that is not understood ends the run, so that a changed report cannot pass silently.
set clock_labels {
    "clock source latency" "clock network delay (propagated)" "clock network delay (ideal)"
}
set check_labels {
    "clock uncertainty"           uncertainty
    "clock reconvergence pessimism" crpr
    "library setup time"          setup
    "library hold time"           hold
    "library recovery time"       recovery
    "library removal time"        removal
    "clock gating setup time"     "gating setup"
    "clock gating hold time"      "gating hold"
    "output external delay"       "output delay"
    "max_delay"                   max_delay
    "min_delay"                   min_delay
}

proc report_line {line} {
    if {[regexp {^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(?:([\^v])\s+)?(\S.*?)\s*$} $line -> delay time edge text]} {
        return [list $delay $time $text]
    }
    return ""
}

proc read_paths {text} {
    set paths {}
    set path {}
    set section none
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)(?: \((.*)\))?$} $line -> name kind]} {
            set path [dict create start $name start_kind $kind launch {} capture {}]
            set section header
            continue
        }
        if {$section eq "none" || [string trim $line] eq "" || [regexp {^-+$} $line]} {
            continue
        }
        if {$section eq "header"} {
            if {[regexp {^Endpoint: (\S+)(?: \((.*)\))?$} $line -> name kind]} {
                dict set path end $name
                dict set path end_kind $kind
            } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
                dict set path group $group
            } elseif {[regexp {^Path Type: (.+)$} $line -> type]} {
                dict set path type $type
            } elseif {[regexp {^\s+Delay\s+Time\s+Description$} $line]} {
                set section launch
            } elseif {[regexp {^\s+\((.*)\)$} $line -> more]} {
                dict set path end_kind $more
            } else {
                error "unparsed report header line: $line"
            }
            continue
        }
        set fields [report_line $line]
        if {$fields eq ""} {
            error "unparsed report line: $line"
        }
        lassign $fields delay time label
        switch -- $section {
            launch {
                if {$label eq "data arrival time"} {
                    dict set path arrival $time
                    set section capture
                } else {
                    dict lappend path launch [list $delay $time $label]
                }
            }
            capture {
                if {$label eq "data required time"} {
                    dict set path required $time
                    set section summary
                } else {
                    dict lappend path capture [list $delay $time $label]
                }
            }
            summary {
                if {[regexp {^slack \((MET|VIOLATED)\)$} $label]} {
                    dict set path slack $time
                    lappend paths $path
                    set section none
                } elseif {$label ni {"data required time" "data arrival time"}} {
                    error "unparsed report line: $line"
                }
            }
        }
    }
    if {$section ne "none"} {
        error "the report ends inside a path"
    }
    return $paths
}

# One report line's pin and cell, or nothing for a label.
proc pin_and_cell {label} {
    if {[regexp {^(\S+) \(([^()]*)\)$} $label -> pin cell]} {
        return [list $pin $cell]
    }
    return ""
}

proc instance_of {pin} {
    set slash [string last / $pin]
    return [expr {$slash < 0 ? "" : [string range $pin 0 $slash-1]}]
}

proc short_cell {cell} {
    return [string map [list $::cell_prefix ""] $cell]
}

# The clock named in a report header, such as "(input port clocked by pix_clk)".
proc header_clock {kind} {
    if {[regexp {clocked by (\S+)\)?$} $kind -> clock]} {
        return $clock
    }
    if {[regexp {clock (\S+)$} $kind -> clock]} {
        return $clock
    }
    return unclocked
}

# PATH CONDENSING
# The launch lines split where the data starts: at the input delay of a port, or after the
# start instance's clock pin. A bound set with -ignore_clock_latency shows no clock edge.
proc condense {path} {
    set start [dict get $path start]
    set lines [dict get $path launch]
    set launch_clock [header_clock [dict get $path start_kind]]
    set edge ""
    set clock_at ""
    set clock_pin ""
    set data_from ""
    set index 0
    foreach entry $lines {
        lassign $entry delay time label
        if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $label -> clock direction]} {
            set launch_clock "$clock $direction"
            set edge $time
        } elseif {$label eq "input external delay"} {
            set data_from $index
            break
        } elseif {[set found [pin_and_cell $label]] ne "" && [instance_of [lindex $found 0]] eq $start} {
            set clock_at $time
            set clock_pin [lindex $found 0]
            set data_from [expr {$index + 1}]
            break
        } elseif {[lsearch -exact $::clock_labels $label] < 0 && [pin_and_cell $label] eq ""} {
            error "unexpected launch clock line: $label"
        }
        set clock_at $time
        incr index
    }
    if {$data_from eq ""} {
        error "cannot find where the data starts on the path from $start"
    }

    # DATA STAGES
    # An input pin's delay is its wire, an output pin's the cell's own arc. Each stage is shown
    # with its wire and cell together, so that the stages add up to the arrival.
    set stages {}
    set wire 0.0
    set previous $clock_pin
    set external ""
    set from_pin ""
    set to_pin ""
    set to_cell ""
    foreach entry [lrange $lines $data_from end] {
        lassign $entry delay time label
        if {$label eq "input external delay"} {
            set external $delay
            continue
        }
        set found [pin_and_cell $label]
        if {$found eq ""} {
            error "unexpected data path line: $label"
        }
        lassign $found pin cell
        if {$from_pin eq ""} {
            set from_pin $pin
        }
        set instance [instance_of $pin]
        if {$cell eq "in"} {
            lappend stages "in [format %.3f $delay]"
        } elseif {$cell eq "out"} {
            set wire [expr {$wire + $delay}]
            set to_pin $pin
            set to_cell port
        } elseif {$previous ne "" && $instance eq [instance_of $previous]} {
            set stage "[short_cell $cell] [format %.3f [expr {$wire + $delay}]]"
            if {$wire >= $::wire_shown} {
                append stage " (wire [format %.3f $wire])"
            }
            lappend stages $stage
            set wire 0.0
        } else {
            set wire [expr {$wire + $delay}]
            set to_pin $pin
            set to_cell [short_cell $cell]
        }
        set previous $pin
    }
    if {$to_pin eq ""} {
        error "no endpoint pin on the path from $start"
    }
    lappend stages "wire [format %.3f $wire]"

    # CAPTURE
    set capture_clock [header_clock [dict get $path end_kind]]
    set capture_edge ""
    set capture_at ""
    set adjustments {}
    set checks {}
    foreach entry [dict get $path capture] {
        lassign $entry delay time label
        if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $label -> clock direction]} {
            set capture_clock "$clock $direction"
            set capture_edge $time
            set capture_at $time
        } elseif {[dict exists $::check_labels $label]} {
            set name [dict get $::check_labels $label]
            lappend checks $name
            if {$name ne "crpr" || $delay != 0} {
                lappend adjustments "$name [format %.3f $delay]"
            }
        } elseif {[lsearch -exact $::clock_labels $label] >= 0 || [pin_and_cell $label] ne ""} {
            set capture_at $time
        } else {
            error "unexpected capture line: $label"
        }
    }

    # A bound names the check before the library's or a port's own.
    set check [expr {[dict get $path type] eq "max" ? "setup" : "hold"}]
    foreach name {max_delay min_delay setup hold recovery removal "gating setup" "gating hold" "output delay"} {
        if {$name in $checks} {
            set check $name
            break
        }
    }

    if {$edge eq ""} {
        set launch_items [list "no clock latency"]
    } else {
        set launch_items [list "launch [format %.3f $edge], clock [format %.3f $clock_at]"]
    }
    if {$external ne ""} {
        lappend launch_items "input delay [format %.3f $external]"
    }
    lset launch_items end "[lindex $launch_items end] |"
    lappend stages "| arrival [format %.3f [dict get $path arrival]]"
    set capture_items {}
    if {$capture_edge ne ""} {
        lappend capture_items "capture [format %.3f $capture_edge], clock [format %.3f $capture_at]"
    }
    lappend capture_items {*}$adjustments "| required [format %.3f [dict get $path required]]"
    set header [format "slack %.3f, %s, %s to %s" [dict get $path slack] $check $launch_clock $capture_clock]
    return [concat [list $header "   $from_pin -> $to_pin ($to_cell)"] \
        [wrapped "   " [concat $launch_items $stages]] [wrapped "   " $capture_items]]
}

# Joins items with commas into lines of about line_width. An item ending in "|" or starting
# with "|" takes no comma, and one starting with "|" stays on the line before it.
proc wrapped {indent items} {
    set lines {}
    set line ""
    foreach item $items {
        set joint [expr {[string index $line end] eq "|" || [string index $item 0] eq "|" ? " " : ", "}]
        if {$line ne "" && [string index $item 0] ne "|" && [string length "$indent$line$joint$item"] > $::line_width} {
            lappend lines "$indent[string trimright "$line$joint"]"
            set line $item
        } elseif {$line eq ""} {
            set line $item
        } else {
            append line "$joint$item"
        }
    }
    if {$line ne ""} {
        lappend lines "$indent$line"
    }
    return $lines
}

# The worst paths of one side, one for each endpoint, worst first. OpenROAD's
# with_output_to_variable runs its command in a frame of its own and keeps an error there, so
# the command is given as a list with the values in it.
proc worst_paths {side} {
    with_output_to_variable text [list \
        report_checks -path_delay $side -group_path_count $::group_depth -endpoint_path_count 1 \
            -sort_by_slack -format full_clock_expanded -fields {input_pin} -digits 3 -no_line_splits]
    set paths [lsort -real -index 1 [lmap path [read_paths $text] {
        list $path [dict get $path slack]
    }]]
    set chosen {}
    set endpoints {}
    foreach entry $paths {
        set path [lindex $entry 0]
        set end [lindex [pin_and_cell [lindex [dict get $path launch] end 2]] 0]
        if {$end in $endpoints} continue
        lappend endpoints $end
        lappend chosen $path
        if {[llength $chosen] == $::path_count} break
    }
    return $chosen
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

# A driver without parasitics counts only when its net has a load. OpenROAD's get_nets takes no
# port, so a port's loads are its fanout one pin level on.
proc loaded {name} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        return [expr {[llength [get_fanout -from $port -flat -pin_levels 1]] > 1}]
    }
    set driver [get_pins -quiet $name]
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
    if {$net eq ""} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set output_ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $loads] + [llength $output_ports] > 0}]
}

# A Tcl error anywhere below, such as an unreadable file or constraint, ends the run as
# one that could not run, never as a pass or a plain miss.
if {[catch {
    set excerpt [setting PATHS_EXCERPT]
    set libs    [setting CORNER_LIBS]
    set sdcs    [setting MODE_SDC]
    set layout  [optional PATHS_DEF]
    set lefs    {}
    if {$layout ne ""} {
        set lefs [setting PATHS_LEFS]
        set design_files [list $layout]
        set spef_files [list "" [setting SPEF]]
        set described "[file tail $layout] with [file tail [lindex $spef_files 1]]"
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
    foreach path [concat $libs $lefs $sdcs $design_files [dict values $spef_files]] {
        if {![file isfile $path]} {
            give_up "missing input $path"
        }
    }

    # DESIGN
    foreach lib $libs {
        read_liberty $lib
    }
    if {$layout ne ""} {
        foreach lef $lefs {
            read_lef $lef
        }
        read_def $layout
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
    set newest_design [tcl::mathfunc::max {*}[lmap path $design_files {file mtime $path}]]
    foreach path [lsort -unique [dict values $spef_files]] {
        if {[file mtime $path] < $newest_design} {
            puts "worst_paths: note: $path is older than the design files"
        }
    }
    set bare {}
    foreach name [unannotated_drivers] {
        if {[loaded $name]} {
            lappend bare $name
        }
    }
    if {[llength $bare] > 0} {
        fail "[llength $bare] loaded drivers carry no parasitics, [lrange $bare 0 4] among them"
    }

    # CONSTRAINTS
    # The layouts have built trees, so the port budgets count from the propagated clock.
    set ::clock_tree_built 1
    foreach sdc $sdcs {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    # PATHS
    set section [list "" "== mode $mode, corner $corner ($described) =="]
    set summary {}
    foreach {side title} {max setup min hold} {
        set paths [worst_paths $side]
        if {[llength $paths] == 0} {
            fail "no $title path is timed"
            lappend section "$title: no path"
            continue
        }
        lappend section "" "$title, [llength $paths] worst endpoints"
        set number 0
        foreach path $paths {
            set lines [condense $path]
            lappend section "[incr number]. [lindex $lines 0]" {*}[lrange $lines 1 end]
        }
        lappend summary [format "%s %.3f ns" $title [dict get [lindex $paths 0] slack]]
        if {[llength $paths] < $path_count} {
            puts "worst_paths: note: only [llength $paths] $title endpoints are timed"
        }
    }

    # NAMED PORTS
    # A level may name ports whose worst setup path is shown as well, such as the ports that
    # carry no data in some modes, whose paths rarely rank among the worst.
    foreach pattern [optional PATHS_PORTS] {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] == 0} {
            fail "no port matches $pattern"
            continue
        }
        with_output_to_variable text [list \
            report_checks -to $ports -path_delay max -group_path_count 1 -endpoint_path_count 1 \
                -format full_clock_expanded -fields {input_pin} -digits 3 -no_line_splits]
        # One path comes for each clock's group, so the worst is picked among them.
        set paths [lsort -real -index 1 [lmap path [read_paths $text] {
            list $path [dict get $path slack]
        }]]
        if {[llength $paths] == 0} {
            lappend section "" "setup to $pattern: no path is timed in this mode"
            continue
        }
        set worst [lindex $paths 0 0]
        set lines [condense $worst]
        lappend section "" "setup to $pattern, worst path" "1. [lindex $lines 0]" {*}[lrange $lines 1 end]
        lappend summary [format "%s %.3f ns" $pattern [dict get $worst slack]]
    }

    # CLOCK GATE ENABLES
    # The worst setup and hold checks at the enable pins of the kit's clock gates (the lclkp
    # cells), which are timed to the gate's own clock pin and rarely rank among the worst.
    set enables {}
    foreach pin [get_pins -quiet -hierarchical */GATE] {
        if {[string match *lclkp_* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
            lappend enables $pin
        }
    }
    foreach {side title} {max setup min hold} {
        if {[llength $enables] == 0} break
        with_output_to_variable text [list \
            report_checks -to $enables -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
                -format full_clock_expanded -fields {input_pin} -digits 3 -no_line_splits]
        set paths [lsort -real -index 1 [lmap path [read_paths $text] {
            list $path [dict get $path slack]
        }]]
        if {[llength $paths] == 0} {
            lappend section "" "$title to the [llength $enables] clock gate enables: no path is timed in this mode"
            continue
        }
        set worst [lindex $paths 0 0]
        set lines [condense $worst]
        lappend section "" "$title to the [llength $enables] clock gate enables, worst path" \
            "1. [lindex $lines 0]" {*}[lrange $lines 1 end]
        lappend summary [format "gate enable %s %.3f ns" $title [dict get $worst slack]]
    }

    set channel [open $excerpt w]
    puts $channel [join $section \n]
    close $channel
    puts "worst_paths: $mode $corner worst [join $summary {, }], written to $excerpt"
} message]} {
    give_up $message
}

# RESULT
if {$failures > 0} {
    puts "worst_paths: $mode $corner failed with $failures findings"
    exit 1
}
puts "worst_paths: $mode $corner passed"
