
# SETTINGS
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "?"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]

proc give_up {text} {
    puts "sram_path_slack: ERROR $::mode $::corner: $text"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
    return $::env($name)
}

# A Tcl error anywhere below ends the run as one that could not run.
if {[catch {
    set libs [setting CORNER_LIBS]
    set database [setting SRAM_DB]
    set spef [setting SPEF]
    set sdc_files [setting MODE_SDC]
    foreach path [concat $libs [list $database $spef] $sdc_files] {
        if {![file isfile $path]} {
            give_up "missing input $path"
        }
    }

    # DESIGN
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $database
    foreach sdc $sdc_files {
        read_sdc $sdc
    }
    read_spef $spef
    set_propagated_clock [all_clocks]

    # SRAM PINS
    set inputs {}
    set outputs {}
    set macros [get_cells -quiet -hierarchical -filter "ref_name == $sram_master"]
    if {[llength $macros] == 0} {
        give_up "no instance of $sram_master in the design"
    }
    foreach macro $macros {
        foreach pin [get_pins -of_objects $macro] {
            set name [get_property $pin lib_pin_name]
            if {[regexp {^(addr|din|wmask|csb|web)} $name]} {
                lappend inputs $pin
            } elseif {[regexp {^dout} $name]} {
                lappend outputs $pin
            }
        }
    }

    # WORST PATHS
    set rows [list inputs setup max [list -to $inputs] inputs hold min [list -to $inputs] \
                   read setup max [list -through $outputs] read hold min [list -through $outputs]]
    foreach {what check side selection} $rows {
        set worst ""
        foreach path [find_timing_paths -path_delay $side {*}$selection -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set endpoint [get_full_name [get_property $path endpoint]]
            }
        }
        if {$worst eq "" || [string is alpha $worst] || abs($worst) > 1e6} {
            give_up "no timed $check path on the SRAM's $what"
        }
        puts [format "sram_path_slack: %s %s %s %s %.3f ns at %s" $mode $corner $what $check $worst $endpoint]
    }
} message]} {
    give_up $message
}
