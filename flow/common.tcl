# SETTINGS
set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
source flow/settings/$level.tcl
# The 100 MHz grade adds its own settings on top of the level's.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
set_thread_count $::env(THREADS)

# Steps that the layout tool has as commands of its own come from its hook as procedures.
source $::env(ROUTE_TOOL_HOOK)

proc read_libraries {} {
    foreach lib [concat [list $::env(LIB_SLOW)] $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

proc read_physical_libraries {} {
    foreach lef [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

proc read_stage {stage} {
    read_db $::build_dir/$stage.odb
    read_libraries
}

# From the clock tree on, setup is repaired at the slow corner and hold at the fast one, so both
# corners are loaded in one session. A level whose macros have a view for each corner names them
# in MACRO_LIB_SLOW, MACRO_LIB_FAST and so on. Otherwise one view serves every corner.
proc corner_macro_libraries {variable} {
    if {[info exists ::env(MACRO_$variable)]} {
        return $::env(MACRO_$variable)
    }
    return $::env(MACRO_LIBS)
}

proc read_corner_libraries {} {
    define_corners {*}[dict keys $::repair_corners]
    dict for {corner variable} $::repair_corners {
        foreach lib [concat [list $::env($variable)] [corner_macro_libraries $variable]] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_stage_corners {stage} {
    read_db $::build_dir/$stage.odb
    read_corner_libraries
}

# Each loaded corner gets the routed parasitics from its own rule file, kept as STEM.CORNER.spef.
# A scene of another mode (CORNER_MODE) takes its corner's file.
proc scene_corner {scene_name} {
    foreach corner [dict keys $::extraction_corners] {
        if {$scene_name eq $corner || [string match "${corner}_*" $scene_name]} {
            return $corner
        }
    }
    error "no extraction rules for scene $scene_name"
}

# A level may give the cuts the kit's resistances and scale the rule file's capacitance per
# metal layer (extraction_cut_resistances, extraction_scales), so that this extraction agrees
# with sign-off's. The platform's cut values put via3 at a tenth of the kit's, and sign-off read
# 13 to 19% more capacitance on the top's met3 and met5. The scaled copy of the rule file is
# written into the build folder.
proc extraction_rules {corner} {
    set kit $::env(RC_RULES_DIR)/[dict get $::extraction_corners $corner]
    if {![info exists ::extraction_scales] || ![dict exists $::extraction_scales $corner]} {
        return $kit
    }
    set factors [dict create]
    dict for {layer factor} [dict get $::extraction_scales $corner] {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "no layer $layer to scale in the extraction rules"
        }
        dict set factors [$tech_layer getRoutingLevel] $factor
    }
    file mkdir $::build_dir/rc
    set copy $::build_dir/rc/[file tail $kit].$corner.scaled
    set source [open $kit r]
    set target [open $copy w]
    set factor 1.0
    set scaled 0
    foreach line [split [read $source] \n] {
        if {[regexp {^Metal\s+(\d+)\s+(\S+)} $line -> level kind]} {
            set factor [expr {$kind ne "RESOVER" && [dict exists $factors $level] ? [dict get $factors $level] : 1.0}]
        } elseif {$factor != 1.0 && [llength $line] == 4 && [string is double -strict [lindex $line 1]]} {
            lassign $line distance coupling fringe resistance
            set line [format "%s %g %g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
            incr scaled
        }
        puts $target $line
    }
    close $source
    close $target
    if {$scaled == 0} {
        error "no capacitance rows scaled in $kit"
    }
    return $copy
}

proc set_extraction_cuts {} {
    if {![info exists ::extraction_cut_resistances]} {
        return
    }
    dict for {layer ohms} $::extraction_cut_resistances {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getType] ne "CUT"} {
            error "no cut layer $layer for its resistance"
        }
        $tech_layer setResistance $ohms
    }
}

proc read_routed_parasitics {stem} {
    set_extraction_cuts
    set extracted {}
    foreach scene [sta::scenes] {
        set corner [scene_corner [$scene name]]
        if {$corner in $extracted} continue
        extract_parasitics -ext_model_file [extraction_rules $corner]
        write_spef $stem.$corner.spef
        lappend extracted $corner
    }
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $stem.[scene_corner [$scene name]].spef
    }
}

proc report_timing_summary {label} {
    foreach scene [sta::scenes] {
        puts [format "%s: %s setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $label [$scene name] \
                  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
                  [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
                  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}

# Placement estimates use the platform's correlated layer values. Sign-off extracts with the
# kit's max, nominal and min rule files instead.
# The layout replaces cells, and an exception to a replaced pin is dropped, so the flow asks the
# top's constraints for their crossing bounds between clocks rather than their endpoint lists.
set ::crossing_bounds clocks

proc read_mode_constraints {mode} {
    read_sdc constraints/$::level.$mode.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::dont_use_cells
}

# Repairs take the main mode with the scan controls left free, so that the shift paths from each
# scan cell to the next one's scan input get hold repair too. Sign-off's modes hold the controls
# by case analysis.
proc read_repair_constraints {} {
    read_mode_constraints $::main_mode
    foreach port $::repair_free_ports {
        unset_case_analysis [get_ports $port]
    }
}

# A level whose other modes clock some registers differently (a clock mux that test mode or BIST
# switches) names those modes in hold_repair_modes. Each gets a scene at every repair corner, so
# that hold repair sees its paths too. Setup stays with the main mode.
proc add_hold_repair_scenes {} {
    if {![info exists ::hold_repair_modes]} {
        return
    }
    foreach mode $::hold_repair_modes {
        read_sdc -mode $mode constraints/$::level.$mode.sdc
        dict for {corner variable} $::repair_corners {
            set libs [concat [list $::env($variable)] [corner_macro_libraries $variable]]
            define_scene ${corner}_$mode -mode $mode -liberty $libs
        }
    }
}

# The net that a trunk node or tap drives. It must not share its driver's name: sign-off's timer
# then read the driver's pin in the SPEF as a node of the net, and left the net's wire out.
proc trunk_net_name {name} {
    return ${name}_clock
}

# The clock port at the root of a planned trunk node or tap (flow/clock_trunk.tcl).
proc trunk_port {name} {
    set parents [dict create]
    foreach {node parent x y kind} $::clock_trunk {
        dict set parents $node $parent
    }
    foreach {node parent x y patterns} $::clock_taps {
        dict set parents $node $parent
    }
    while {![regexp {^port:(.+)$} [dict get $parents $name] -> port]} {
        set name [dict get $parents $name]
    }
    return $port
}

# Inverters from the port to the output of a trunk node or tap. A tap inverts where its parent's
# count is odd, so that its leaves see the clock upright.
proc trunk_inversions {name} {
    set parents [dict create]
    set kinds [dict create]
    foreach {node parent x y kind} $::clock_trunk {
        dict set parents $node $parent
        dict set kinds $node $kind
    }
    set count 0
    if {![dict exists $parents $name]} {
        foreach {node parent x y patterns} $::clock_taps {
            if {$node eq $name} {
                set count [expr {[trunk_inversions $parent] % 2 ? 1 : 0}]
                set name $parent
                break
            }
        }
        if {![dict exists $parents $name]} {
            error "no trunk node or tap $name"
        }
    }
    while {![string match port:* $name]} {
        if {[string match inv* [dict get $kinds $name]]} {
            incr count
        }
        set name [dict get $parents $name]
    }
    return $count
}

proc trunk_tap_kind {name} {
    foreach {node parent x y patterns} $::clock_taps {
        if {$node eq $name} {
            return [expr {[trunk_inversions $parent] % 2 ? "inv" : "buf"}]
        }
    }
    error "no tap $name"
}

# The trunk's wires keep to their own layers at every routing step. The clock layer range of
# set_routing_layers would otherwise take them, since they reach no register.
proc route_trunk_on_its_layers {} {
    if {![info exists ::clock_trunk]} {
        return
    }
    set names {}
    foreach {name parent x y kind} $::clock_trunk {
        lappend names [trunk_net_name $name]
    }
    keep_nets_on_layers [get_nets $names] $::trunk_layers
}

# The net that feeds a clock gate chain ending at a net: a gate's output is followed back to its
# clock input until the driver is not a clock gate.
proc clock_gate_source_net {net} {
    while {$net ne "NULL"} {
        set gate NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match $::clock_gate_pattern [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "NULL"} {
            return $net
        }
        set net [[$gate findITerm CLK] getNet]
    }
    return $net
}

# Each clock gate moves to the centre of the registers that it drives, so that it stands at the
# root of its leaves and its own wire is short. The next legalization settles it.
proc place_gates_at_leaves {nets} {
    set block [ord::get_db_block]
    set moved 0
    foreach name $nets {
        set net [$block findNet $name]
        set gate NULL
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set gate $inst
                continue
            }
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$gate eq "NULL" || [llength $xs] == 0 || [$gate getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
        set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
        $gate setPlacementStatus PLACED
        incr moved
    }
    puts "place_gates_at_leaves: $moved clock gates moved to the centre of their registers"
}

# The balance brings a clock's groups to its latest group, less this offset where the level sets
# one (balance_target_offsets, by clock port).
proc balance_target_offset {port} {
    if {[info exists ::balance_target_offsets] && [dict exists $::balance_target_offsets $port]} {
        return [dict get $::balance_target_offsets $port]
    }
    return 0.0
}
