# SETTINGS FROM THE MAKEFILE
set top        $env(DESIGN_TOP)
set file_list  $env(RTL_FILE_LIST)
set sdc_file   $env(SYNTH_SDC)
set netlist    $env(SYNTH_NETLIST)
set report_dir $env(SYNTH_REPORTS)

set_thread_count $env(THREADS)

# LIBRARIES
# The slow corner comes first because the first Liberty file sets the units.
read_liberty $env(LIB_SLOW)
foreach macro_lib $env(MACRO_LIBS) {
    read_liberty $macro_lib
}
read_lef -tech $env(TECH_LEF)
read_lef -library $env(CELL_LEF)

# CELL CHOICE
# Only flops with a scan twin are allowed, so the layout can swap every register for its scan cell.
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfrtn_*
    sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__edfxtp_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
}
set_dont_use $dont_use
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# REGISTERS
# Registers keep their names and polarity, so the sign-off rtl check and the equivalence check pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set rtl_files {}
set channel [open $file_list r]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend rtl_files $line
}
close $channel
foreach box $env(BLACK_BOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$rtl_files
set_reset_inputs $env(RESET_PORTS)

# HIERARCHY
# Kept modules are written flat with their path in every cell name, so layout scripts can find a module's cells.
foreach module $env(KEEP_MODULES) {
    set_keep_hierarchy $module
}

# CONSTRAINTS
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $sdc_file

# BUILD
synthesize -effort high

file mkdir $report_dir
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_checks -path_count 10 > $report_dir/synth_paths.txt
write_netlist -flat -paths $netlist
