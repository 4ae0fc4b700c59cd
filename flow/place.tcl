source flow/common.tcl
read_stage floorplan
read_mode_constraints $main_mode
set block [ord::get_db_block]

# SCAN CELLS
source flow/scan_swap.tcl

# FIRST GLOBAL PLACEMENT
# Wire length alone, inside the group boxes. The boxes are then released, so later buffers and
# the clock tree can go anywhere.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density $place_density -random_seed $place_seed
foreach region [$block getRegions] {
    foreach cluster [$region getGroups] {
        foreach inst [$cluster getInsts] {
            $cluster removeInst $inst
        }
        odb::dbGroup_destroy $cluster
    }
    odb::dbRegion_destroy $region
}

# SCAN CHAINS
source flow/scan_stitch.tcl

# FINAL GLOBAL PLACEMENT
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# TIE CELLS
# A level may give each load of a tie cell a tie of its own beside it. On the top two tie nets
# crossed the die, and their buffers drove 900 um of wire each.
if {[info exists tie_separation]} {
    repair_tie_fanout -separation $tie_separation
}

# CLOCK MUXES
# A level with muxed macro clocks puts each mux (its output gate and the two clock gates that
# feed it) beside the macro's clock pin, so the muxed clock has no trunk of its own and both
# source trees end at the pin. Legalization in the next stage settles them.
if {[info exists muxed_clock_pins]} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach {master_name pin_name} $muxed_clock_pins {
            if {[$master getName] ne $master_name} continue
            set pin [$inst findITerm $pin_name]
            set net [$pin getNet]
            set port_gate NULL
            set source [clock_gate_source_net $net]
            if {$source ne $net} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set port_gate [$iterm getInst]
                    }
                }
                set net $source
            }
            set mux NULL
            for {set depth 0} {$depth < 8 && $net ne "NULL" && $mux eq "NULL"} {incr depth} {
                set driver NULL
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "NULL"} break
                set gates {}
                set inputs {}
                foreach input [$driver getITerms] {
                    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                    lappend inputs $input
                    foreach source [[$input getNet] getITerms] {
                        if {[$source isOutputSignal] && [string match $clock_gate_pattern [[[$source getInst] getMaster] getName]]} {
                            lappend gates [$source getInst]
                        }
                    }
                }
                if {[llength $gates] == 2} {
                    set mux [concat [list $driver] $gates]
                } elseif {[llength $inputs] == 1} {
                    set net [[lindex $inputs 0] getNet]
                } else {
                    break
                }
            }
            if {$mux eq "NULL"} {
                error "no clock mux found at [$inst getName]/$pin_name"
            }
            set box [$pin getBBox]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set macro_box [$inst getBBox]
            if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
                set x [expr {[$macro_box xMin] - round($muxed_clock_offset * [$block getDbUnitsPerMicron])}]
            } else {
                set x [expr {[$macro_box xMax] + round($muxed_clock_offset * [$block getDbUnitsPerMicron])}]
            }
            # The macro's own port gate stands with the mux, at the root of its one leaf.
            foreach cell [concat $mux [expr {$port_gate eq "NULL" ? {} : [list $port_gate]}]] {
                $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $pin_y
                $cell setPlacementStatus PLACED
            }
            # The registers on the muxed clock go to the middle of the macro's port 0 edge, the
            # edge nearest its clock pin, so that the mux's leaf tree stays along that edge with the
            # read data capture registers, which move on to their pins below. Left to the placer, a
            # row 0 collar's observation registers sat beyond the macro's far edge, and its port 0
            # leaves took 0.6 ns longer than the rest. Beside the mux itself, at the macro's
            # corner, their inputs' cone from the port 0 pins missed setup in capture by 0.72 ns.
            set edge_offset [expr {round($capture_offset * [$block getDbUnitsPerMicron])}]
            set middle_x [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
            if {$pin_y < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
                set edge_y [expr {[$macro_box yMin] - $edge_offset}]
            } else {
                set edge_y [expr {[$macro_box yMax] + $edge_offset}]
            }
            foreach load [$net getITerms] {
                set cell [$load getInst]
                set master [$cell getMaster]
                if {$cell in $mux || $cell eq $port_gate || ![$load isInputSignal] || [$master isBlock]
                        || ![$master isSequential]} continue
                $cell setLocation [expr {$middle_x - [$master getWidth] / 2}] $edge_y
                $cell setPlacementStatus PLACED
            }
            puts "place: clock mux of [$inst getName] at [format %.1f [expr {double($x) / [$block getDbUnitsPerMicron]}]]\
                  [format %.1f [expr {double($pin_y) / [$block getDbUnitsPerMicron]}]]"
        }
    }
}

