# A 2 ns bound on the coverage outputs, read after the mode's constraints, which no path from
# the output registers can meet behind the 6 ns output budget.
set_max_delay 2.0 -to [get_ports {cov_bits[*]}]
