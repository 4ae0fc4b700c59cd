read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_def $::env(LAYOUT_DEF)
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(LAYOUT_IMAGE)
