set usage {Usage: LEVEL=name BUILD_DIR=build/name [STAGE=place] [SETTINGS_OVERRIDE=file] <layout tool> scripts/check_floorplan.tcl

Holds a saved layout stage (STAGE.odb under BUILD_DIR, place by default) and its scan chain list
to the targets of flow/settings/LEVEL.tcl: utilization, keep-outs, pin sides, macro orientation,
scan chains and routing layers. Exits with 1 on any miss. SETTINGS_OVERRIDE names a Tcl file that
is read after the settings. A wrong value there must make the check fail, for example:
    make check-floorplan-layer_engine SETTINGS_OVERRIDE=tests/cases/layer_engine_wrong_sides.tcl
}
foreach name {LEVEL BUILD_DIR} {
    if {![info exists ::env($name)]} {
        puts $usage
        exit 2
    }
}

# SETTINGS
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set stage     [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
source flow/settings/$level.tcl
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
if {[info exists ::env(SETTINGS_OVERRIDE)] && $::env(SETTINGS_OVERRIDE) ne ""} {
    source $::env(SETTINGS_OVERRIDE)
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc fail {text} {
    puts "check_floorplan: FAIL $text"
    incr ::failures
}
proc area_um2 {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

# UTILIZATION
# A partition: standard cells and taps over the core, as sign-off counts it. Before the clock tree
# the target is the one the core was sized for, short of the growth allowance. A top whose outline
# follows from its macros: standard cells and taps over the rows left beside the macros, at most
# the placement density.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[info exists core_utilization]} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / [area_um2 $core]}]
    set tap_master  [[ord::get_db] findMaster $tap_cell]
    set tap_share   [expr {100.0 * [$tap_master getWidth] / $dbu / (2.0 * $tap_distance)}]
    if {$stage in {floorplan place}} {
        set expected [expr {($core_utilization - $tap_share) / (1.0 + $growth_allowance) + $tap_share}]
    } else {
        set expected $core_utilization
    }
    puts [format "check_floorplan: utilization %.1f%%, expected %.1f%% at %s (final target %.1f%%)" \
              $utilization $expected $stage $core_utilization]
    if {abs($utilization - $expected) > $utilization_tolerance} {
        fail [format "utilization %.1f%% is more than %.1f points from %.1f%%" \
                  $utilization $utilization_tolerance $expected]
    }
} else {
    set row_area 0.0
    foreach row [$block getRows] {
        set row_area [expr {$row_area + [area_um2 [$row getBBox]]}]
    }
    set density [expr {100.0 * $cell_area / $row_area}]
    puts [format "check_floorplan: cells %.0f um2 over %.0f um2 of rows (%.1f%%), macros %.1f%% of the core" \
              $cell_area $row_area $density [expr {100.0 * $macro_area / [area_um2 $core]}]]
    if {$density > 100.0 * $place_density} {
        fail [format "cell density %.1f%% over the rows is above the placement density %.1f%%" \
                  $density [expr {100.0 * $place_density}]]
    }
}

# KEEP-OUTS
# The die is one rectangle, the rows keep their margin from its edge, and no cell lies outside
# the core or on a placement blockage.
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
                  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
foreach margin $margins {
    if {$margin < round($core_margin * $dbu)} {
        fail [format "core margin %.2f um is under %.2f um" [expr {double($margin) / $dbu}] $core_margin]
    }
}
set outside 0
set blocked 0
set blockages [$block getBlockages]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        fail "[$inst getName] is not placed"
        continue
    }
    if {[[$inst getMaster] isBlock]} continue
    # Global placement leaves cells a few nanometres over the edge until legalization, so the
    # cell's centre counts here.
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
        incr outside
    }
    foreach blockage $blockages {
        set area [$blockage getBBox]
        if {[$blockage isSoft]} continue
        if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
            [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            incr blocked
        }
    }
}
if {$outside > 0} {
    fail "$outside cells lie outside the core"
}
if {$blocked > 0} {
    fail "$blocked cells overlap a placement blockage"
}

# PIN SIDES
proc port_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} { return [list west [[$box getTechLayer] getName]] }
            if {[$box xMax] == [$die xMax]} { return [list east [[$box getTechLayer] getName]] }
            if {[$box yMin] == [$die yMin]} { return [list south [[$box getTechLayer] getName]] }
            if {[$box yMax] == [$die yMax]} { return [list north [[$box getTechLayer] getName]] }
        }
    }
    return {none none}
}

