# SCAN CELL MAP
set db    [ord::get_db]
set block [ord::get_db_block]
set scan_twin [dict create]
foreach {plain scan} $scan_cell_map {
    dict set scan_twin $plain $scan
}

set enable_bterm [$block findBTerm $scan_enable_port]
if {$enable_bterm eq "NULL"} {
    error "scan_swap: port $scan_enable_port not found"
}
set enable_net [$enable_bterm getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_bterm connect $enable_net
}

# SWAP
# A scan cell has two more pins than its twin, so each flop is rebuilt under its own name with
# the same connections. The scan input loops back from the flop's own output until the chains
# are stitched, which keeps every pin driven without pulling cells together.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $name -> base size] || ![dict exists $scan_twin $base]} continue
    set scan_master [$db findMaster [dict get $scan_twin $base]_$size]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan cell for $name"
    }
    set inst_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${inst_name}_scan_swap"]
    set region_group [$inst getGroup]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan_inst findITerm $pin] connect $net
    }
    set q_net [[$scan_inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "${inst_name}_q"]
        [$scan_inst findITerm Q] connect $q_net
    }
    [$scan_inst findITerm SCD] connect $q_net
    [$scan_inst findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $inst_name
    if {$region_group ne "NULL"} {
        $region_group addInst $scan_inst
    }
    incr swapped
}
global_connect
puts "scan_swap: $swapped flops replaced by scan cells"
