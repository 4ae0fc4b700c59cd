proc give_up {text} {
    puts "what_if_locations: ERROR $text"
    exit 2
}

if {[catch {
    set database $::env(LOCATIONS_DB)
    set output   $::env(LOCATIONS_FILE)
    if {![file isfile $database]} {
        give_up "missing input $database"
    }
    read_db $database
    set block [ord::get_db_block]
    set unit [expr {double([$block getDefUnits])}]
    set channel [open $output w]

    # Boxes in um.
    proc box {shape} {
        return [format "%.3f %.3f %.3f %.3f" [expr {[$shape xMin] / $::unit}] [expr {[$shape yMin] / $::unit}] \
            [expr {[$shape xMax] / $::unit}] [expr {[$shape yMax] / $::unit}]]
    }

    puts $channel "die [box [$block getDieArea]]"

    # CELLS AND BLOCK PINS
    # Fill, tap and decap cells carry no signal and are left out.
    set cells 0
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        set master_name [$master getName]
        if {[regexp {__(fill|tap|decap|tapvpwrvgnd)} $master_name]} continue
        set name [string map {\\ ""} [$instance getName]]
        puts $channel "cell $name [$instance getOrient] [box [$instance getBBox]]"
        incr cells
        if {[$master isBlock]} {
            foreach terminal [$instance getITerms] {
                set shape [$terminal getBBox]
                puts $channel "pin $name/[[$terminal getMTerm] getName] [box $shape]"
            }
        }
    }

    # PORTS
    foreach terminal [$block getBTerms] {
        puts $channel "port [$terminal getName] [box [$terminal getBBox]]"
    }
    close $channel
    puts "what_if_locations: $cells cells of $database written to $output"
} message]} {
    give_up $message
}
