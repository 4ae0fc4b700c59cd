read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)

# Macros and partitions of the level, which the DEF places by name.
foreach macro_lef [split [string trim $::env(MACRO_LEFS)]] {
    if {$macro_lef ne ""} {
        read_lef $macro_lef
    }
}

read_def $::env(LAYOUT_DEF)
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(LAYOUT_IMAGE)