proc planned_side {name} {
    foreach {side patterns} [list west $::west_ports east $::east_ports] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return none
}

set signal_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $power_pin_layer} {
                    fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    incr signal_ports
    lassign [port_side $bterm] side layer
    set planned [planned_side $name]
    if {$side ne $planned} {
        fail "port $name is on the $side edge, planned $planned"
    } elseif {$side in {west east} && $layer ne $pin_layer_horizontal} {
        fail "port $name is on $layer, planned $pin_layer_horizontal"
    }
}
puts "check_floorplan: $signal_ports signal ports checked for their side"

# MACRO ORIENTATION
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set allowed {}
    foreach {pattern orientations} $macro_orientations {
        if {[string match $pattern [$inst getName]]} {
            set allowed $orientations
        }
    }
    if {[$inst getOrient] ni $allowed} {
        fail "macro [$inst getName] is [$inst getOrient], allowed [join $allowed {, }]"
    }
}
puts "check_floorplan: $macro_count macros checked for orientation"

# MACRO STACKS
# A top with an SRAM block and a partition column: each SRAM row has the orientation planned for
# its layer, neighbouring rows alternate, and the partitions stand in one column with channels of
# at most engine_channel_max between them.
if {[info exists sram_pattern]} {
    set row_orientation [dict create]
    set engine_boxes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp $sram_pattern $name -> layer bank]} {
            set planned [lindex $sram_row_orientations $layer]
            if {[$inst getOrient] ne $planned} {
                fail "SRAM $name is [$inst getOrient], its row is planned $planned"
            }
            dict set row_orientation $layer [$inst getOrient]
        } elseif {[regexp $engine_pattern $name -> layer]} {
            lappend engine_boxes [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMin] $name]
        }
    }
    set layers [lsort -integer [dict keys $row_orientation]]
    for {set index 1} {$index < [llength $layers]} {incr index} {
        set below [dict get $row_orientation [lindex $layers [expr {$index - 1}]]]
        if {[dict get $row_orientation [lindex $layers $index]] eq $below} {
            fail "SRAM rows [lindex $layers [expr {$index - 1}]] and [lindex $layers $index] are both $below"
        }
    }
    set engine_boxes [lsort -integer -index 0 $engine_boxes]
    set channels {}
    for {set index 1} {$index < [llength $engine_boxes]} {incr index} {
        lassign [lindex $engine_boxes [expr {$index - 1}]] low high x name
        lassign [lindex $engine_boxes $index] next_low next_high next_x next_name
        set channel [expr {double($next_low - $high) / $dbu}]
        lappend channels [format %.2f $channel]
        if {$channel > $engine_channel_max + 1e-6} {
            fail [format "channel of %.2f um between %s and %s is over %.2f um" $channel $name $next_name $engine_channel_max]
        }
        if {$next_x != $x} {
            fail "partitions $name and $next_name do not stand in one column"
        }
    }
    puts "check_floorplan: [dict size $row_orientation] SRAM rows [join [dict values $row_orientation] {, }],\
          partition channels [join $channels {, }] um"
}

# FEED POINTS
# The supply feed points that the power grid step wrote must be the ones that the sign-off
# configuration gives as power sources.
if {[info exists signoff_config]} {
    proc feed_points {path} {
        set channel [open $path r]
        set text [read $channel]
        close $channel
        set points [dict create]
        set net ""
        foreach line [split $text \n] {
            if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net]} continue
            if {$net ne "" && [regexp {\[\s*"(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
                dict lappend points $net [format "%s %.3f %.3f" $layer $x $y]
            }
            if {[regexp {^\s*\]} $line]} {
                set net ""
            }
        }
        return $points
    }
    set written_file $build_dir/power_sources.toml
    if {![file exists $written_file] || ![file exists $signoff_config]} {
        fail "feed points cannot be compared: $written_file or $signoff_config is missing"
    } else {
        set written [feed_points $written_file]
        set configured [feed_points $signoff_config]
        foreach net [lsort -unique [concat [dict keys $written] [dict keys $configured]]] {
            set have [expr {[dict exists $written $net] ? [lsort [dict get $written $net]] : {}}]
            set want [expr {[dict exists $configured $net] ? [lsort [dict get $configured $net]] : {}}]
            if {$have ne $want} {
                fail "feed points of $net differ between $written_file ([llength $have]) and $signoff_config ([llength $want])"
            } else {
                puts "check_floorplan: $net fed at [llength $have] points, as in $signoff_config"
            }
        }
    }
}

