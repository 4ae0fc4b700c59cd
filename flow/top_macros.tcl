set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc dbu {microns} {
    return [expr {int(round($microns * $::dbu))}]
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Rounds a database-unit value up to a multiple of grid, counted from origin.
proc snap_up {value grid {origin 0}} {
    return [expr {$origin + (($value - $origin + $grid - 1) / $grid) * $grid}]
}

# MACROS BY MASTER AND NAME
set srams   [dict create]
set engines [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
        if {![regexp $sram_pattern [$inst getName] -> layer bank]} {
            error "SRAM [$inst getName] does not match $sram_pattern"
        }
        dict set srams "$layer $bank" $inst
    } elseif {$master eq $engine_master} {
        if {![regexp $engine_pattern [$inst getName] -> layer]} {
            error "partition [$inst getName] does not match $engine_pattern"
        }
        dict set engines $layer $inst
    }
}
if {[dict size $srams] != 8 || [dict size $engines] != 4} {
    error "expected 8 SRAMs and 4 partitions, found [dict size $srams] and [dict size $engines]"
}

set sram_w   [[$db findMaster $sram_master] getWidth]
set sram_h   [[$db findMaster $sram_master] getHeight]
set engine_w [[$db findMaster $engine_master] getWidth]
set engine_h [[$db findMaster $engine_master] getHeight]

set site NULL
foreach lib [$db getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
if {$site eq "NULL"} {
    error "site $site_name not found"
}
set site_step [$site getWidth]
set row_step  [$site getHeight]

# Macro x positions keep to two sites, the met4 track pitch, so partition and SRAM pins keep
# the same offset to the top's tracks wherever the outline moves.
set x_grid [expr {2 * $site_step}]

# OUTLINE, WEST TO EAST
set margin_x     [snap_up [dbu $core_margin] $x_grid]
set margin_y     [snap_up [dbu $core_margin] $row_step]
set core_x0      $margin_x
set core_y0      $margin_y
set column_x(0)  [snap_up [expr {$core_x0 + [dbu $west_strip_width]}] $x_grid]
set column_x(1)  [snap_up [expr {$column_x(0) + $sram_w + [dbu $inner_gap_width]}] $x_grid]
set engine_x     [snap_up [expr {$column_x(1) + $sram_w + [dbu $loader_channel_width]}] $x_grid]
set core_x1      [snap_up [expr {$engine_x + $engine_w + [dbu $east_strip_width]}] $site_step $core_x0]

# SRAM ROWS, SOUTH TO NORTH
# Each row starts at its channel's minimum and moves north until the top edge lies between
# the two offsets above a gcell edge. Heights are in database units from the die origin, which
# is where the router's gcells start.
set gcell     [dbu $gcell_pitch]
lassign [lmap offset $sram_top_above_gcell {dbu $offset}] top_low top_high
set channels  [list [dbu $port0_channel_height] [dbu $port1_channel_height] \
                    [dbu $port0_middle_height] [dbu $port1_channel_height] [dbu $port0_channel_height]]
set cursor    [expr {$core_y0 + [lindex $channels 0]}]
for {set row 0} {$row < 4} {incr row} {
    set top    [expr {$cursor + $sram_h}]
    set offset [expr {$top % $gcell}]
    if {$offset < $top_low} {
        incr top [expr {$top_low - $offset}]
    } elseif {$offset > $top_high} {
        incr top [expr {$gcell - $offset + $top_low}]
    }
    set row_y($row) [expr {$top - $sram_h}]
    set cursor [expr {$top + [lindex $channels [expr {$row + 1}]]}]
}
set sram_stack [expr {$cursor - $core_y0}]

# ENGINE COLUMN
# Partition channels are whole rows. A stack shorter than the core is centred, and the core
# grows where that would leave fewer rows than a tap needs at either end.
set engine_gap   [snap_up [dbu $engine_channel_height] $row_step]
if {$engine_gap > [dbu $engine_channel_max]} {
    error "partition channel of [microns $engine_gap] um is over $engine_channel_max um"
}
set engine_stack [expr {4 * $engine_h + 3 * $engine_gap}]
set core_height  [snap_up [expr {max($sram_stack, $engine_stack)}] $row_step]
set end_rows     [expr {(($core_height - $engine_stack) / 2 / $row_step) * $row_step}]
set end_min      [snap_up [expr {[dbu $tap_row_min] + [dbu [lindex $macro_halo 1]]}] $row_step]
if {$core_height > $engine_stack && $end_rows < $end_min} {
    set end_rows $end_min
    set core_height [expr {max($core_height, $engine_stack + 2 * $end_min)}]
}
set core_y1 [expr {$core_y0 + $core_height}]

# Spare height goes to the port 0 channel between rows 1 and 2, which serves four collars
# where the outer ones serve two. It moves rows 2 and 3 in whole gcells, so the top edges keep
# their offset.
set spare [expr {(($core_height - $sram_stack) / $gcell) * $gcell}]
for {set row 2} {$row < 4} {incr row} {
    incr row_y($row) $spare
}

# DIE AND ROWS
set die_right [expr {$core_x1 + $margin_x}]
set die_top   [expr {$core_y1 + $margin_y}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [microns $die_right] [microns $die_top]] \
    -core_area [list [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]]
puts [format "top_macros: die %.2f x %.2f um, core %.2f x %.2f um" \
          [microns $die_right] [microns $die_top] [microns [expr {$core_x1 - $core_x0}]] [microns $core_height]]

# SRAM PLACEMENT
# Row r holds layer r's pair, bank 0 in the west column. Mirrored rows face port 1 pins across
# the channels between rows 0 and 1 and rows 2 and 3, and port 0 pins across the others.
dict for {key inst} $srams {
    lassign $key layer bank
    place_macro -macro_name [$inst getName] -exact \
        -location [list [microns $column_x($bank)] [microns $row_y($layer)]] \
        -orientation [lindex $sram_row_orientations $layer]
    $inst setPlacementStatus FIRM
}

# PARTITION PLACEMENT
dict for {layer inst} $engines {
    set y [expr {$core_y0 + $end_rows + $layer * ($engine_h + $engine_gap)}]
    place_macro -macro_name [$inst getName] -exact \
        -location [list [microns $engine_x] [microns $y]] -orientation R0
    $inst setPlacementStatus FIRM
    set lane_offset [expr {($row_y($layer) + $sram_h / 2) - ($y + $engine_h / 2)}]
    puts [format "top_macros: %s at %.2f %.2f, %.2f um off its SRAM row's centre" \
              [$inst getName] [microns $engine_x] [microns $y] [microns $lane_offset]]
}

# CHANNELS
set edges [list $core_y0]
for {set row 0} {$row < 4} {incr row} {
    lappend edges $row_y($row) [expr {$row_y($row) + $sram_h}]
}
lappend edges $core_y1
set channel_text {}
for {set index 0} {$index < 5} {incr index} {
    lappend channel_text [format %.2f [microns [expr {[lindex $edges [expr {2 * $index + 1}]] - [lindex $edges [expr {2 * $index}]]}]]]
}
puts "top_macros: SRAM channels south to north [join $channel_text {, }] um"
puts [format "top_macros: inner gap %.2f um, loader channel %.2f um, partition channels %.2f um, stack ends %.2f um" \
          [microns [expr {$column_x(1) - $column_x(0) - $sram_w}]] \
          [microns [expr {$engine_x - $column_x(1) - $sram_w}]] [microns $engine_gap] [microns $end_rows]]

# HALOS
lassign [lmap value $macro_halo {dbu $value}] halo_x halo_y
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] \
    -row_min_width $tap_row_min

