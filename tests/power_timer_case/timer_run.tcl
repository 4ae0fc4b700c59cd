# SETTINGS
# WAY is signoff (no clock, activity set by the activity file's own loop) or clocked (the mode's
# clock propagated, activity set pin by pin, as the release 1.2 split did).
namespace eval ::so {}
set way      $::env(WAY)
set case_dir $::env(CASE_DIR)

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(CELL_LIB)
read_verilog $case_dir/case.v
link_design power_timer_case
read_spef $case_dir/case.spef

# CONSTRAINTS AND ACTIVITY
if {$way eq "signoff"} {
    source $case_dir/ports.sdc
    source $::env(ACTIVITY)
} elseif {$way eq "clocked"} {
    read_sdc $case_dir/case.sdc
    set_propagated_clock [all_clocks]
    set channel [open $::env(ACTIVITY) r]
    foreach line [split [read $channel] \n] {
        if {[string match "set *" $line]} {
            eval $line
        }
    }
    close $channel
    set seconds_per_unit [sta::time_ui_sta 1.0]
    foreach pin [get_pins -hierarchical *] {
        set name [string map {/ .} [get_full_name $pin]]
        if {![info exists ::so::activity($name)]} continue
        lassign $::so::activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * $seconds_per_unit}] -duty $duty
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name eq "clk" || ![info exists ::so::activity($name)]} continue
        lassign $::so::activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * $seconds_per_unit}] -duty $duty
    }
} else {
    puts "timer_case: ERROR unknown WAY $way"
    exit 2
}

# REPORT
puts "timer_case: $way clocks [llength [all_clocks]]"
foreach name {u_root/X u_gate/CLK u_gate/GCLK u_leaf/X u_gated_flop0/CLK u_gated_flop2/CLK u_free_flop/CLK} {
    lassign [get_property [get_pins $name] activity] density duty origin
    puts [format "timer_case: %s pin %s %.6g %.6g %s" $way $name $density $duty $origin]
}
foreach instance [get_cells *] {
    lassign [sta::instance_power $instance [sta::cmd_scene]] internal switching leakage
    puts [format "timer_case: %s power %s %.6g %.6g %.6g" $way [get_full_name $instance] \
        [expr {$internal * 1e6}] [expr {$switching * 1e6}] [expr {$leakage * 1e6}]]
}
