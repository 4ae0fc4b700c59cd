# A clock path slew limit that no tree on the kit's cells can meet, read after the mode's
# constraints.
set_max_transition -clock_path 0.02 [all_clocks]