# SCAN CHAINS
# Every flop is a scan cell on exactly one chain, the chains are balanced and within the
# length limit, and each link in the list is a real connection in the layout.
set scan_masters {}
set plain_masters {}
foreach {plain scan} $scan_cell_map {
    lappend plain_masters $plain
    lappend scan_masters $scan
}
set scan_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*)_[0-9]+$} [$master getName] -> base]} continue
    # Spare flops are added after stitching and stay plain flops, off every chain.
    if {[info exists spare_prefix] && [string match "$spare_prefix*" [$inst getName]]} continue
    if {$base in $plain_masters} {
        fail "flop [$inst getName] is still [$master getName]"
    }
    if {$base in $scan_masters} {
        incr scan_cells
    }
}

# Repair may put buffers or pairs of inverters on a link, so a link is followed back through
# single-input cells of those kinds, and must come out with even polarity.
proc driven_by {net source} {
    set inversions 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {$net eq $source} {
            return [expr {$inversions % 2 == 0}]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set inputs [lmap input [$driver getITerms] {
                expr {[$input isInputSignal] ? $input : [continue]}
            }]
            set master [[$driver getMaster] getName]
            if {[llength $inputs] != 1} continue
            if {[string match *inv* $master]} {
                incr inversions
            } elseif {![string match *buf* $master]} {
                continue
            }
            set next [[lindex $inputs 0] getNet]
        }
        set net $next
    }
    return 0
}

set chains [dict create]
set chain_file $build_dir/scan_chains.txt
if {![file exists $chain_file]} {
    fail "$chain_file is missing"
} else {
    set channel [open $chain_file r]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match "#*" $line]} continue
        # Names keep the layout's escapes, so the line is split as text, not as a Tcl list.
        if {![regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position name]} {
            fail "unreadable line in $chain_file: $line"
            continue
        }
        dict lappend chains $chain $name
    }
    close $channel
}

if {[dict size $chains] != $scan_chain_count} {
    fail "[dict size $chains] scan chains, planned $scan_chain_count"
}
set lengths {}
set listed 0
dict for {chain cells} $chains {
    set length [llength $cells]
    lappend lengths $length
    incr listed $length
    if {$length > $scan_max_length} {
        fail "chain $chain has $length cells, limit $scan_max_length"
    }

    set expected_net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set broken 0
    foreach name $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "chain $chain lists $name, which is not in the layout"
            set broken 1
            break
        }
        if {![driven_by [[$inst findITerm SCD] getNet] $expected_net]} {
            fail "chain $chain breaks at $name"
            set broken 1
            break
        }
        set expected_net [[$inst findITerm Q] getNet]
    }
    if {!$broken} {
        set out_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
        if {![driven_by $out_net $expected_net]} {
            fail "chain $chain does not reach $scan_out_port\[$chain\]"
        }
        foreach pattern $sync_first_stages {
            if {[string match $pattern [lindex $cells end]]} {
                fail "chain $chain ends on a synchronizer first stage"
            }
        }
    }
}
if {$listed != $scan_cells} {
    fail "the chains list $listed cells, the layout has $scan_cells scan cells"
}
# Chains of one clock are balanced against each other.
set first_chain [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
set clock_lengths [dict create]
dict for {chain cells} $chains {
    set clock [expr {[info exists scan_chain_clocks] ? [lindex $scan_chain_clocks [expr {$chain - $first_chain}]] : ""}]
    dict lappend clock_lengths $clock [llength $cells]
}
dict for {clock group} $clock_lengths {
    if {[tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group] > 1} {
        fail "chains[expr {$clock eq {} ? {} : " on $clock"}] are not balanced: [join $group {, }]"
    }
}
puts "check_floorplan: scan chains [join $lengths {, }] cells, $scan_cells scan cells"

# ROUTING LAYERS
set low  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$low ne $min_routing_layer || $high ne $max_routing_layer} {
    fail "routing layers $low to $high, planned $min_routing_layer to $max_routing_layer"
}
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail "supply net [$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}
puts "check_floorplan: routing layers $low to $high"

# RESULT
if {$failures > 0} {
    puts "check_floorplan: $failures findings"
    exit 1
}
puts "check_floorplan: passed"