# CHANNEL MOUTHS
# Soft blockages cover each SRAM channel's two open ends and the rows just outside them, so
# the wires that leave the channel have free tracks on met1 and met3.
set block_x0  [expr {$column_x(0) - [dbu $collar_side_width]}]
set block_x1  [expr {$column_x(1) + $sram_w + [dbu $collar_side_width]}]
set mouth     [dbu $channel_mouth_depth]
for {set index 0} {$index < 5} {incr index} {
    set low  [lindex $edges [expr {2 * $index}]]
    set high [lindex $edges [expr {2 * $index + 1}]]
    if {$index > 0} {
        incr low $halo_y
    }
    if {$index < 4} {
        incr high [expr {-$halo_y}]
    }
    create_blockage -soft -region [list [microns $block_x0] [microns $low] \
                                        [microns [expr {$column_x(0) + $mouth}]] [microns $high]]
    create_blockage -soft -region [list [microns [expr {$column_x(1) + $sram_w - $mouth}]] [microns $low] \
                                        [microns $block_x1] [microns $high]]
}

# PARTITION CHANNELS
# The channels between partitions carry the wires from the west half to the east strip, such as
# the region table. Left open, the placer filled the middle one with crossing logic and global
# routing overflowed there. Soft blockages keep the placer out, and the taps in their rows stay
# legal.
for {set layer 0} {$layer < 3} {incr layer} {
    set low  [expr {$core_y0 + $end_rows + $layer * ($engine_h + $engine_gap) + $engine_h}]
    set high [expr {$low + $engine_gap}]
    create_blockage -soft -region [list [microns [expr {$engine_x - $halo_x}]] [microns $low] \
                                  [microns [expr {$engine_x + $engine_w + $halo_x}]] [microns $high]]
}

