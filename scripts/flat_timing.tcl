# SETTINGS
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "?"}]
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]
set failures 0

proc fail {text} {
    puts "flat_timing: FAIL $::mode $::corner: $text"
    incr ::failures
}

proc give_up {text} {
    puts "flat_timing: ERROR $::mode $::corner: $text"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
    return $::env($name)
}

# A Tcl error anywhere below, such as an unreadable file or constraint, ends the run as
# one that could not run, never as a pass or a plain miss.
if {[catch {
    set top        [setting FLAT_TOP]
    set netlists   [setting FLAT_NETLISTS]
    set top_spef   [expr {[info exists ::env(FLAT_SPEF)] ? $::env(FLAT_SPEF) : ""}]
    set partitions [expr {[info exists ::env(FLAT_PARTITION_SPEF)] ? $::env(FLAT_PARTITION_SPEF) : ""}]
    set libs       [setting CORNER_LIBS]
    set sdcs       [setting MODE_SDC]

    set spef_files {}
    foreach entry $partitions {
        if {![regexp {^([^=]+)=(.+)$} $entry -> instance path]} {
            give_up "FLAT_PARTITION_SPEF wants INSTANCE=FILE entries, got $entry"
        }
        lappend spef_files $instance $path
    }
    set inputs [concat $netlists $libs $sdcs [dict values $spef_files]]
    if {$top_spef ne ""} {
        lappend inputs $top_spef
    }
    foreach path $inputs {
        if {![file isfile $path]} {
            give_up "missing input $path"
        }
    }

    # DESIGN
    # The top netlist and each partition's netlist are linked into one hierarchy, so paths run
    # through the partitions' own cells rather than their timing views.
    foreach lib $libs {
        read_liberty $lib
    }
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design $top

    # PARASITICS
    # Read ahead of the constraints, because the port budgets take their reference clock pin
    # from the clock arrivals when the constraints are read.
    if {$top_spef ne ""} {
        read_spef $top_spef
    }
    dict for {instance path} $spef_files {
        if {[llength [get_cells -quiet $instance]] == 0} {
            give_up "no instance $instance in $top for $path"
        }
        read_spef -path $instance $path
    }
    # CONSTRAINTS
    # The layouts have built trees, so the port budgets count from the propagated clock.
    set ::clock_tree_built 1
    foreach sdc $sdcs {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    # A driver without parasitics counts only when its net has a load: unread inputs such as
    # a partition's unused record bits carry no wire.
    set channel [file tempfile annotation_report flat_timing.txt]
    close $channel
    report_parasitic_annotation -report_unannotated > $annotation_report
    set channel [open $annotation_report r]
    set annotation [split [read $channel] \n]
    close $channel
    file delete $annotation_report
    set section ""
    set unannotated {}
    set partial ""
    foreach line $annotation {
        if {[regexp {^Found (\d+) unannotated drivers} $line]} {
            set section full
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
            set section ""
        } elseif {$section eq "full" && [string trim $line] ne ""} {
            lappend unannotated [string trim $line]
        }
    }
    if {$partial eq ""} {
        give_up "cannot read the parasitic annotation report"
    }
    set loaded {}
    foreach name $unannotated {
        set driver [get_ports -quiet $name]
        if {$driver eq ""} {
            set driver [get_pins -quiet $name]
        }
        set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set output_ports [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] + [llength $output_ports] > 0} {
            lappend loaded $name
        }
    }
    if {[llength $loaded] > 0} {
        fail "[llength $loaded] loaded drivers carry no parasitics, [lrange $loaded 0 4] among them"
        set newest_netlist [tcl::mathfunc::max {*}[lmap netlist $netlists {file mtime $netlist}]]
        foreach spef [concat [list $top_spef] [dict values $spef_files]] {
            if {$spef ne "" && [file mtime $spef] < $newest_netlist} {
                puts "flat_timing: $spef is older than the newest netlist, so it may belong to an earlier layout"
            }
        }
    }
    puts "flat_timing: [llength $unannotated] drivers without parasitics, [llength $loaded] of them with loads"

    # SLACK
    set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
    set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
    set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e9}]
    set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e9}]
    foreach value [list $setup_wns $hold_wns] {
        if {abs($value) > 1e6} {
            give_up "no constrained path was timed"
        }
    }

    set spef_count [expr {[dict size $spef_files] + ($top_spef ne "")}]
    puts "flat_timing: $top, mode $mode, corner $corner, [llength $netlists] netlists, $spef_count SPEF files"
    puts "flat_timing: $partial drivers are annotated in part (loads not joined to their driver by resistors)"
    puts [format "flat_timing: %-8s %-8s %-6s %10s %10s  %s" mode corner check "WNS (ns)" "TNS (ns)" result]
    # A miss that signoff/pending lists under flat_CHECK_MODE_PERIODns, with its figure and cause,
    # is reported as a listed miss and does not stop the run.
    set pending_keys {}
    if {[file exists signoff/pending]} {
        set channel [open signoff/pending r]
        foreach line [split [read $channel] \n] {
            if {[llength $line] > 0} {
                lappend pending_keys [lindex $line 0]
            }
        }
        close $channel
    }
    foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
        set key flat_${check}_${mode}_$::env(PIX_PERIOD_NS)ns
        set listed [expr {$key in $pending_keys}]
        set result [expr {$wns >= 0 ? "pass" : ($listed ? "MISS, listed in signoff/pending ($key)" : "FAIL")}]
        puts [format "flat_timing: %-8s %-8s %-6s %10.3f %10.3f  %s" $mode $corner $check $wns $tns $result]
        if {$wns < 0 && !$listed} {
            fail [format "%s WNS %.3f ns, TNS %.3f ns" $check $wns $tns]
        }
    }

    report_checks -path_delay max -digits 3
    report_checks -path_delay min -digits 3
} message]} {
    give_up $message
}

# RESULT
if {$failures > 0} {
    puts "flat_timing: $mode $corner failed with $failures findings"
    exit 1
}
puts "flat_timing: $mode $corner passed"
