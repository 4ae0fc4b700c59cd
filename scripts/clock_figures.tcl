# SETTINGS
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "?"}]
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]
set judged   [expr {[info exists ::env(CLOCK_TARGETS)] && $::env(CLOCK_TARGETS) eq "1"}]
set failures 0
set rows     {}
set table    ""

# TARGETS
set mean_limit       4.0   ;# ns, judged at the slow corner only
set mean_corner      ss_100C_1v60
set skew_limit       0.3
set skew_modes       {func bist capture}
set port0_limit      0.3
set flat_skew_limit  0.4
set port_path_limit  0.15

proc fail {text} {
    puts "clock_figures: FAIL $::mode $::corner: $text"
    incr ::failures
}

# A run that cannot finish leaves no table behind, so that an older one is not taken for its result.
proc give_up {text} {
    puts "clock_figures: ERROR $::mode $::corner: $text"
    if {$::table ne ""} {
        file delete -force $::table
    }
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
    return $::env($name)
}

proc say {text} {
    puts "clock_figures: $text"
}

proc record {figure clock subject statistic value} {
    lappend ::rows [join [list $::mode $::corner $::form $figure $clock $subject $statistic $value] \t]
}

proc ns {value} {
    format %.3f $value
}

proc signed {value} {
    format %+.3f $value
}

# SINK ARRIVALS
# Rise arrival of every clock that the mode's case analysis leaves active at a clock pin, in ns
# after the clock's rising edge. Each path is credited to the clock whose source pin it starts
# from, because the pin's own arrival is the latest over all clocks. Early and late arrivals are
# both taken, and with the derates removed they must agree.
proc sink_arrivals {pin} {
    set active [lmap clock [get_property $pin clocks] {get_name $clock}]
    set late [dict create]
    set early [dict create]
    foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        foreach min_max {max min} {
            set paths [$vertex path_iterator rise $min_max]
            while {[$paths has_next]} {
                set path [$paths next]
                set source [get_full_name [[$path start_path] pin]]
                if {![dict exists $::source_clock $source]} continue
                set name [dict get $::source_clock $source]
                if {$name ni $active} continue
                set arrival [expr {[sta::time_sta_ui [$path arrival]] - [dict get $::clock_rise $name]}]
                if {$min_max eq "max"} {
                    if {![dict exists $late $name] || $arrival > [dict get $late $name]} {
                        dict set late $name $arrival
                    }
                } elseif {![dict exists $early $name] || $arrival < [dict get $early $name]} {
                    dict set early $name $arrival
                }
            }
            $paths finish
        }
    }
    foreach name $active {
        if {![dict exists $late $name] || ![dict exists $early $name]} {
            give_up "clock $name reaches [get_full_name $pin], but no path from its source does"
        }
        set spread [expr {[dict get $late $name] - [dict get $early $name]}]
        if {$spread > $::arrival_spread} {
            set ::arrival_spread $spread
            set ::arrival_spread_pin "[get_full_name $pin] ($name)"
        }
    }
    return $late
}

proc check_nominal {} {
    if {$::arrival_spread > 0.001} {
        give_up [format "early and late arrivals differ by %.3f ns at %s, so a derate is still in effect" \
            $::arrival_spread $::arrival_spread_pin]
    }
}

# Arrival of each clock's rising edge at a pin of the trunk, whose inverting nodes carry that edge
# as a fall. Of the late rise and fall arrivals the earlier one follows the rising edge, since every
# node lies less than half a period behind its pin.
proc trunk_arrivals {pin} {
    set late [dict create]
    foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition max]
            while {[$paths has_next]} {
                set path [$paths next]
                set source [get_full_name [[$path start_path] pin]]
                if {![dict exists $::source_clock $source]} continue
                set name [dict get $::source_clock $source]
                set arrival [expr {[sta::time_sta_ui [$path arrival]] - [dict get $::clock_rise $name]}]
                if {$arrival < 0} continue
                if {![dict exists $late $name $transition] || $arrival > [dict get $late $name $transition]} {
                    dict set late $name $transition $arrival
                }
            }
            $paths finish
        }
    }
    set result [dict create]
    dict for {name edges} $late {
        dict set result $name [tcl::mathfunc::min {*}[dict values $edges]]
    }
    return $result
}

