source flow/common.tcl
read_stage_corners balance
set ::clock_tree_built 1
read_mode_constraints $main_mode
set block [ord::get_db_block]
set failures 0
file mkdir $build_dir/reports

proc fail {text} {
    puts "finish: FAIL $text"
    incr ::failures
}

source flow/metal_holes.tcl

# FILL
filler_placement $fill_cells
global_connect

# CHECKS
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/placement.rpt} message]} {
    fail "check_placement: $message"
}
set drc_report $build_dir/reports/final_drc.rpt
drt::check_drc -output_file $drc_report
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $channel
} else {
    fail "the router's check wrote no report"
}
if {$markers > 0} {
    fail "$markers router DRC markers, see $drc_report"
}
set antennas [check_antennas -report_file $build_dir/reports/final_antenna.rpt]
if {$antennas > 0} {
    fail "$antennas antenna violations"
}
set wiring [wiring_fault_count]
if {$wiring > 0} {
    fail "the wiring check found $wiring faults"
}
puts "finish: router DRC markers $markers, antenna violations $antennas, wiring faults $wiring"

# SAVE
# Extraction drops the router's patches, so every layout file is written before it.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $netlist_skip_cells $build_dir/final.v

# FINAL TIMING
read_routed_parasitics $build_dir/final
report_timing_summary finish
set report $build_dir/reports/final_timing.txt
report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach scene [sta::scenes] {
    report_clock_skew -scenes [$scene name] -digits 3 >> $report
}
report_design_area

if {$failures > 0} {
    puts "finish: $failures checks failed"
    exit 1
}
