# SUPPLY NETS
foreach {net_name kind} [list $power_net POWER $ground_net GROUND] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    $net setSpecial
    $net setSigType $kind
}
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
global_connect

# CORE GRID
# Row rails on met1, straps on met4 that double as the block's supply pins.
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core_grid -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $power_pin_layer -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers [list met1 $power_pin_layer]
pdngen
