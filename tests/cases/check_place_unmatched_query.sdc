# A misspelled port in a load constraint, read after the mode's constraints. The quiet query
# returns nothing, so the load is never set.
set_load 0.020 [get_ports -quiet status_overflw]
