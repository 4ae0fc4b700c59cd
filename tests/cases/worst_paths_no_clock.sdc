# A bound on the coverage outputs with no clock defined: setup paths remain, but no register
# is clocked, so no hold path is timed.
set_max_delay 2.0 -to [get_ports {cov_bits[*]}]
