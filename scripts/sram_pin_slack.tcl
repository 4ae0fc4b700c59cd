# SETTINGS
set sram_master  sky130_sram_2kbyte_1rw1r_32x512_8
set input_buses  {addr0 addr1 din0 wmask0 csb0 csb1 web0}
set output_buses {dout0 dout1}
set margin       0.5   ;# ns, the specification's margin at every SRAM pin and capture register
set failures     0

proc fail {text} {
    puts "sram_pin_slack: FAIL $text"
    incr ::failures
}

proc give_up {text} {
    puts "sram_pin_slack: ERROR $text"
    exit 2
}

# CAPTURE REGISTERS
# Read data reaches its register through the scan bypass mux alone, and buffers. Synthesis
# may map that mux as two gates (a NAND pair or an AND-OR), so the search goes two cells
# deep, not counting buffers.
set capture_depth 2
proc is_register {cell} {
    return [get_property [get_lib_cells -of_objects $cell] is_sequential]
}

proc is_buffer {cell} {
    set lib_cell [get_lib_cells -of_objects $cell]
    return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

proc capture_pins {pin} {
    set found {}
    set frontier [list [list $pin 0]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach entry $frontier {
            lassign $entry driver cells
            set net [get_nets -quiet -of_objects $driver]
            if {$net eq ""} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[is_register $cell]} {
                    if {![get_property $load is_register_clock]} {
                        lappend found [list $load $cells]
                    }
                    continue
                }
                set depth [expr {[is_buffer $cell] ? $cells : $cells + 1}]
                if {$depth > $::capture_depth} continue
                foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    lappend next [list $output $depth]
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc pin_slack {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || [string is alpha $slack] || abs($slack) > 1e6} {
        return ""
    }
    return $slack
}

# Drivers that the read SPEF leaves without parasitics, by name.
proc unannotated_drivers {} {
    set channel [file tempfile report sram_pin_slack.txt]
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

# A net at a macro pin whose driver has no parasitics is timed as if it had no wire.
proc check_pin_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return
    }
    foreach driver [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                           [get_ports -quiet -of_objects $net -filter "direction == input"]] {
        if {[dict exists $::missing_parasitics [get_full_name $driver]]} {
            fail "net [get_full_name $net] at [get_full_name $pin] has no parasitics in the SPEF"
        }
    }
}

# A Tcl error anywhere below, such as an unreadable file or constraint, ends the run as
# one that could not run, never as a pass or a plain miss.
if {[catch {
    set inputs [concat $::env(CORNER_LIBS) $::env(MODE_SDC)]
    if {[info exists ::env(SRAM_DB)] && $::env(SRAM_DB) ne ""} {
        lappend inputs $::env(SRAM_DB)
    } elseif {[info exists ::env(SRAM_NETLIST)] && $::env(SRAM_NETLIST) ne ""} {
        set inputs [concat $inputs $::env(SRAM_NETLIST)]
    } else {
        give_up "give SRAM_DB or SRAM_NETLIST"
    }
    foreach path $inputs {
        if {![file isfile $path]} {
            give_up "missing input $path"
        }
    }

    # DESIGN
    foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
    }
    if {[info exists ::env(SRAM_DB)] && $::env(SRAM_DB) ne ""} {
        read_db $::env(SRAM_DB)
    } else {
        foreach netlist $::env(SRAM_NETLIST) {
            read_verilog $netlist
        }
        link_design $::env(SRAM_TOP)
    }
    if {[llength [get_lib_cells -quiet */$sram_master]] == 0} {
        give_up "no Liberty view of $sram_master was read"
    }
    foreach sdc $::env(MODE_SDC) {
        read_sdc $sdc
    }

    # PARASITICS
    set missing_parasitics {}
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
        set parasitics "extracted ($::env(SPEF))"
        set missing_parasitics [unannotated_drivers]
    } elseif {[info exists ::env(SRAM_DB)] && $::env(SRAM_DB) ne ""} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    } else {
        set parasitics "none (netlist only)"
    }

    # CLOCKS
    # Clocks are propagated once a tree exists: a buffer or inverter drives some clock net.
    set tree_buffers 0
    foreach clock [all_clocks] {
        foreach net [sta::find_clk_nets $clock] {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
                if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                    incr tree_buffers
                }
            }
        }
    }
    if {$tree_buffers > 0} {
        set_propagated_clock [all_clocks]
        set clocking "propagated ($tree_buffers tree buffers)"
    } else {
        set clocking "ideal (no clock tree)"
    }

    # SLACK BY MACRO
    set macros [get_cells -quiet -hierarchical -filter "ref_name == $sram_master"]
    if {[llength $macros] == 0} {
        give_up "no instance of $sram_master in the design"
    }
    puts "sram_pin_slack: corner $::env(CORNER), mode $::env(MODE), parasitics $parasitics, clocks $clocking, margin $margin ns"
    puts [format "sram_pin_slack: %-28s %5s %9s %-22s %8s %9s %-40s %6s  %s" macro pins "worst in" "at pin" captures "worst cap" "at register pin" under result]
    set held_count 0
    foreach macro $macros {
        set name [get_full_name $macro]
        set under 0
        set worst_input ""
        set worst_input_pin "-"
        set input_count 0
        foreach bus $input_buses {
            set pins [get_pins -quiet $name/$bus*]
            if {[llength $pins] == 0} {
                fail "$name has no pin $bus"
                continue
            }
            foreach pin $pins {
                check_pin_net $pin
                set slack [pin_slack $pin]
                # A pin that the mode's case analysis holds at a constant has no path to time,
                # such as the write mask during BIST, which writes whole words.
                set held [sta::pin_sim_logic_value $pin]
                if {$slack eq "" && $held in {0 1}} {
                    incr held_count
                    continue
                }
                incr input_count
                if {$slack eq ""} {
                    fail "$name/[get_property $pin lib_pin_name] is not timed"
                    incr under
                    continue
                }
                if {$worst_input eq "" || $slack < $worst_input} {
                    set worst_input $slack
                    set worst_input_pin [get_property $pin lib_pin_name]
                }
                if {$slack < $margin} {
                    incr under
                    fail [format "%s/%s setup slack %.3f ns is under %.2f ns" $name [get_property $pin lib_pin_name] $slack $margin]
                }
            }
        }

        set worst_capture ""
        set worst_capture_pin "-"
        set capture_count 0
        foreach bus $output_buses {
            foreach pin [get_pins -quiet $name/$bus*] {
                check_pin_net $pin
                set captures [capture_pins $pin]
                set registers 0
                foreach entry $captures {
                    lassign $entry load depth
                    incr registers
                    incr capture_count
                    set slack [pin_slack $load]
                    if {$slack eq ""} {
                        fail "capture register pin [get_full_name $load] is not timed"
                        incr under
                        continue
                    }
                    if {$worst_capture eq "" || $slack < $worst_capture} {
                        set worst_capture $slack
                        set worst_capture_pin [get_full_name $load]
                    }
                    if {$slack < $margin} {
                        incr under
                        fail [format "capture register pin %s setup slack %.3f ns is under %.2f ns" [get_full_name $load] $slack $margin]
                    }
                }
                if {$registers == 0} {
                    fail "$name/[get_property $pin lib_pin_name] reaches no capture register within $::capture_depth cells"
                    incr under
                }
            }
        }

        set shown_input   [expr {$worst_input eq "" ? "-" : [format %.3f $worst_input]}]
        set shown_capture [expr {$worst_capture eq "" ? "-" : [format %.3f $worst_capture]}]
        puts [format "sram_pin_slack: %-28s %5d %9s %-22s %8d %9s %-40s %6d  %s" $name $input_count $shown_input $worst_input_pin \
            $capture_count $shown_capture $worst_capture_pin $under [expr {$under == 0 ? "pass" : "FAIL"}]]
    }
    puts "sram_pin_slack: $held_count input pins held constant in this mode, not counted"
} message]} {
    give_up $message
}

# RESULT
if {$failures > 0} {
    puts "sram_pin_slack: failed with $failures findings over [llength $macros] macros"
    exit 1
}
puts "sram_pin_slack: passed, [llength $macros] macros"
