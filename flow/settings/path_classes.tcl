# Path classes of the top that its 100 MHz slack has depended on, each as a name, the start
# pins or ports and the end pins or ports (* for any). The placement report and the routed class
# report (scripts/path_classes.tcl) give the worst setup path of each.
set path_classes {
    strobe_cone       {strobe_tile strobe_line}        {u_tile_sequencer.*/D}
    read_data         {u_collar_*.dout1_q*/CLK}        {u_loader*/D}
    load_start        {u_tile_sequencer.ld_start*/CLK} {u_loader*/D}
    load_abort        {u_tile_sequencer.ld_abort*/CLK} {u_loader*/D}
    pixel_reset       {u_pix_reset_sync.*/CLK}         {*}
    bist_active       {u_bist_ctrl.active_q*/CLK}      {*}
    bist_data         {u_bist_ctrl.data_q*/CLK}        {*}
    scan_out          {*}                              {scan_out*}
}

# Pins of a pattern, else ports.
proc class_pins {pattern} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $pattern]
    }
    return $pins
}

# The worst setup path end of a class, or "" where the class has no path in the mode.
proc class_worst_end {from to} {
    set options {}
    if {$from ne "*"} {
        lappend options -from [class_pins $from]
    }
    if {$to ne "*"} {
        lappend options -to [class_pins $to]
    }
    set worst ""
    foreach end [find_timing_paths {*}$options -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}