# COLLAR REGIONS
# A collar's cells stay in its macro's half of each neighbouring channel, the half of the inner
# gap beside it, and a strip outside the block along its outer edge, where the port 0 side
# pins of the west column and the port 1 side pins of the east column lie. The mouths stay
# out. These regions hold only the first global placement.
proc add_box {region x0 y0 x1 y1} {
    if {$x1 > $x0 && $y1 > $y0} {
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
}

set gap_middle [expr {($column_x(0) + $sram_w + $column_x(1)) / 2}]
set members    [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_collar_l([0-9])_b([0-9])[./]} [$inst getName] -> layer bank]} {
        dict lappend members "collar $layer $bank" $inst
    } elseif {[regexp {^u_loader([0-9])[./]} [$inst getName] -> layer]} {
        dict lappend members "loader $layer" $inst
    }
}

dict for {key inst} $srams {
    lassign $key layer bank
    set x0 $column_x($bank)
    set x1 [expr {$x0 + $sram_w}]
    set y0 $row_y($layer)
    set y1 [expr {$y0 + $sram_h}]
    set below [expr {$layer == 0 ? $core_y0 : ($row_y([expr {$layer - 1}]) + $sram_h + $y0) / 2}]
    set above [expr {$layer == 3 ? $core_y1 : ($y1 + $row_y([expr {$layer + 1}])) / 2}]
    if {$bank == 0} {
        set inner_x0 [expr {$x0 + $mouth}]
        set inner_x1 $gap_middle
        set side_x0  [expr {$x0 - [dbu $collar_side_width]}]
        set side_x1  [expr {$x0 - $halo_x}]
        set gap_x0   [expr {$x1 + $halo_x}]
        set gap_x1   $gap_middle
    } else {
        set inner_x0 $gap_middle
        set inner_x1 [expr {$x1 - $mouth}]
        set side_x0  [expr {$x1 + $halo_x}]
        set side_x1  [expr {$x1 + [dbu $collar_side_width]}]
        set gap_x0   $gap_middle
        set gap_x1   [expr {$x0 - $halo_x}]
    }
    set region [odb::dbRegion_create $block "collar_l${layer}_b${bank}"]
    $region setRegionType INCLUSIVE
    add_box $region $inner_x0 $below $inner_x1 [expr {$y0 - $halo_y}]
    add_box $region $inner_x0 [expr {$y1 + $halo_y}] $inner_x1 $above
    add_box $region $gap_x0 [expr {$y0 - $halo_y}] $gap_x1 [expr {$y1 + $halo_y}]
    add_box $region $side_x0 $y0 $side_x1 $y1
    set cells [expr {[dict exists $members "collar $layer $bank"] ? [dict get $members "collar $layer $bank"] : {}}]
    set group [odb::dbGroup_create $region "collar_l${layer}_b${bank}"]
    foreach cell $cells {
        $group addInst $cell
    }
    puts "top_macros: collar of layer $layer bank $bank, [llength $cells] cells"
}

# WEST STRIP REGION
# The host side, the crossings, the sequencer and the BIST controller stay in the west strip for
# the first placement. Left free, they settled in the port 0 channel between rows 1 and 2, whose
# tracks the host request and read data buses need.
set region [odb::dbRegion_create $block "west_strip"]
$region setRegionType INCLUSIVE
add_box $region $core_x0 $core_y0 [expr {$column_x(0) - [dbu $collar_side_width]}] $core_y1
set group [odb::dbGroup_create $region "west_strip"]
set west_count 0
foreach inst [$block getInsts] {
    foreach pattern $west_strip_cells {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr west_count
            break
        }
    }
}
puts "top_macros: west strip, $west_count cells"

# LOADER REGIONS
# Each loader sits in the loader channel beside its own lane, east of the collar strip.
for {set layer 0} {$layer < 4} {incr layer} {
    set below [expr {$layer == 0 ? $core_y0 : ($row_y([expr {$layer - 1}]) + $sram_h + $row_y($layer)) / 2}]
    set above [expr {$layer == 3 ? $core_y1 : ($row_y($layer) + $sram_h + $row_y([expr {$layer + 1}])) / 2}]
    set region [odb::dbRegion_create $block "loader_$layer"]
    $region setRegionType INCLUSIVE
    add_box $region [expr {$column_x(1) + $sram_w + [dbu $collar_side_width]}] $below \
        [expr {$engine_x - $halo_x}] $above
    set cells [expr {[dict exists $members "loader $layer"] ? [dict get $members "loader $layer"] : {}}]
    set group [odb::dbGroup_create $region "loader_$layer"]
    foreach cell $cells {
        $group addInst $cell
    }
    puts "top_macros: loader of layer $layer, [llength $cells] cells"
}