# Arrivals of a pin, measured once.
proc arrivals_at {pin} {
    set name [get_full_name $pin]
    if {![dict exists $::arrival_cache $name]} {
        dict set ::arrival_cache $name [sink_arrivals $pin]
    }
    return [dict get $::arrival_cache $name]
}

proc count_over {values limit} {
    set count 0
    foreach value $values {
        if {abs($value) > $limit} {
            incr count
        }
    }
    return $count
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set count [llength $values]
    list $count [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $sorted 0] [lindex $sorted end]
}

# CELL KINDS
# The SRAMs and, in the database form, the partitions are macros. The integrated clock gates of
# the port 0 clock muxes are no sinks of the tree.
proc cell_kind {cell} {
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {[string match sky130_sram_* $master] || $master eq "layer_engine" || [get_property $cell is_macro]} {
        return macro
    }
    if {[string match *lclkp* $master]} {
        return gate
    }
    return register
}

proc register_clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# Register and macro clock pins that a clock pin feeds through buffers, inverters and gates.
proc clock_fanout {driver} {
    set sinks {}
    set pending [list $driver]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set cell_name [get_full_name $cell]
            if {[dict exists $seen $cell_name]} continue
            dict set seen $cell_name 1
            set kind [cell_kind $cell]
            if {$kind eq "macro" || [get_property $load is_register_clock]} {
                lappend sinks $load
            } elseif {$kind eq "gate" || [register_clock_pin $cell] eq ""} {
                lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
    return $sinks
}

# Drivers that the read SPEF leaves without parasitics, by name.
proc unannotated_drivers {} {
    set channel [file tempfile report clock_figures.txt]
    close $channel
    report_parasitic_annotation -report_unannotated > $report
    set channel [open $report r]
    set lines [split [read $channel] \n]
    close $channel
    file delete $report
    set names [dict create]
    set section 0
    set found 0
    foreach line $lines {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set section 1
            set found 1
        } elseif {[regexp {^Found} $line]} {
            set section 0
        } elseif {$section && [string trim $line] ne ""} {
            dict set names [string trim $line] 1
        }
    }
    if {!$found} {
        give_up "cannot read the parasitic annotation report"
    }
    return $names
}

# The timer's constraints as it holds them, so that lines of sourced files and loops count too.
proc written_constraints {} {
    set channel [file tempfile written clock_figures.sdc]
    close $channel
    write_sdc $written
    set channel [open $written r]
    set lines [split [read $channel] \n]
    close $channel
    file delete $written
    return $lines
}

