# SETTINGS
set level    [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "?"}]
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "?"}]
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]
set failures 0

proc fail {text} {
    puts "handoff_sdc_check: FAIL $::level $::mode $::corner: $text"
    incr ::failures
}

proc give_up {text} {
    puts "handoff_sdc_check: ERROR $::level $::mode $::corner: $text"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
    return $::env($name)
}

# FILE READERS
# Once the design is read, a constraint that reads another file stops the run. The SDC itself
# is read through the renamed reader.
proc close_file_readers {} {
    rename ::read_sdc ::handoff_check_read_sdc
    foreach command {source read_sdc include} {
        if {[info commands ::$command] ne ""} {
            rename ::$command {}
        }
        proc ::$command {args} [format {error "reads [lindex $args end] with %s"} $command]
    }
}

# TEXT
# A hand-off SDC stands alone: it reads no file, names no path and hides no empty query.
proc check_text {path} {
    set channel [open $path r]
    set lines [split [read $channel] \n]
    close $channel
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^\s*#} $line]} continue
        if {[regexp {(^|[;\[])\s*(source|read_sdc|include|exec|open|load|cd|package|file)\s} $line -> _ command]} {
            fail "line $number runs $command: [string trim $line]"
        }
        if {[regexp {(^|[\s\{\["])(/|~/|\./|\.\./)\S} $line]} {
            fail "line $number names a file path: [string trim $line]"
        }
        if {[regexp {\s-quiet(\s|\]|$)} $line]} {
            fail "line $number has a quiet query, which would hide an empty match: [string trim $line]"
        }
    }
}

# A Tcl error anywhere below, such as an unreadable file, ends the run as one that could not
# run, never as a pass.
if {[catch {
    set folder   [setting HANDOFF_DIR]
    set kit_libs [setting KIT_LIBS]
    set views    [expr {[info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : ""}]
    set sdc      $folder/$level.$mode.$corner.sdc
    set netlist  $folder/$level.v
    set spef     $folder/$level.$corner.spef
    set libs     [concat $kit_libs [lmap view $views { file join $folder $view }]]

    if {![file isfile $sdc]} {
        fail "the hand-off has no $level.$mode.$corner.sdc"
        puts "handoff_sdc_check: $level $mode $corner failed with $failures findings"
        exit 1
    }
    foreach path [concat [list $netlist $spef] $libs] {
        if {![file isfile $path]} {
            give_up "missing input $path"
        }
    }

    # DESIGN
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $level
    read_spef $spef

    # CONSTRAINTS
    # Every message while the SDC is read counts, so an object query that matches nothing fails.
    check_text $sdc
    close_file_readers
    with_output_to_variable messages {
        set ::read_status [catch {handoff_check_read_sdc $::sdc} ::read_error]
    }
    if {$::read_status} {
        fail "the SDC stops with: $::read_error"
    }
    foreach line [split $messages \n] {
        if {[regexp -nocase {^\s*\[?(warning|error)\M} $line]} {
            fail "reading the SDC: [string trim $line]"
        }
    }

    # The checks that sign-off times besides setup and hold.
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1

    # PARASITICS
    # A driver without parasitics counts only when its net has a load: unread inputs carry no
    # wire. A loaded one means that the SPEF belongs to another netlist.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {[regexp -all {Found \d+ } $annotation] != 2} {
        give_up "cannot read the parasitic annotation report: $annotation"
    }
    set section 0
    set unannotated 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set section 1
            continue
        } elseif {[regexp {^Found} $line]} {
            set section 0
        }
        set name [string trim $line]
        if {!$section || $name eq ""} continue
        incr unannotated
        if {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } elseif {[get_pins -quiet $name] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        } else {
            fail "$name of the annotation report is neither a port nor a pin"
            continue
        }
        # An output left open, such as the spare side of a tie cell, has no net at all.
        if {$net in {"" NULL}} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads] > 0} {
            fail "$name drives [llength $loads] loads without parasitics"
        }
    }

    # SLACK
    set clocks [llength [all_clocks]]
    set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e9}]
    if {$clocks == 0 || abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
        give_up "no constrained path was timed"
    }
    puts [format "handoff_sdc_check: %s %s %s setup %.6f hold %.6f ns, %d clocks, %d drivers without parasitics" \
        $level $mode $corner $setup_wns $hold_wns $clocks $unannotated]
} message]} {
    give_up $message
}

# RESULT
if {$failures > 0} {
    puts "handoff_sdc_check: $level $mode $corner failed with $failures findings"
    exit 1
}
puts "handoff_sdc_check: $level $mode $corner passed"
