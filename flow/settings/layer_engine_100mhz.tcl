# FLOORPLAN
# The 100 MHz grade starts from the release outline. Spare cells and the larger repeaters of the
# shorter period may grow it, in height first (specification, section Speed grades).
set core_width       617.32                   ;# um, 1,342 sites
set core_height      476.00                   ;# um, 175 rows
