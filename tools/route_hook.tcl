# WIRING FAULTS
# The router's wiring check prints a line for each fault, its kind first and the net's name
# second (Loop net9341 met1 (400.89, 1099.73)), and returns the count. The names are taken from
# those lines, and a count that the lines do not account for stops the stage.
proc wiring_fault_nets {block} {
    utl::redirectStringBegin
    set count [check_wiring -verbose]
    set text [utl::redirectStringEnd]
    set nets {}
    set lines 0
    foreach line [split $text \n] {
        if {[string match {\[*} $line] || [llength $line] < 2} continue
        set name [lindex $line 1]
        if {[$block findNet $name] eq "NULL"} {
            error "wiring check line names no net of the block: $line"
        }
        incr lines
        lappend nets $name
    }
    if {$lines != $count} {
        error "the wiring check counts $count faults, but $lines lines name a net"
    }
    return [lsort -unique $nets]
}
