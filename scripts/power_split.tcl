# SETTINGS
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]

proc give_up {text} {
    puts "power_split: ERROR $text"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
    return $::env($name)
}

proc milliwatts {watts {digits 3}} {
    return [format %.${digits}f [expr {$watts * 1e3}]]
}

proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# LIBERTY TABLES
# The clock pin powers are checked against the clock pin tables, read straight from the Liberty
# files.
set liberty_texts  [dict create]
set liberty_tables [dict create]

proc liberty_text {path} {
    if {![dict exists $::liberty_texts $path]} {
        set channel [open $path r]
        dict set ::liberty_texts $path [read $channel]
        close $channel
    }
    return [dict get $::liberty_texts $path]
}

# The body of the group whose opening brace is the first one at or after index first.
proc group_body {text first} {
    set open [string first "\{" $text $first]
    set depth 0
    set length [string length $text]
    for {set index $open} {$index >= 0 && $index < $length} {incr index} {
        set character [string index $text $index]
        if {$character eq "\{"} {
            incr depth
        } elseif {$character eq "\}" && [incr depth -1] == 0} {
            return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
        }
    }
    give_up "unbalanced braces in a Liberty group"
}

# Energy, time and supply of a library in J, s and V.
proc liberty_units {path} {
    set text [liberty_text $path]
    if {![regexp -nocase {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*"?(pf|ff)"?\s*\)} $text -> value unit]} {
        give_up "no capacitive_load_unit in $path"
    }
    set farads [expr {$value * ([string equal -nocase $unit pf] ? 1e-12 : 1e-15)}]
    if {![regexp -nocase {voltage_unit\s*:\s*"?([0-9.]+)\s*(m?v)"?} $text -> value unit]} {
        give_up "no voltage_unit in $path"
    }
    set volts [expr {$value * ([string equal -nocase $unit mv] ? 1e-3 : 1.0)}]
    if {![regexp -nocase {time_unit\s*:\s*"?([0-9.]+)\s*(ps|ns)"?} $text -> value unit]} {
        give_up "no time_unit in $path"
    }
    set seconds [expr {$value * ([string equal -nocase $unit ps] ? 1e-12 : 1e-9)}]
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply]} {
        give_up "no nom_voltage in $path"
    }
    return [dict create energy [expr {$farads * $volts * $volts}] time $seconds supply [expr {$supply * $volts}]]
}

proc table_numbers {body keyword} {
    if {![regexp "$keyword\\s*\\(\\s*\"(\[^\"\]*)\"\\s*\\)" $body -> numbers]} {
        return {}
    }
    return [lmap number [split $numbers ,] {string trim $number}]
}

