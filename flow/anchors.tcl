# TOP ANCHORS
# The top's clock trunk, taps and spare clusters are written as expressions of these
# coordinates (um), found from the placed macros and the core, so that they follow any change of
# outline. Bank b of every layer forms SRAM column b, and layer r forms SRAM row r.
proc anchor_box {pattern} {
    set box {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        set bbox [$inst getBBox]
        set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {$box eq {}} {
            set box $corners
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
                         [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
        }
    }
    if {$box eq {}} {
        error "anchors: no placed instance matches $pattern"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value $box {expr {double($value) / $dbu}}]
}

proc top_anchors {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    namespace eval ::anchor {}
    set ::anchor::core_x0 [expr {double([$core xMin]) / $dbu}]
    set ::anchor::core_y0 [expr {double([$core yMin]) / $dbu}]
    set ::anchor::core_x1 [expr {double([$core xMax]) / $dbu}]
    set ::anchor::core_y1 [expr {double([$core yMax]) / $dbu}]

    foreach bank {0 1} {
        lassign [anchor_box "^u_sram_l\[0-9\]_b${bank}\[./\]"] x0 y0 x1 y1
        set ::anchor::column${bank}_x0 $x0
        set ::anchor::column${bank}_x1 $x1
    }
    foreach row {0 1 2 3} {
        lassign [anchor_box "^u_sram_l${row}_b\[0-9\]\[./\]"] x0 y0 x1 y1
        set ::anchor::row${row}_y0 $y0
        set ::anchor::row${row}_y1 $y1
        lassign [anchor_box "^u_engine${row}\$"] x0 y0 x1 y1
        set ::anchor::lane${row}_y [expr {($y0 + $y1) / 2.0}]
    }
    lassign [anchor_box {^u_engine[0-9]$}] x0 y0 x1 y1
    set ::anchor::engine_x0 $x0
    set ::anchor::engine_x1 $x1

    namespace eval ::anchor {
        set gap_x    [expr {($column0_x1 + $column1_x0) / 2.0}]
        set loader_x [expr {($column1_x1 + $engine_x0) / 2.0}]
        set engine_x [expr {($engine_x0 + $engine_x1) / 2.0}]
        set east_x   [expr {($engine_x1 + $core_x1) / 2.0}]
        set south_y  [expr {($row0_y1 + $row1_y0) / 2.0}]
        set middle_y [expr {($row1_y1 + $row2_y0) / 2.0}]
        set north_y  [expr {($row2_y1 + $row3_y0) / 2.0}]
    }
}

# A point of the settings, each coordinate a number or an expression of the anchors.
proc anchor_point {x y} {
    if {[string is double -strict $x] && [string is double -strict $y]} {
        return [list $x $y]
    }
    if {![namespace exists ::anchor]} {
        top_anchors
    }
    return [list [namespace eval ::anchor [list expr $x]] [namespace eval ::anchor [list expr $y]]]
}
