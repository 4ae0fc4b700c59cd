# Worst setup slack of each path class of the top (flow/settings/path_classes.tcl) on a routed
# layout with sign-off's extracted SPEF, in one mode and corner, timed as the worst-path excerpts
# are. One line a class; a class without a path in the mode says so. A missing input or a Tcl
# error ends the run with exit 2, never as a report.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "path_classes: ERROR $name is not set"
        exit 2
    }
    return $::env($name)
}

if {[catch {
    set mode    [setting MODE]
    set corner  [setting CORNER]
    set libs    [setting CORNER_LIBS]
    set sdcs    [setting MODE_SDC]
    set layout  [setting PATHS_DEF]
    set lefs    [setting PATHS_LEFS]
    set spef    [setting SPEF]
    foreach path [concat $libs $lefs $sdcs [list $layout $spef]] {
        if {![file isfile $path]} {
            error "missing input $path"
        }
    }
    foreach lib $libs {
        read_liberty $lib
    }
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $layout
    read_spef $spef
    # The layouts have built trees, so the port budgets count from the propagated clock.
    set ::clock_tree_built 1
    foreach sdc $sdcs {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    source flow/settings/path_classes.tcl
    foreach {name from to} $path_classes {
        set worst [class_worst_end $from $to]
        if {$worst eq ""} {
            puts [format "path_classes: %s %s %-12s no path" $mode $corner $name]
            continue
        }
        puts [format "path_classes: %s %s %-12s %+.3f ns  %s -> %s" $mode $corner $name \
                  [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
                  [get_full_name [get_property $worst endpoint]]]
    }
} message]} {
    puts "path_classes: ERROR $message"
    exit 2
}