# Rise and fall energy tables of a pin's internal power, as index and value lists. Several groups
# under conditions are taken only when their tables are equal, because the check does not weigh
# the conditions.
proc clock_pin_tables {path cell pin} {
    set key [list $path $cell $pin]
    if {[dict exists $::liberty_tables $key]} {
        return [dict get $::liberty_tables $key]
    }
    set text [liberty_text $path]
    if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text cell_at]} {
        give_up "no cell $cell in $path"
    }
    set cell_end [string length $text]
    if {[regexp -indices -start [lindex $cell_at 1] {\n\s*cell\s*\(} $text next_at]} {
        set cell_end [lindex $next_at 0]
    }
    if {![regexp -indices -start [lindex $cell_at 1] "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text pin_at]
            || [lindex $pin_at 0] > $cell_end} {
        give_up "no pin $pin of $cell in $path"
    }
    set pin_body [group_body $text [lindex $pin_at 1]]
    set tables {}
    set start 0
    while {[regexp -indices -start $start {internal_power\s*\(\s*\)} $pin_body power_at]} {
        set power_body [group_body $pin_body [lindex $power_at 1]]
        set start [expr {[lindex $power_at 1] + [string length $power_body]}]
        set table {}
        foreach edge {rise fall} {
            if {![regexp -indices "${edge}_power\\s*\\(\[^)\]*\\)" $power_body edge_at]} {
                give_up "no ${edge}_power for $cell/$pin in $path"
            }
            set edge_body [group_body $power_body [lindex $edge_at 1]]
            if {[regexp {values\s*\(\s*"[^"]*"\s*,} $edge_body]} {
                give_up "the ${edge}_power table of $cell/$pin has more than one axis"
            }
            lappend table [table_numbers $edge_body index_1] [table_numbers $edge_body values]
        }
        if {[llength $tables] > 0 && $table ne [lindex $tables 0]} {
            give_up "$cell/$pin has internal power tables that differ by condition"
        }
        lappend tables $table
    }
    if {[llength $tables] == 0} {
        give_up "$cell/$pin has no internal power in $path"
    }
    dict set ::liberty_tables $key [lindex $tables 0]
    return [lindex $tables 0]
}

# Linear in the slew, and extrapolated past both ends of the index as the timer does.
proc table_value {index values slew} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set lower 0} {$lower < $last && $slew > [lindex $index [expr {$lower + 1}]]} {incr lower} {}
    set x0 [lindex $index $lower]
    set x1 [lindex $index [expr {$lower + 1}]]
    set y0 [lindex $values $lower]
    set y1 [lindex $values [expr {$lower + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Power in W that a clock pin draws by its Liberty table: the mean of the rise and fall energies
# at the pin's own slews, times the workload's toggle rate of that pin.
proc liberty_pin_power {pin rate} {
    set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    set path [get_property $lib_cell filename]
    set units [liberty_units $path]
    lassign [clock_pin_tables $path [get_name $lib_cell] [get_property $pin lib_pin_name]] \
        rise_index rise_values fall_index fall_values
    set time_scale [expr {[sta::time_ui_sta 1.0] / [dict get $units time]}]
    set rise_energy [table_value $rise_index $rise_values [expr {[get_property $pin slew_max_rise] * $time_scale}]]
    set fall_energy [table_value $fall_index $fall_values [expr {[get_property $pin slew_max_fall] * $time_scale}]]
    return [expr {($rise_energy + $fall_energy) / 2.0 * [dict get $units energy] * $rate}]
}

# Internal, switching and leakage power in W of each instance, by name.
proc instance_powers {instances} {
    set powers [dict create]
    foreach instance $instances {
        dict set powers [get_full_name $instance] [lrange [sta::instance_power $instance $::scene] 0 2]
    }
    return $powers
}

proc power_sum {powers names} {
    lassign {0 0 0} internal switching leakage
    foreach name $names {
        lassign [dict get $powers $name] cell_internal cell_switching cell_leakage
        set internal  [expr {$internal + $cell_internal}]
        set switching [expr {$switching + $cell_switching}]
        set leakage   [expr {$leakage + $cell_leakage}]
    }
    return [list $internal $switching $leakage]
}

# A pin or port as the activity file names it: no escapes, and a dot before the pin.
proc workload_key {name} {
    return [regsub {/([^/]*)$} [string map {\\ {}} $name] {.\1}]
}

# A Tcl error anywhere below, such as an unreadable file or constraint, ends the run as one that
# could not run.
if {[catch {
    set level         [setting LEVEL]
    set database      [setting POWER_DB]
    set spef          [setting SPEF]
    set libs          [setting CORNER_LIBS]
    set sdcs          [setting MODE_SDC]
    set activity_file [setting POWER_ACTIVITY]
    set groups_file   [setting POWER_GROUPS]
    set table_file    [setting POWER_TSV]
    set clock_names   [setting CLOCKS]
    foreach path [concat [list $database $spef $activity_file $groups_file] $libs $sdcs] {
        if {![file isfile $path]} {
            give_up "missing input $path"
        }
    }
    if {[info exists ::env(THREADS)]} {
        set_thread_count $::env(THREADS)
    }

    # REGISTER GROUPS
    # Rows of level, group and instance name pattern. The patterns match names without escapes.
    set group_patterns [dict create]
    set line_number 0
    set channel [open $groups_file r]
    while {[gets $channel line] >= 0} {
        incr line_number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 3} {
            give_up "unparsed line $line_number of $groups_file: $line"
        }
        lassign $fields row_level group pattern
        if {$row_level eq $level} {
            dict lappend group_patterns $group $pattern
        }
    }
    close $channel
    if {[dict size $group_patterns] == 0} {
        give_up "$groups_file names no register group of $level"
    }

    # DESIGN
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $database
    # The layouts have built trees, so the port budgets count from the propagated clock.
    set ::clock_tree_built 1
    foreach sdc $sdcs {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    read_spef $spef
    set scene [sta::cmd_scene]
    set top [current_design]

    # CLOCK NETWORKS
    # Found with the mode's clocks, then kept by name after the clocks are deleted.
    set clock_nets    [dict create]
    set clock_sources [dict create]
    set clock_periods [dict create]
    foreach name $clock_names {
        set clock [get_clocks -quiet $name]
        if {$clock eq ""} {
            give_up "the constraints define no clock $name"
        }
        dict set clock_periods $name [expr {[get_property $clock period] * [sta::time_ui_sta 1.0]}]
        foreach source [get_property $clock sources] {
            dict set clock_sources [get_full_name $source] $name
        }
        foreach net [sta::find_clk_nets $clock] {
            dict set clock_nets [get_full_name $net] $net
        }
    }
    set extra {}
    foreach clock [all_clocks] {
        if {[get_name $clock] ni $clock_names} {
            lappend extra [get_name $clock]
        }
    }
    if {[llength $extra] > 0} {
        give_up "the constraints define clocks that CLOCKS does not name: $extra"
    }

    # Drivers that the SPEF leaves without parasitics, by name.
    set channel [file tempfile annotation_report power_split.txt]
    close $channel
    report_parasitic_annotation -report_unannotated > $annotation_report
    set channel [open $annotation_report r]
    set annotation [split [read $channel] \n]
    close $channel
    file delete $annotation_report
    set unannotated [dict create]
    set section 0
    foreach line $annotation {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set section 1
        } elseif {[regexp {^Found} $line]} {
            set section 0
        } elseif {$section && [string trim $line] ne ""} {
            dict set unannotated [string trim $line] 1
        }
    }

    # Each clock net has one driver, a cell's output pin or a clock port. The fastest clock on a
    # net gives the rate that a free-running net would have.
    set driver_pins  [dict create]
    set driver_ports [dict create]
    set timer_nets   [dict create]
    set clock_pins   [dict create]
    set clock_pin_rates [dict create]
    dict for {name net} $clock_nets {
        set pins  [get_pins -quiet -of_objects $net -filter "direction == output"]
        set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $pins] + [llength $ports] != 1} {
            give_up "clock net $name has [expr {[llength $pins] + [llength $ports]}] drivers"
        }
        set driver [lindex [concat $pins $ports] 0]
        if {[dict exists $unannotated [get_full_name $driver]]} {
            give_up "clock net $name has no parasitics in $spef"
        }
        if {[llength $pins] == 1} {
            dict set driver_pins $name $driver
        } else {
            dict set driver_ports $name $driver
        }
        dict set timer_nets $name [get_nets -of_objects $driver]
        foreach pin [get_pins -quiet -of_objects $net] {
            set rate 0
            foreach clock [get_property $pin clocks] {
                set rate [expr {max($rate, 2.0 / [dict get $clock_periods [get_name $clock]])}]
            }
            dict set clock_pins [get_full_name $pin] $pin
            dict set clock_pin_rates [get_full_name $pin] $rate
        }
    }

    # WORKLOAD ACTIVITY
    # Each entry sets one element of an array to a density in transitions per second and a duty.
    # The file ends with a loop that applies the entries, which is skipped because they are
    # applied here.
    set workload [dict create]
    set trailer ""
    set line_number 0
    set channel [open $activity_file r]
    while {[gets $channel line] >= 0} {
        incr line_number
        if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
            if {$trailer ne ""} {
                give_up "activity line $line_number follows the applying loop: $line"
            }
            if {![string is double -strict $density] || ![string is double -strict $duty]
                    || $density < 0 || $duty < 0 || $duty > 1} {
                give_up "activity line $line_number has no valid density and duty: $line"
            }
            dict set workload [subst -nocommands -novariables $name] [list $density $duty]
        } elseif {$trailer ne ""} {
            append trailer \n $line
        } elseif {[string match "foreach *" $line]} {
            set trailer $line
        } elseif {[string trim $line] ne ""} {
            give_up "unparsed activity line $line_number: $line"
        }
    }
    close $channel
    if {$trailer ne "" && ![info complete $trailer]} {
        give_up "the activity file ends in an incomplete command"
    }
    if {[dict size $workload] == 0} {
        give_up "$activity_file holds no activity"
    }

    # A clock port that toggles at another rate than its period wants means an activity file of
    # the other grade.
    dict for {source name} $clock_sources {
        if {![dict exists $workload $source]} {
            give_up "the activity has no entry for the clock port $source"
        }
        set period [expr {[dict get $clock_periods $name] * 1e9}]
        set rate [expr {[lindex [dict get $workload $source] 0] * 1e-9}]
        set text [format "%s toggles %.5f times per ns in the workload, and its %g ns period wants %.5f" \
            $source $rate $period [expr {2.0 / $period}]]
        if {abs($rate * $period / 2.0 - 1.0) > 0.01} {
            give_up $text
        }
        puts "power_split: $text"
    }

    # The timer gives a pin on a clock network the rate of its clock, not the workload's, where
    # the clock reaches it through buffers alone (see the power timer check in the power recovery
    # record). A gated net would then be charged at the full rate, so the clocks are deleted
    # before any activity is set, and the design is evaluated as sign-off's power run does.
    delete_clock [all_clocks]
    if {[llength [all_clocks]] > 0} {
        give_up "the clocks could not be deleted"
    }

    # The timer takes a density in transitions per library time unit.
    set seconds_per_unit [sta::time_ui_sta 1.0]
    set used [dict create]
    set leaf_pins [get_pins -hierarchical *]
    set annotated_pins {}
    foreach pin $leaf_pins {
        set key [workload_key [get_full_name $pin]]
        if {![dict exists $workload $key]} continue
        lassign [dict get $workload $key] density duty
        set_power_activity -pins $pin -density [expr {$density * $seconds_per_unit}] -duty $duty
        dict set used $key 1
        lappend annotated_pins $pin
    }
    set input_ports {}
    foreach port [get_ports *] {
        set key [workload_key [get_full_name $port]]
        if {![dict exists $workload $key]} continue
        dict set used $key 1
        if {[get_property $port direction] ne "input"} continue
        lassign [dict get $workload $key] density duty
        set_power_activity -input_ports $port -density [expr {$density * $seconds_per_unit}] -duty $duty
        lappend input_ports $port
    }
    set stray {}
    foreach key [dict keys $workload] {
        if {![dict exists $used $key]} {
            lappend stray $key
        }
    }
    if {[llength $stray] > 0} {
        give_up "[llength $stray] activity entries name no pin or port of $top, [lrange $stray 0 2] among them"
    }
    set reached 0
    foreach driver [concat [dict values $driver_pins] [dict values $driver_ports]] {
        if {[dict exists $workload [workload_key [get_full_name $driver]]]} {
            incr reached
        }
    }
    puts "power_split: activity from $activity_file"
    puts [format "power_split: %d of %d pins and %d input ports given an activity, %d of %d clock nets reached" \
        [llength $annotated_pins] [llength $leaf_pins] [llength $input_ports] $reached [dict size $clock_nets]]

    # Every pin must be evaluated at the workload's own rate, clock network pins included.
    set network_pins 0
    set gated_pins 0
    foreach pin $annotated_pins {
        set name [get_full_name $pin]
        lassign [get_property $pin activity] density duty origin
        set expected [lindex [dict get $workload [workload_key $name]] 0]
        if {$origin ne "user" || abs($density - $expected) > 0.01 * $expected + 1.0} {
            give_up [format "the timer takes %s at %.4g transitions per second (%s), the workload at %.4g" \
                $name $density $origin $expected]
        }
        if {[dict exists $clock_pins $name]} {
            incr network_pins
            if {$expected < 0.5 * [dict get $clock_pin_rates $name]} {
                incr gated_pins
            }
        }
    }
    puts "power_split: [llength $annotated_pins] pin activities read back as the workload's within 1%, $network_pins of them on clock networks, $gated_pins of those below half their clock's rate"

    # FULL EVALUATION
    set leaf_instances [get_cells *]
    set full [instance_powers $leaf_instances]
    lassign [power_sum $full [dict keys $full]] block_internal block_switching block_leakage

    # CLOCK NET SWITCHING
    # A root net driven by a port is switched by no instance, so the timer gives its power to no
    # one. It is taken as half the net's capacitance (wire and pins) times the square of the
    # supply times the port's toggle rate in the workload. The same sum over the nets that cells
    # drive must give the timer's switching power of those cells.
    if {[dict size $driver_ports] == 0} {
        give_up "no clock net is driven by a port"
    }
    set root_load [lindex [get_pins -of_objects [dict get $clock_nets [lindex [dict keys $driver_ports] 0]] \
        -filter "direction == input"] 0]
    set supply [dict get [liberty_units [get_property [get_lib_cells -of_objects [get_cells -of_objects $root_load]] \
        filename]] supply]
    set port_switching 0
    dict for {name port} $driver_ports {
        set density [lindex [dict get $workload [workload_key [get_full_name $port]]] 0]
        set capacitance [[dict get $timer_nets $name] capacitance $scene max]
        set port_switching [expr {$port_switching + 0.5 * $capacitance * $supply * $supply * $density}]
    }
    set cell_net_switching 0
    dict for {name pin} $driver_pins {
        set density [lindex [get_property $pin activity] 0]
        set capacitance [[dict get $timer_nets $name] capacitance $scene max]
        set cell_net_switching [expr {$cell_net_switching + 0.5 * $capacitance * $supply * $supply * $density}]
    }

    # CLOCK CELLS
    set clock_cells [dict create]
    set cell_types  [dict create]
    dict for {name pin} $driver_pins {
        set instance [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -of_objects $instance]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            set kind buffers_inverters
        } elseif {[get_property $lib_cell is_clock_gate]} {
            set kind clock_gates
        } elseif {[get_property $lib_cell is_sequential] || [get_property $lib_cell is_memory]
                || [get_property $lib_cell is_macro]} {
            give_up "clock net $name is driven by [get_full_name $instance] ([get_name $lib_cell]), which no class takes"
        } else {
            # Any other gate on a clock net is taken for a clock mux's output gate.
            set kind mux_gates
        }
        dict set clock_cells [get_full_name $instance] $kind
        dict lappend cell_types $kind [get_name $lib_cell]
    }
    set kind_power [dict create]
    foreach kind {buffers_inverters clock_gates mux_gates} {
        set names [dict keys [dict filter $clock_cells value $kind]]
        dict set kind_power $kind [concat [llength $names] [power_sum $full $names]]
    }
    lassign [power_sum $full [dict keys $clock_cells]] cell_internal cell_switching cell_leakage
    if {$cell_switching <= 0 || abs($cell_net_switching / $cell_switching - 1.0) > 0.01} {
        give_up [format "the clock nets that cells drive switch %s mW by capacitance, but %s mW by the timer" \
            [milliwatts $cell_net_switching] [milliwatts $cell_switching]]
    }
    set net_switching [expr {$cell_switching + $port_switching}]

    # CLOCKED INSTANCES
    # Every register of the level, on a clock net or not, falls in exactly one group.
    set registers  [dict create]
    set srams      [dict create]
    set partitions [dict create]
    set unmatched  {}
    set doubled    {}
    set physical   0
    foreach instance $leaf_instances {
        set lib_cell [get_lib_cells -quiet -of_objects $instance]
        if {$lib_cell eq ""} {
            # Tap, fill and other physical cells have no signal pins and no Liberty cell.
            if {[llength [get_pins -quiet -of_objects $instance]] > 0} {
                give_up "[get_full_name $instance] has signal pins but no Liberty cell"
            }
            incr physical
            continue
        }
        if {[get_property $lib_cell is_memory]} {
            dict set srams [get_full_name $instance] $instance
        } elseif {[get_property $lib_cell is_macro]} {
            dict set partitions [get_full_name $instance] $instance
        } elseif {[get_property $lib_cell is_sequential] && ![get_property $lib_cell is_clock_gate]} {
            set name [plain_name $instance]
            set found {}
            dict for {group patterns} $group_patterns {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        lappend found $group
                        break
                    }
                }
            }
            if {[llength $found] == 0} {
                lappend unmatched $name
            } elseif {[llength $found] > 1} {
                lappend doubled "$name ([join $found {, }])"
            } else {
                dict set registers [get_full_name $instance] [list $instance [lindex $found 0]]
            }
        }
    }
    if {[llength $unmatched] > 0} {
        give_up "[llength $unmatched] registers fall in no group of $groups_file, [lrange $unmatched 0 2] among them"
    }
    if {[llength $doubled] > 0} {
        give_up "[llength $doubled] registers fall in more than one group, [lrange $doubled 0 1] among them"
    }
    if {[dict size $registers] == 0} {
        give_up "$top has no registers"
    }

    # The register clock pins of each clocked instance, and the rate the workload gives them.
    set clocked [dict merge [dict map {name entry} $registers {lindex $entry 0}] $srams]
    set clocked_pins [dict create]
    set unclocked 0
    dict for {name instance} $clocked {
        set pins [get_pins -of_objects $instance -filter "is_register_clock == 1"]
        if {[llength $pins] == 0} {
            give_up "$name has no register clock pin"
        }
        foreach pin $pins {
            if {![dict exists $clock_pins [get_full_name $pin]]} {
                incr unclocked
            }
        }
        dict set clocked_pins $name $pins
    }

    # HELD EVALUATION
    # Every pin and input port off the clock nets is held still at its duty, and the clocked
    # instances are evaluated again. What they still draw is the internal power of their clock
    # pins, while the power of their data pins and of output transitions drops out.
    foreach pin $leaf_pins {
        if {[dict exists $clock_pins [get_full_name $pin]]} continue
        set key [workload_key [get_full_name $pin]]
        if {[dict exists $workload $key]} {
            set duty [lindex [dict get $workload $key] 1]
        } else {
            set duty [lindex [get_property $pin activity] 1]
        }
        set_power_activity -pins $pin -density 0 -duty $duty
    }
    foreach port $input_ports {
        if {[dict exists $clock_sources [get_full_name $port]]} continue
        set_power_activity -input_ports $port -density 0 \
            -duty [lindex [dict get $workload [workload_key [get_full_name $port]]] 1]
    }
    set held [instance_powers [dict values $clocked]]

    # No clocked instance may draw more when held, and the Liberty clock pin tables at the pins'
    # slews and workload rates must give the same clock pin power.
    set higher {}
    set group_sums [dict create]
    foreach group [dict keys $group_patterns] {
        dict set group_sums $group {0 0 0 0}
    }
    dict set group_sums srams {0 0 0 0}
    dict for {name instance} $clocked {
        set group [expr {[dict exists $srams $name] ? "srams" : [lindex [dict get $registers $name] 1]}]
        set held_internal [lindex [dict get $held $name] 0]
        set full_internal [lindex [dict get $full $name] 0]
        # Clock pin tables that differ by the state of the data pins can give a held register a
        # little more than the full run, so 1% of it, or 1 nW, is let through.
        if {$held_internal > $full_internal * 1.01 + 1e-9} {
            lappend higher [format "%s (%.3g W held, %.3g W in the full run)" $name $held_internal $full_internal]
        }
        set liberty 0
        foreach pin [dict get $clocked_pins $name] {
            set key [workload_key [get_full_name $pin]]
            set rate [expr {[dict exists $workload $key] ? [lindex [dict get $workload $key] 0] : 0}]
            set liberty [expr {$liberty + [liberty_pin_power $pin $rate]}]
        }
        lassign [dict get $group_sums $group] count held_sum full_sum liberty_sum
        dict set group_sums $group [list [incr count] [expr {$held_sum + $held_internal}] \
            [expr {$full_sum + $full_internal}] [expr {$liberty_sum + $liberty}]]
    }
    if {[llength $higher] > 0} {
        give_up "[llength $higher] instances draw more with their data held, [lrange $higher 0 2] among them"
    }
    lassign {0 0 0 0} register_count register_held register_full register_liberty
    dict for {group sums} $group_sums {
        lassign $sums count held_sum full_sum liberty_sum
        if {$count == 0} continue
        set deviation [expr {$liberty_sum > 0 ? 100.0 * ($held_sum / $liberty_sum - 1.0) : ($held_sum > 0 ? 100.0 : 0.0)}]
        puts [format "power_split: %d %s: clock pins %s mW held, %s mW by the Liberty tables at the workload's rates (%+.3f%%), of %s mW internal in the full run" \
            $count $group [milliwatts $held_sum] [milliwatts $liberty_sum] $deviation [milliwatts $full_sum]]
        if {abs($held_sum - $liberty_sum) > 0.01 * $liberty_sum + 1e-9} {
            give_up "the held $group and their Liberty clock pin tables differ by more than 1%"
        }
        if {$group ne "srams"} {
            incr register_count $count
            set register_held [expr {$register_held + $held_sum}]
        }
    }

    # The partitions' timing views may carry no power, which is said rather than counted as empty.
    # What the timer gives the partition instances is the switching of the top's nets that they
    # drive. Sign-off's power run leaves it out, so the figures below do too.
    set partition_notes {}
    dict for {name instance} $partitions {
        set path [get_property [get_lib_cells -of_objects $instance] filename]
        set note "the partition view [file tail $path] carries no power"
        if {![regexp {internal_power|cell_leakage_power} [liberty_text $path]] && $note ni $partition_notes} {
            lappend partition_notes $note
        }
    }
    if {[dict size $partitions] > 0} {
        lassign [power_sum $full [dict keys $partitions]] partition_internal partition_switching partition_leakage
        lappend partition_notes [format "the top's nets that the %d partitions drive switch %.2f uW, in the timer's total but in none of the figures" \
            [dict size $partitions] [expr {($partition_internal + $partition_switching + $partition_leakage) * 1e6}]]
    }

    # RESULT
    lassign [dict get $group_sums srams] sram_count sram_clock
    set total [expr {$block_internal + $block_switching + $block_leakage + $port_switching}]
    set rows {}
    foreach group [dict keys $group_patterns] {
        lassign [dict get $group_sums $group] count held_sum
        lappend rows register_clock_pins $group $count $held_sum 0 0
    }
    lappend rows register_clock_pins all $register_count $register_held 0 0
    dict for {kind power} $kind_power {
        lassign $power count internal switching leakage
        lappend rows clock_cells $kind $count $internal 0 $leakage
    }
    lappend rows clock_cells all [dict size $clock_cells] $cell_internal 0 $cell_leakage
    lappend rows clock_nets cell_driven [dict size $driver_pins] 0 $cell_switching 0
    lappend rows clock_nets port_driven [dict size $driver_ports] 0 $port_switching 0
    lappend rows clock_nets all [dict size $clock_nets] 0 $net_switching 0
    if {$sram_count > 0} {
        lappend rows sram_clock_pins all $sram_count $sram_clock 0 0
    }
    lappend rows rest all "" \
        [expr {$block_internal - $cell_internal - $register_held - $sram_clock}] \
        [expr {$block_switching + $port_switching - $net_switching}] [expr {$block_leakage - $cell_leakage}]
    lappend rows total with_root_nets [llength $leaf_instances] $block_internal \
        [expr {$block_switching + $port_switching}] $block_leakage
    foreach {section kind count internal switching leakage} $rows {
        if {$kind eq "all" && $section ne "rest" && ($count == 0 || $internal + $switching + $leakage <= 0)} {
            give_up "the part $section is empty"
        }
    }

    # Figures of the targets. The timer's total leaves out the root nets, as sign-off's does.
    set figures {}
    lappend figures timer_total "" $block_internal $block_switching $block_leakage
    lappend figures clock_network "" [expr {$cell_internal + $register_held + $sram_clock}] $net_switching $cell_leakage
    if {$sram_count > 0 || [dict size $partitions] > 0} {
        set own [dict keys [dict remove $full {*}[dict keys $srams] {*}[dict keys $partitions]]]
        lappend figures own_cells [llength $own] {*}[power_sum $full $own]
        lappend figures srams_liberty $sram_count {*}[power_sum $full [dict keys $srams]]
    }
    if {[dict size $partitions] > 0} {
        set partition_table [setting PARTITION_TSV]
        set assumed_mw      [setting ASSUMED_SRAM_MW]
        if {![file isfile $partition_table]} {
            give_up "missing input $partition_table"
        }
        set channel [open $partition_table r]
        set partition_mw ""
        foreach line [split [read $channel] \n] {
            set fields [split $line \t]
            if {[lrange $fields 0 1] eq {figure timer_total}} {
                set partition_mw [lindex $fields 6]
            }
        }
        close $channel
        if {![string is double -strict $partition_mw] || ![string is double -strict $assumed_mw]} {
            give_up "no partition total in $partition_table or no assumed SRAM figure"
        }
        lassign [power_sum $full $own] own_internal own_switching own_leakage
        set engines_and_own [expr {[dict size $partitions] * $partition_mw * 1e-3 + $own_internal + $own_switching + $own_leakage}]
        lappend figures partitions_and_own_cells [dict size $partitions] $engines_and_own 0 0
        lassign [power_sum $full [dict keys $srams]] sram_internal sram_switching sram_leakage
        lappend figures block_with_assumed_srams "" [expr {$engines_and_own + $sram_internal + $sram_switching \
            + $sram_leakage + $sram_count * $assumed_mw * 1e-3}] 0 0
        puts [format "power_split: each partition counts %.3f mW from %s, each SRAM %.3f mW assumed beside its Liberty view" \
            $partition_mw $partition_table $assumed_mw]
    }

    puts "power_split: $top, mode $mode, corner $corner, [dict size $clock_nets] clock nets of [join $clock_names { and }]"
    puts [format "power_split: %-19s %-24s %6s %9s %9s %9s %9s %7s" part kind count "int mW" "sw mW" "leak mW" "total mW" share]
    set channel [open $table_file w]
    puts $channel [join {section kind count internal_mw switching_mw leakage_mw total_mw share_pct} \t]
    foreach {section kind count internal switching leakage} [concat $rows [concat {*}[lmap {kind count internal switching leakage} $figures {list figure $kind $count $internal $switching $leakage}]]] {
        set sum [expr {$internal + $switching + $leakage}]
        # A figure is no part of the total, so it has no share.
        set share [expr {$section eq "figure" ? "" : [format %.3f [expr {100.0 * $sum / $total}]]}]
        set values [lmap watts [list $internal $switching $leakage $sum] {milliwatts $watts 9}]
        puts $channel [join [concat [list $section $kind $count] $values [list $share]] \t]
        set values [lmap watts [list $internal $switching $leakage $sum] {milliwatts $watts}]
        puts [format "power_split: %-19s %-24s %6s %9s %9s %9s %9s %7s" $section $kind $count {*}$values \
            [expr {$share eq "" ? "" : [format %.2f%% $share]}]]
    }
    close $channel

    dict for {kind types} $cell_types {
        set listed {}
        foreach type [lsort -unique $types] {
            lappend listed "$type [llength [lsearch -all -exact $types $type]]"
        }
        puts "power_split: $kind: [join $listed {, }]"
    }
    puts [format "power_split: the root nets %s switch %.2f uW at %.2f V, outside the timer's total" \
        [join [dict keys $driver_ports] { and }] [expr {$port_switching * 1e6}] $supply]
    if {$unclocked > 0} {
        puts "power_split: $unclocked register clock pins lie on no clock net and count at their workload rate"
    }
    foreach note $partition_notes {
        puts "power_split: $note"
    }
    puts "power_split: wrote $table_file"
} message]} {
    give_up $message
}
