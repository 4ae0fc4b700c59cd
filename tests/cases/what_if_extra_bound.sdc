# A bound of one pixel period added to the functional constraints after the generator's rule
# table was written. Appended to a copy of the mode's file, it must stop the generator.
set_max_delay 12.5 -from [get_ports strobe_line] -to [get_ports region_valid]
