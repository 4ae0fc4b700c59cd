# SCAN CELLS
set db    [ord::get_db]
set block [ord::get_db_block]
set scan_masters {}
foreach {plain scan} $scan_cell_map {
    lappend scan_masters $scan
}

set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_[0-9]+$} $name -> base] || $base ni $scan_masters} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count == 0} {
    error "scan_stitch: no scan cells found"
}

# CLOCK DOMAINS
# A level with more than one clock names the clock port of each chain, and every scan cell goes
# to a chain of the clock that it takes in test mode. The clock is traced back through buffers,
# gates and muxes to the ports. A cell behind a port 0 clock mux reaches both ports, and test mode
# holds that mux on the first clock listed for it in scan_test_clock_order.
proc net_clock_ports {net depth} {
    if {[dict exists $::net_ports $net]} {
        return [dict get $::net_ports $net]
    }
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend ports [$bterm getName]
        }
    }
    if {$depth > 0} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[regexp {^(.*)_[0-9]+$} $master -> base] && $base in $::scan_masters} continue
            foreach input [$driver getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                if {[string match $::clock_gate_pattern $master] && [[$input getMTerm] getName] ne "CLK"} continue
                lappend ports {*}[net_clock_ports [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    set ports [lsort -unique $ports]
    dict set ::net_ports $net $ports
    return $ports
}

if {![info exists scan_first_chain]} {
    set scan_first_chain 0
}
if {[info exists scan_chain_clocks]} {
    set chain_clocks $scan_chain_clocks
} else {
    set chain_clocks [lrepeat $scan_chain_count {}]
}
if {[llength $chain_clocks] != $scan_chain_count} {
    error "scan_stitch: $scan_chain_count chains but [llength $chain_clocks] chain clocks"
}

set net_ports [dict create]
set domains [dict create]
foreach clock [lsort -unique $chain_clocks] {
    dict set domains $clock {}
}
foreach flop $flops {
    set clock {}
    if {[info exists scan_chain_clocks]} {
        set net [[[lindex $flop 0] findITerm CLK] getNet]
        set reached [expr {$net eq "NULL" ? {} : [net_clock_ports $net 32]}]
        foreach candidate $scan_test_clock_order {
            if {$candidate in $reached} {
                set clock $candidate
                break
            }
        }
        if {$clock eq "" || ![dict exists $domains $clock]} {
            error "scan_stitch: [[lindex $flop 0] getName] takes no chain clock (reaches: $reached)"
        }
    }
    dict lappend domains $clock $flop
}

# ORDER BY LOCATION
# The chains of one clock take equal slices of its flops from south to north. Within a slice the
# chain runs east along its lower half and back west along its upper half, so it starts and ends
# at the west edge next to its ports.
set chains [lrepeat $scan_chain_count {}]
dict for {clock members} $domains {
    set indices [lsearch -all -exact $chain_clocks $clock]
    set count   [llength $indices]
    set total   [llength $members]
    set by_height [lsort -integer -index 2 [lsort -integer -index 1 $members]]
    for {set slot 0} {$slot < $count} {incr slot} {
        set first [expr {$total * $slot / $count}]
        set last  [expr {$total * ($slot + 1) / $count - 1}]
        set slice [lrange $by_height $first $last]
        set half  [expr {[llength $slice] / 2}]
        set outward [lsort -integer -index 1 [lrange $slice 0 [expr {$half - 1}]]]
        set inward  [lsort -integer -decreasing -index 1 [lrange $slice $half end]]
        set order {}
        foreach flop [concat $outward $inward] {
            lappend order [lindex $flop 0]
        }
        lset chains [lindex $indices $slot] $order
    }
    if {$clock ne ""} {
        puts "scan_stitch: $total scan cells on $clock in $count chains"
    }
}

# A chain never ends on the first stage of a synchronizer, since the capture there is not
# repeatable. Such a cell trades places with the one before it.
proc is_sync_first_stage {inst} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set balanced {}
foreach order $chains {
    set length [llength $order]
    for {set back 1} {$back < $length && [is_sync_first_stage [lindex $order end]]} {incr back} {
        set moved [lindex $order end-$back]
        set order [lreplace $order end-$back end-$back [lindex $order end]]
        set order [lreplace $order end end $moved]
    }
    if {[is_sync_first_stage [lindex $order end]]} {
        error "scan_stitch: every cell of a chain is a synchronizer first stage"
    }
    lappend balanced $order
}
set chains $balanced

# PORT NETS
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_q"]
        $q connect $net
    }
    return $net
}

# Removes whatever drives a scan output in the netlist (the tie to 0 and its buffers), and the
# cells that drive nothing else once it is gone.
proc free_output_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        set inputs {}
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
            $input disconnect
        }
        odb::dbInst_destroy $driver
        foreach input_net $inputs {
            if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
                free_output_net $input_net
            }
            if {[llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
                odb::dbNet_destroy $input_net
            }
        }
    }
}

# STITCH
set out_master [$db findMaster $scan_out_buffer]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position cell"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set port [expr {$scan_first_chain + $chain}]
    if {[llength $order] > $scan_max_length} {
        error "scan_stitch: chain $port has [llength $order] cells, over $scan_max_length"
    }
    set previous [port_net "$scan_in_port\[$port\]"]
    set position 0
    foreach inst $order {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst]
        puts $chain_file "$port $position [$inst getName]"
        incr position
    }

    set out_net [port_net "$scan_out_port\[$port\]"]
    free_output_net $out_net
    set out_buffer [odb::dbInst_create $block $out_master "scan_out_buffer_$port"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm X] connect $out_net
    set pin_box [[$block findBTerm "$scan_out_port\[$port\]"] getBBox]
    $out_buffer setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
    $out_buffer setPlacementStatus PLACED
    puts "scan_stitch: chain $port, [llength $order] cells"
}
close $chain_file

# SCAN ENABLE TREE
# Sinks are split in halves across their longer side until each part fits one buffer. The
# buffers then form the sinks of the next level, up to the port.
proc split_by_location {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_by_location [lrange $sorted $half end] $limit]]
}

set enable_net [port_net $scan_enable_port]
set enable_master [$db findMaster $scan_enable_buffer]
set sinks {}
foreach iterm [$enable_net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend sinks [list $iterm $x $y]
}
set tree_level 0
set buffer_count 0
while {[llength $sinks] > $scan_enable_fanout} {
    set next {}
    foreach part [split_by_location $sinks $scan_enable_fanout] {
        set buffer [odb::dbInst_create $block $enable_master "scan_enable_buffer_${tree_level}_$buffer_count"]
        set net [odb::dbNet_create $block "scan_enable_${tree_level}_$buffer_count"]
        set sum_x 0
        set sum_y 0
        foreach sink $part {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $enable_net
        set x [expr {$sum_x / [llength $part]}]
        set y [expr {$sum_y / [llength $part]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr buffer_count
    }
    set sinks $next
    incr tree_level
}
global_connect
puts "scan_stitch: scan_en tree of $buffer_count buffers in $tree_level levels"