# CAPTURE REGISTERS
# A level may name macro output pins whose capture registers stand beside the pin, such as SRAM
# read data that arrives after the falling edge. Each register that a pin reaches through at most
# capture_depth cells (the scan bypass multiplexer, which synthesis may build from two gates)
# moves, with those cells, to just outside the macro edge at the pin. Left to the placer, the port 0 capture registers sat beside the opposite edge,
# 400 um from their pins and on a clock branch of their own.
proc macro_edge_point {inst pin offset} {
    set macro [$inst getBBox]
    set box   [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] \
                        [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}]]
    set nearest [lsearch $distances [tcl::mathfunc::min {*}$distances]]
    switch $nearest {
        0 { return [list [expr {[$macro xMin] - $offset}] $y] }
        1 { return [list [expr {[$macro xMax] + $offset}] $y] }
        2 { return [list $x [expr {[$macro yMin] - $offset}]] }
        3 { return [list $x [expr {[$macro yMax] + $offset}]] }
    }
}

proc is_register {inst} {
    return [regexp {^sky130_fd_sc_hd__s?df} [[$inst getMaster] getName]]
}

# MACRO PORT GATES
# A macro clock pin with a clock gate of its own gets the gate beside the pin, outside the halo,
# so that the gated net is a stub. Left to the placer, a port 1 gate stood near its tap, and the
# repeater that its long net needed broke the slew limit.
if {[info exists gated_macro_clock_pins]} {
    set offset [expr {round($muxed_clock_offset * [$block getDbUnitsPerMicron])}]
    set placed_gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [lindex $gated_macro_clock_pins 0]} continue
        foreach pin_name [lindex $gated_macro_clock_pins 1] {
            set pin [$inst findITerm $pin_name]
            set gate NULL
            foreach iterm [[$pin getNet] getITerms] {
                if {[$iterm isOutputSignal] && [string match $clock_gate_pattern [[[$iterm getInst] getMaster] getName]]} {
                    set gate [$iterm getInst]
                }
            }
            if {$gate eq "NULL"} {
                error "no clock gate drives [$inst getName]/$pin_name"
            }
            set box [$pin getBBox]
            set macro_box [$inst getBBox]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
                set x [expr {[$macro_box xMin] - $offset}]
            } else {
                set x [expr {[$macro_box xMax] + $offset}]
            }
            $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $pin_y
            $gate setPlacementStatus PLACED
            incr placed_gates
        }
    }
    puts "place: $placed_gates macro port gates beside their clock pins"
}

# Registers that a net reaches through at most depth cells, with those cells. Buffers and
# inverters that timing-driven placement added on the way do not count.
proc capture_cells {net source depth} {
    set cells {}
    foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$cell eq $source || ![$load isInputSignal]} continue
        if {[is_register $cell]} {
            lappend cells $cell
            continue
        }
        set repeater [regexp {__(buf|clkbuf|inv|clkinv)_} [[$cell getMaster] getName]]
        set remaining [expr {$repeater ? $depth : $depth - 1}]
        if {$remaining < 0} continue
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set below [capture_cells [$output getNet] $cell $remaining]
            if {[llength $below] > 0} {
                lappend cells $cell {*}$below
            }
        }
    }
    return $cells
}

if {[info exists capture_pins]} {
    set offset [expr {round($capture_offset * [$block getDbUnitsPerMicron])}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [lindex $capture_pins 0]} continue
        foreach iterm [$inst getITerms] {
            set matched 0
            foreach pattern [lindex $capture_pins 1] {
                if {[string match $pattern [[$iterm getMTerm] getName]]} {
                    set matched 1
                }
            }
            if {!$matched || [$iterm getNet] eq "NULL"} continue
            set cells [capture_cells [$iterm getNet] $inst $capture_depth]
            lassign [macro_edge_point $inst $iterm $offset] x y
            foreach cell [lsort -unique $cells] {
                $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] \
                    [expr {$y - [[$cell getMaster] getHeight] / 2}]
                $cell setPlacementStatus PLACED
                incr moved
            }
        }
    }
    puts "place: $moved capture registers and bypass cells moved beside their macro pins"
}

# SLEW AND LOAD REPAIR
# Registers that end up next to their readers leave long wires on the driving side, so slew
# and capacitance are repaired on the final placement. Legalization waits for the next stage.
estimate_parasitics -placement
repair_design

# SPARE CELLS
# A level with a spare plan gets its clusters here, after the chains are stitched and the
# repairs are done, so that no spare joins a chain or a repair.
if {[info exists spare_clusters]} {
    source flow/spares.tcl
}

# SAVE
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
report_design_area
