# METAL HOLES
# The router does not know the kit's minimum hole area on met4 (rule m4.7, 0.2 um2), and a clock
# net of the 100 MHz top once closed a loop of its own wire around 0.18 um2. Each signal net
# with met4 wire at such a hole is routed again, and the layout is checked once more.
set dbu [$block getDbUnitsPerMicron]

proc metal_holes {} {
    set def_file $::build_dir/metal_holes.def
    write_def $def_file
    set lefs [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] $::env(MACRO_LEFS)]
    set command [list $::env(PYTHON_EXE) flow/metal_holes.py --tech $::env(PLATFORM_DIR)/sky130hd.lyt \
        --layer met4 --gds-layer 71/20 --max-area $::metal_hole_min_area]
    foreach lef $lefs {
        lappend command --lef $lef
    }
    if {[catch {exec {*}$command $def_file} output]} {
        error "metal holes: the check could not run: $output"
    }
    file delete $def_file
    set holes {}
    foreach line [split $output \n] {
        if {[regexp {^hole (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> x0 y0 x1 y1 area]} {
            lappend holes [list $x0 $y0 $x1 $y1 $area]
        } elseif {![regexp {^metal_holes: \d+ holes} $line]} {
            error "metal holes: unparsed line: $line"
        }
    }
    return $holes
}

# Signal nets with met4 wire that touches a hole's box.
proc nets_at_hole {hole} {
    lassign $hole x0 y0 x1 y1
    set x0 [expr {round($x0 * $::dbu)}]
    set y0 [expr {round($y0 * $::dbu)}]
    set x1 [expr {round($x1 * $::dbu)}]
    set y1 [expr {round($y1 * $::dbu)}]
    set nets {}
    set shape [odb::dbShape]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [$shape getTechLayer] eq "NULL"} continue
            if {[[$shape getTechLayer] getName] ne "met4"} continue
            if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

set holes [metal_holes]
if {[llength $holes] > 0} {
    set nets {}
    foreach hole $holes {
        puts "metal_holes: hole of [lindex $hole 4] um2 at [lrange $hole 0 1]"
        lappend nets {*}[nets_at_hole $hole]
    }
    set nets [lsort -unique $nets]
    if {[llength $nets] == 0} {
        error "metal holes: no signal net lies at the holes"
    }
    global_route -start_incremental
    foreach net $nets {
        puts "metal_holes: [$net getName] routed again"
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $build_dir/reports/metal_holes_drc.rpt
    set holes [metal_holes]
    if {[llength $holes] > 0} {
        error "metal holes: [llength $holes] holes remain after routing their nets again"
    }
}
puts "metal_holes: no hole under $metal_hole_min_area um2 on met4"
