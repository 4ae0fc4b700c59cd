set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master [$db findMaster $tie_cell]

# MASTERS
set spare_masters {}
foreach kind $spare_kinds {
    set master [$db findMaster $kind]
    if {$master eq "NULL"} {
        error "spares: no master $kind"
    }
    lappend spare_masters $master
}

# CLUSTERS
# Each cluster is laid out in two rows around its planned point and left for the legalizer of
# the next stage to settle. Every input is tied low through the cluster's own tie cell, so a
# spare flop sits in reset with its clock held.
set spare_count 0
set spare_area  0.0
source flow/anchors.tcl
dict for {cluster point} $spare_clusters {
    lassign [anchor_point {*}$point] x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]

    set tie [odb::dbInst_create $block $tie_master $spare_prefix${cluster}_tie]
    set low [odb::dbNet_create $block $spare_prefix${cluster}_low]
    [$tie findITerm LO] connect $low
    $tie setDoNotTouch 1
    set cells [list $tie]

    foreach master $spare_masters {
        set kind [regsub {^.*__} [$master getName] {}]
        set inst [odb::dbInst_create $block $master $spare_prefix${cluster}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        # The tree builder stops on a dont_touch flop, so spare flops stay free.
        if {![$master isSequential]} {
            $inst setDoNotTouch 1
        }
        lappend cells $inst
    }

    set rows {{} {}}
    set widths {0 0}
    foreach cell $cells {
        set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
        lset rows $row [concat [lindex $rows $row] [list $cell]]
        lset widths $row [expr {[lindex $widths $row] + [[$cell getMaster] getWidth]}]
    }
    foreach row {0 1} {
        set cursor [expr {$x - [lindex $widths $row] / 2}]
        foreach cell [lindex $rows $row] {
            $cell setLocation $cursor [expr {$y + ($row - 1) * $row_step}]
            $cell setPlacementStatus PLACED
            incr cursor [[$cell getMaster] getWidth]
            set spare_area [expr {$spare_area + double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight] / ($dbu * $dbu)}]
            incr spare_count
        }
    }
    puts [format "spares: cluster %s, %d cells at %.2f %.2f" $cluster [llength $cells] \
              [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
global_connect
puts [format "spares: %d cells in %d clusters, %.1f um2" $spare_count [dict size $spare_clusters] $spare_area]