# A Tcl error anywhere below, such as an unreadable file or constraint, ends the run as
# one that could not run, never as a pass or a plain miss.
if {[catch {
    set table [setting CLOCK_FIGURES_TSV]
    file delete -force $table
    set libs [setting CORNER_LIBS]
    set sdcs [setting MODE_SDC]

    # INPUTS
    set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : ""}]
    if {$database ne "" && [info exists ::env(FLAT_NETLISTS)] && $::env(FLAT_NETLISTS) ne ""} {
        give_up "CLOCK_DB and FLAT_NETLISTS are both set, so the form of the run is unclear"
    }
    set form [expr {$database eq "" ? "flat" : "database"}]
    set spef_files {}
    if {$form eq "flat"} {
        set top [setting FLAT_TOP]
        set netlists [setting FLAT_NETLISTS]
        set top_spef [setting FLAT_SPEF]
        set partitions [expr {[info exists ::env(FLAT_PARTITION_SPEF)] ? $::env(FLAT_PARTITION_SPEF) : ""}]
        foreach entry $partitions {
            if {![regexp {^([^=]+)=(.+)$} $entry -> instance path]} {
                give_up "FLAT_PARTITION_SPEF wants INSTANCE=FILE entries, got $entry"
            }
            lappend spef_files $instance $path
        }
        set inputs [concat $netlists [list $top_spef] [dict values $spef_files]]
    } else {
        set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
        set inputs [list $database]
        if {$spef ne ""} {
            lappend inputs $spef
        }
    }
    foreach path [concat $inputs $libs $sdcs] {
        if {![file isfile $path] || ![file readable $path]} {
            give_up "missing input $path"
        }
    }

    # DESIGN
    # The flat form links the partitions' own netlists under the top, as the flat timing check
    # does. The database form reads a layout with the partitions' timing views.
    foreach lib $libs {
        read_liberty $lib
    }
    if {$form eq "flat"} {
        foreach netlist $netlists {
            read_verilog $netlist
        }
        link_design $top
    } else {
        read_db $database
    }

    # CONSTRAINTS
    set ::clock_tree_built 1
    foreach sdc $sdcs {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    # DERATES
    # The targets are set on nominal arrivals, so every derate of the constraints is removed,
    # those on the SRAM cells included, and the timer's own copy of the constraints must show none.
    unset_timing_derate
    set constraints [written_constraints]
    foreach line $constraints {
        if {[string match "set_timing_derate*" $line]} {
            give_up "a derate is still set after unset_timing_derate: $line"
        }
    }

    # PARASITICS
    if {$form eq "flat"} {
        read_spef $top_spef
        dict for {instance path} $spef_files {
            if {[llength [get_cells -quiet $instance]] == 0} {
                give_up "no instance $instance in $top for $path"
            }
            read_spef -path $instance $path
        }
        set parasitics "extracted ([concat [list $top_spef] [lsort -unique [dict values $spef_files]]])"
        set missing_parasitics [unannotated_drivers]
    } elseif {$spef ne ""} {
        read_spef $spef
        set parasitics "extracted ($spef)"
        set missing_parasitics [unannotated_drivers]
    } else {
        source [setting PLATFORM_DIR]/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement"
        set missing_parasitics [dict create]
    }

    # CLOCKS
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    if {[llength $clocks] == 0} {
        give_up "the constraints define no clock"
    }
    set source_clock [dict create]
    set clock_rise [dict create]
    foreach name $clocks {
        set clock [get_clocks $name]
        set sources [get_property $clock sources]
        if {[llength $sources] == 0} {
            give_up "clock $name is virtual and has no tree"
        }
        foreach source $sources {
            set source_name [get_full_name $source]
            if {[dict exists $source_clock $source_name]} {
                give_up "clocks [dict get $source_clock $source_name] and $name share the source $source_name"
            }
            dict set source_clock $source_name $name
        }
        dict set clock_rise $name [sta::time_sta_ui [lindex [$clock waveform] 0]]

        # Every driver on the clock's nets must carry parasitics. A trunk tap that kept no sink
        # drives a net with no load and no wire, which is left out.
        foreach net [sta::find_clk_nets $clock] {
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
                    && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
            set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                [get_ports -quiet -of_objects $net -filter "direction == input"]]
            foreach driver $drivers {
                if {[dict exists $missing_parasitics [get_full_name $driver]]} {
                    give_up "clock net [get_full_name $net] of $name has no parasitics"
                }
            }
        }
    }
    set arrival_cache [dict create]
    set arrival_spread 0.0
    set arrival_spread_pin ""

    say "$form form, mode $mode, corner $corner, parasitics $parasitics, derates removed, propagated clocks"

    # SINKS
    # Rising-edge register clock pins where the mode leaves the clock active, split into the top's
    # registers and the partitions' flops. Macros and clock gates are left out.
    set top_sinks [dict create]
    set partition_sinks [dict create]
    foreach name $clocks {
        foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
            if {[cell_kind [get_cells -of_objects $pin]] ne "register"} continue
            set arrivals [arrivals_at $pin]
            if {![dict exists $arrivals $name]} continue
            set pin_name [get_full_name $pin]
            if {[string match u_engine* $pin_name]} {
                dict set partition_sinks $name $pin_name [dict get $arrivals $name]
            } else {
                dict set top_sinks $name $pin_name [dict get $arrivals $name]
            }
        }
    }

    check_nominal

    # TOP REGISTERS
    set clock_mean [dict create]
    say [format "%-18s %-8s %6s %8s %8s %8s %8s" "top registers" clock sinks mean min max skew]
    foreach name $clocks {
        if {![dict exists $top_sinks $name]} {
            give_up "clock $name reaches none of the top's registers in this mode"
        }
        lassign [statistics [dict values [dict get $top_sinks $name]]] count mean minimum maximum
        dict set clock_mean $name $mean
        set skew [expr {$maximum - $minimum}]
        say [format "%-18s %-8s %6d %8.3f %8.3f %8.3f %8.3f" "top registers" $name $count $mean $minimum $maximum $skew]
        foreach {statistic value} [list sinks $count mean [ns $mean] min [ns $minimum] max [ns $maximum]] {
            record mean_arrival $name top_registers $statistic $value
        }
        record top_skew $name top_registers skew [ns $skew]
        if {$judged && $corner eq $mean_corner && $mean > $mean_limit} {
            fail [format "mean arrival of %s at the top's registers is %.3f ns, over %.1f ns" $name $mean $mean_limit]
        }
        if {$judged && $mode in $skew_modes && $skew > $skew_limit} {
            fail [format "skew of %s at the top's registers is %.3f ns, over %.1f ns" $name $skew $skew_limit]
        }
    }

    # PORT 0 CLOCKS
    # The sinks behind each collar's port 0 clock mux: the SRAM's clk0 pin and the collar's port 0
    # registers, against the mean of the clock that the mode puts on the mux.
    set muxes [lsort [lmap cell [get_cells -quiet {u_collar_*.u_port0_clock_mux.u_gate_a.u_cell}] {
        string range [get_full_name $cell] 0 end-[string length .u_gate_a.u_cell]
    }]]
    if {[llength $muxes] == 0} {
        give_up "no port 0 clock mux is found"
    }
    say [format "%-18s %-20s %-8s %8s %8s %9s %8s %8s" "port 0 clock" sram clock "clk0" offset registers "reg min" "reg max"]
    set port0_worst ""
    set clk0_arrivals [dict create]
    foreach mux $muxes {
        set sinks {}
        foreach gate {u_gate_a u_gate_b} {
            lappend sinks {*}[clock_fanout [get_pins $mux.$gate.u_cell/GCLK]]
        }
        set clk0 ""
        set registers {}
        foreach pin [lsort -unique $sinks] {
            set pin_name [get_full_name $pin]
            if {[string match *.u_macro/clk0 $pin_name]} {
                set clk0 $pin
            } elseif {[cell_kind [get_cells -of_objects $pin]] eq "register"} {
                lappend registers $pin
            } else {
                give_up "the port 0 clock of $mux reaches $pin_name"
            }
        }
        if {$clk0 eq "" || [llength $registers] == 0} {
            give_up "the port 0 clock of $mux reaches no clk0 pin or no register"
        }
        set clk0_name [get_full_name $clk0]
        set sram [lindex [split $clk0_name /] 0]
        set active [dict keys [arrivals_at $clk0]]
        if {[llength $active] != 1} {
            give_up "$clk0_name is reached by [llength $active] active clocks, [join $active {, }]"
        }
        set name [lindex $active 0]
        set mean [dict get $clock_mean $name]
        set offset [expr {[dict get [arrivals_at $clk0] $name] - $mean}]
        dict set clk0_arrivals $sram [list $name [dict get [arrivals_at $clk0] $name]]
        set offsets {}
        set worst [list $offset $clk0_name]
        foreach pin $registers {
            set arrivals [arrivals_at $pin]
            if {![dict exists $arrivals $name]} {
                give_up "port 0 register [get_full_name $pin] is not on $name, the clock of $clk0_name"
            }
            set register_offset [expr {[dict get $arrivals $name] - $mean}]
            lappend offsets $register_offset
            if {abs($register_offset) > abs([lindex $worst 0])} {
                set worst [list $register_offset [get_full_name $pin]]
            }
        }
        lassign [statistics $offsets] count - lowest highest
        say [format "%-18s %-20s %-8s %8.3f %+8.3f %9d %+8.3f %+8.3f" "port 0 clock" $sram $name \
            [dict get [arrivals_at $clk0] $name] $offset $count $lowest $highest]
        record port0_offset $name $sram clk0_arrival [ns [dict get [arrivals_at $clk0] $name]]
        record port0_offset $name $sram clk0_offset [signed $offset]
        record port0_offset $name $sram registers $count
        record port0_offset $name $sram register_offset_min [signed $lowest]
        record port0_offset $name $sram register_offset_max [signed $highest]
        if {$port0_worst eq "" || abs([lindex $worst 0]) > abs([lindex $port0_worst 0])} {
            set port0_worst [concat $worst $name]
        }
        if {$judged && abs([lindex $worst 0]) > $port0_limit} {
            set misses [count_over [concat [list $offset] $offsets] $port0_limit]
            fail [format "port 0 clock of %s: %d sinks more than %.1f ns from the mean of %s, worst %+.3f ns at %s" \
                $sram $misses $port0_limit $name [lindex $worst 0] [lindex $worst 1]]
        }
    }
    lassign $port0_worst offset pin name
    say [format "port 0 worst offset %+.3f ns at %s (%s)" $offset $pin $name]
    record port0_offset $name worst offset [signed $offset]
    record port0_offset $name worst pin $pin

    # FLAT SKEW
    # Over the top's registers and the partitions' flops on pix_clk. The database form has the
    # partitions' timing views only, whose flops have no arrival of their own.
    set engines [lsort [lmap cell [get_cells -quiet u_engine*] {get_full_name $cell}]]
    if {[llength $engines] == 0} {
        give_up "no partition instance u_engine* is found"
    }
    if {$form eq "flat"} {
        if {![dict exists $partition_sinks pix_clk]} {
            give_up "pix_clk reaches no flop of the partitions"
        }
        set everything [concat [dict values [dict get $top_sinks pix_clk]] [dict values [dict get $partition_sinks pix_clk]]]
        lassign [statistics $everything] count mean minimum maximum
        set flat_skew [expr {$maximum - $minimum}]
        say [format "flat skew pix_clk over %d registers: min %.3f, max %.3f, skew %.3f ns" $count $minimum $maximum $flat_skew]
        record flat_skew pix_clk all_registers sinks $count
        record flat_skew pix_clk all_registers min [ns $minimum]
        record flat_skew pix_clk all_registers max [ns $maximum]
        record flat_skew pix_clk all_registers skew [ns $flat_skew]
        if {$judged && $flat_skew > $flat_skew_limit} {
            fail [format "flat skew of pix_clk is %.3f ns, over %.1f ns" $flat_skew $flat_skew_limit]
        }
        say [format "%-18s %-10s %6s %8s %8s %8s %8s" "partition flops" engine flops mean min max spread]
        foreach engine $engines {
            set values [dict values [dict filter [dict get $partition_sinks pix_clk] key $engine/*]]
            if {[llength $values] == 0} {
                give_up "pix_clk reaches no flop of $engine"
            }
            lassign [statistics $values] count mean minimum maximum
            say [format "%-18s %-10s %6d %8.3f %8.3f %8.3f %8.3f" "partition flops" $engine $count $mean $minimum $maximum \
                [expr {$maximum - $minimum}]]
            foreach {statistic value} [list flops $count mean [ns $mean] min [ns $minimum] max [ns $maximum] \
                    spread [ns [expr {$maximum - $minimum}]]] {
                record partition_flops pix_clk $engine $statistic $value
            }
        }
    } else {
        say "flat skew needs the flat form: the partitions are timing views here, and their clock pins are given below"
        record flat_skew pix_clk all_registers skew "needs the flat form"
        if {$judged} {
            say "flat skew is not judged in the database form"
        }
    }

    # PORT PATH REGISTERS
    # Ports with an input or output delay, each with the clock of its budget.
    set port_budget [dict create]
    foreach line $constraints {
        if {![regexp {^set_(input|output)_delay\s} $line -> direction]} continue
        if {!([regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> budget_clock] ||
              [regexp {\-clock \[get_clocks (\S+)\]} $line -> budget_clock]) ||
            !([regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> ports] ||
              [regexp {\[get_ports (\S+)\]\s*$} $line -> ports])} {
            give_up "cannot read the port delay in: $line"
        }
        foreach port $ports {
            dict set port_budget [list $direction $port] [string trim $budget_clock]
        }
    }
    if {[dict size $port_budget] == 0} {
        give_up "the mode sets no input or output delay"
    }

    # The first level of registers behind each port, through combinational logic only, is where
    # the timed paths from or to it start or end.
    set path_cap 100000
    set groups [dict create]
    set other_ends 0
    dict for {key budget_clock} $port_budget {
        lassign $key direction port
        if {$direction eq "input"} {
            set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count $path_cap \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
        } else {
            set ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count $path_cap \
                -endpoint_path_count $path_cap -unique_paths_to_endpoint]
        }
        if {[llength $ends] >= $path_cap} {
            give_up "more than $path_cap paths at port $port"
        }
        set group [expr {[regexp {^(strobe_|ahb_|region_|scan_in|scan_out)} $port -> head] ? "${head}*" : $port}]
        dict lappend groups $group
        foreach end $ends {
            set pin [expr {$direction eq "input" ? [$end endpoint] : [$end startpoint]}]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq "" || [cell_kind $cell] ne "register"} {
                incr other_ends
                continue
            }
            set clock_pin [register_clock_pin $cell]
            set arrivals [arrivals_at $clock_pin]
            if {[dict exists $arrivals $budget_clock]} {
                set register_clock $budget_clock
            } else {
                set register_clock [get_name [expr {$direction eq "input" ? [$end target_clk] : [$end startpoint_clock]}]]
            }
            if {![dict exists $arrivals $register_clock]} {
                give_up "no arrival of $register_clock at [get_full_name $clock_pin], which port $port reaches"
            }
            set offset [expr {[dict get $arrivals $register_clock] - [dict get $clock_mean $budget_clock]}]
            dict lappend groups $group [list $offset [get_full_name $clock_pin] $port $budget_clock $register_clock]
            record port_register $budget_clock [get_full_name $clock_pin] $port [signed $offset]
        }
    }
    say [format "%-18s %-10s %6s %9s %9s  %s" "port registers" group registers "worst" "limit" "register (port, budget clock)"]
    set overall ""
    foreach group [lsort [dict keys $groups]] {
        set entries [dict get $groups $group]
        if {[llength $entries] == 0} {
            give_up "no register is timed from or to the ports $group"
        }
        set worst [lindex $entries 0]
        foreach entry $entries {
            if {abs([lindex $entry 0]) > abs([lindex $worst 0])} {
                set worst $entry
            }
        }
        lassign $worst offset pin port budget_clock register_clock
        set registers [llength [lsort -unique [lmap entry $entries {lindex $entry 1}]]]
        set note [expr {$register_clock eq $budget_clock ? "" : ", register on $register_clock"}]
        say [format "%-18s %-10s %6d %+9.3f %9.2f  %s (%s, %s%s)" "port registers" $group $registers $offset \
            $port_path_limit $pin $port $budget_clock $note]
        record port_registers $budget_clock $group registers $registers
        record port_registers $budget_clock $group worst_offset [signed $offset]
        record port_registers $budget_clock $group worst_register $pin
        record port_registers $budget_clock $group worst_port $port
        if {$judged} {
            set misses [count_over [lmap entry $entries {lindex $entry 0}] $port_path_limit]
            if {$misses > 0} {
                fail [format "ports %s: %d register paths more than %.2f ns from the mean of their budget clock, worst %+.3f ns at %s (%s)" \
                    $group $misses $port_path_limit $offset $pin $port]
            }
        }
        if {$overall eq "" || abs($offset) > abs([lindex $overall 0])} {
            set overall $worst
        }
    }
    lassign $overall offset pin port budget_clock
    say [format "port registers worst offset %+.3f ns at %s (%s, %s)" $offset $pin $port $budget_clock]
    record port_registers $budget_clock worst offset [signed $offset]
    record port_registers $budget_clock worst register $pin
    if {$other_ends > 0} {
        say "port registers: $other_ends path ends at ports, macros or partition views are not counted"
    }

    # TREE DELAY BY PLACE
    # In the flat form the partition's pin is a hierarchical one, and its arrival is taken at the
    # first cell behind it.
    say [format "%-18s %-34s %-8s %6s %8s" "tree delay" place clock sinks arrival]
    foreach engine $engines {
        if {$form eq "flat"} {
            set inner {}
            foreach pin [get_pins -quiet -of_objects [get_nets $engine/pix_clk] -filter "direction == input"] {
                if {![get_property $pin is_hierarchical]} {
                    lappend inner $pin
                }
            }
            if {[llength $inner] == 0} {
                give_up "no cell takes pix_clk inside $engine"
            }
            set values [lmap pin $inner {dict get [arrivals_at $pin] pix_clk}]
            set arrival [tcl::mathfunc::min {*}$values]
            say "tree delay at $engine/pix_clk is taken at [join [lmap pin $inner {get_full_name $pin}] {, }]"
        } else {
            set arrivals [arrivals_at [get_pins $engine/pix_clk]]
            if {![dict exists $arrivals pix_clk]} {
                give_up "pix_clk does not reach $engine/pix_clk"
            }
            set arrival [dict get $arrivals pix_clk]
        }
        say [format "%-18s %-34s %-8s %6d %8.3f" "tree delay" $engine/pix_clk pix_clk 1 $arrival]
        record tree_delay pix_clk $engine/pix_clk arrival [ns $arrival]
    }
    foreach row {0 1 2 3} {
        foreach bank {0 1} {
            set sram u_sram_l${row}_b${bank}.u_macro
            set arrivals [arrivals_at [get_pins $sram/clk1]]
            if {![dict exists $arrivals pix_clk]} {
                give_up "pix_clk does not reach $sram/clk1"
            }
            say [format "%-18s %-34s %-8s %6d %8.3f" "tree delay" "row $row $sram/clk1" pix_clk 1 [dict get $arrivals pix_clk]]
            record tree_delay pix_clk "row $row $sram/clk1" arrival [ns [dict get $arrivals pix_clk]]
            lassign [dict get $clk0_arrivals $sram] name arrival
            say [format "%-18s %-34s %-8s %6d %8.3f" "tree delay" "row $row $sram/clk0" $name 1 $arrival]
            record tree_delay $name "row $row $sram/clk0" arrival [ns $arrival]
        }
    }
    set places [list "west strip" {u_ahb_slave.* u_reg_file.* u_host_bridge_pix.* u_tile_sequencer.* u_bist_ctrl.*
        u_pix_reset_sync.* u_host_reset_sync.*}]
    lappend places loaders u_loader*
    foreach row {0 1 2 3} {
        lappend places "loader row $row" u_loader$row.*
    }
    foreach row {0 1 2 3} {
        lappend places "collars row $row" u_collar_l${row}_b*
    }
    lappend places "region combiner" u_region_combiner.*
    # Planned trunk: the arrival at each node's and tap's output, the tap's balance delay included.
    # A top without a trunk has none of these cells and reports none.
    foreach cell [get_cells -quiet {pix_trunk_* pix_tap_* hclk_trunk_* hclk_tap_*}] {
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[llength $outputs] != 1} {
            give_up "trunk cell [get_full_name $cell] has [llength $outputs] outputs"
        }
        set arrivals [trunk_arrivals $outputs]
        if {[dict size $arrivals] == 0} {
            give_up "no clock reaches [get_full_name $outputs]"
        }
        dict for {name arrival} $arrivals {
            say [format "%-18s %-34s %-8s %6d %8.3f" "trunk" [get_full_name $outputs] $name 1 $arrival]
            record trunk $name [get_full_name $outputs] arrival [ns $arrival]
        }
    }
    foreach {place patterns} $places {
        foreach name $clocks {
            set values {}
            dict for {pin arrival} [dict get $top_sinks $name] {
                foreach pattern $patterns {
                    if {[string match $pattern $pin]} {
                        lappend values $arrival
                        break
                    }
                }
            }
            if {[llength $values] == 0} continue
            lassign [statistics $values] count mean
            say [format "%-18s %-34s %-8s %6d %8.3f" "tree delay" "$place (mean)" $name $count $mean]
            record tree_delay $name $place sinks $count
            record tree_delay $name $place mean [ns $mean]
        }
    }
    check_nominal
} message]} {
    give_up $message
}

# RESULT
set channel [open $table w]
puts $channel [join {mode corner form figure clock subject statistic value} \t]
puts $channel [join $rows \n]
close $channel
say "wrote [llength $rows] figures to $table"
if {$failures > 0} {
    say "$mode $corner missed $failures targets"
    exit 1
}
if {$judged} {
    say "$mode $corner met every target judged"
} else {
    say "$mode $corner reported, no target judged"
}
