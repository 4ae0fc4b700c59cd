set usage {Usage: LEVEL=name BUILD_DIR=build/name [STAGE=final] [LAYOUT=file.odb] [SETTINGS_OVERRIDE=file] <layout tool> scripts/check_spares.tcl

Holds the spare cells of a saved layout (STAGE.odb under BUILD_DIR, final by default, or LAYOUT)
to the spare plan of the level's settings: every planned cluster has every kind and its tie cell
within spare_radius of its point, every spare input is driven by a tie cell alone, no spare output
has a load, the combinational spares and the ties are dont_touch, and nothing else carries the
prefix. A level without a plan must carry no spares. Exits with 1 on any miss.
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
set stage     [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set layout    [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/$stage.odb"}]
source flow/settings/$level.tcl
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
if {[info exists ::env(SETTINGS_OVERRIDE)] && $::env(SETTINGS_OVERRIDE) ne ""} {
    source $::env(SETTINGS_OVERRIDE)
}

set failures 0
proc fail {text} {
    puts "check_spares: FAIL $text"
    incr ::failures
}

if {![file exists $layout]} {
    fail "layout $layout is missing"
    exit 1
}
read_db $layout
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The prefix of a level without a plan is the one that the other levels use.
set planned [info exists spare_clusters]
if {!$planned} {
    set spare_prefix spare_
}

# SPARES IN THE LAYOUT
set spares [dict create]
foreach inst [$block getInsts] {
    if {[string match "$spare_prefix*" [$inst getName]]} {
        dict set spares [$inst getName] $inst
    }
}

if {!$planned} {
    if {[dict size $spares] > 0} {
        fail "$level plans no spare cells, but the layout has [dict size $spares] named $spare_prefix*"
        exit 1
    }
    puts "check_spares: $level carries no spare cells, and its settings plan none"
    puts "check_spares: passed"
    exit 0
}
foreach name {spare_kinds spare_radius tie_cell} {
    if {![info exists $name]} {
        fail "the spare plan of $level has no $name"
        exit 1
    }
}

# CLUSTERS
# Each planned kind and the tie cell by name and master, placed, and within the radius.
proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
}

set found [dict create]
set counts [dict create]
source flow/anchors.tcl
dict for {cluster point} $spare_clusters {
    lassign [anchor_point {*}$point] x y
    set farthest 0.0
    set members 0
    foreach master_name [concat [list $tie_cell] $spare_kinds] {
        set suffix [expr {$master_name eq $tie_cell ? "tie" : [regsub {^.*__} $master_name {}]}]
        set name $spare_prefix${cluster}_$suffix
        if {![dict exists $spares $name]} {
            fail "cluster $cluster: no $master_name ($name)"
            continue
        }
        set inst [dict get $spares $name]
        dict set found $name $inst
        if {[[$inst getMaster] getName] ne $master_name} {
            fail "cluster $cluster: $name is [[$inst getMaster] getName], planned $master_name"
            continue
        }
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            fail "cluster $cluster: $name is not placed"
            continue
        }
        lassign [centre $inst] cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $spare_radius} {
            fail [format "cluster %s: %s is %.1f um from its planned point %.2f %.2f (limit %.1f um)" \
                      $cluster $name $distance $x $y $spare_radius]
        }
        dict incr counts $master_name
        incr members
    }
    puts [format "check_spares: cluster %s at %.2f %.2f, %d cells, farthest %.1f um" $cluster $x $y $members $farthest]
}
dict for {name inst} $spares {
    if {![dict exists $found $name]} {
        fail "$name ([[$inst getMaster] getName]) is in no planned cluster"
    }
}

# CONNECTIONS
# Inputs on nets that a tie cell drives alone, outputs without a load, and dont_touch on every
# spare but the flops.
dict for {name inst} $found {
    set master [$inst getMaster]
    set is_tie [expr {[$master getName] eq $tie_cell}]
    if {[$master isSequential]} {
        if {[$inst isDoNotTouch]} {
            fail "$name is a dont_touch flop, which stops the clock tree builder"
        }
    } elseif {![$inst isDoNotTouch]} {
        fail "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin "$name/[$mterm getName]"
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                fail "$pin is not connected"
                continue
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [[[$other getInst] getMaster] getName]
                }
            }
            if {[llength [$net getBTerms]] > 0 || [llength $drivers] != 1 || [lindex $drivers 0] ne $tie_cell} {
                fail "$pin is on [$net getName], driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}][expr {[llength [$net getBTerms]] ? { and a port} : {}}], not by a tie cell alone"
            }
        } elseif {[$iterm isOutputSignal] && !$is_tie && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads > 0} {
                fail "$pin drives [$net getName], which has $loads loads"
            }
        }
    }
}

# RESULT
set planned_count [expr {[dict size $spare_clusters] * ([llength $spare_kinds] + 1)}]
set area 0.0
set kinds {}
dict for {master_name count} $counts {
    set master [[ord::get_db] findMaster $master_name]
    set area [expr {$area + $count * double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    lappend kinds "[regsub {^.*__} $master_name {}] $count"
}
puts "check_spares: kinds [join $kinds {, }]"
if {[dict size $spares] != $planned_count} {
    fail "the layout has [dict size $spares] spare cells, the plan [dict size $spare_clusters] clusters of [expr {[llength $spare_kinds] + 1}]"
}
puts [format "check_spares: %d spare cells in %d clusters, %.1f um2, %d findings" \
          [dict size $spares] [dict size $spare_clusters] $area $failures]
if {$failures > 0} {
    exit 1
}
puts "check_spares: passed"
