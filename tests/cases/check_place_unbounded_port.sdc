# The output delay of status_busy is taken off after the mode's constraints, and no
# set_max_delay bounds the port in its place.
unset_output_delay -clock pix_clk [get_ports status_busy]
