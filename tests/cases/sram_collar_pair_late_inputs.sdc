source tests/cases/sram_collar_pair.sdc

# LATE HOST REQUEST BUS
# The request bus arrives 18.3 ns into the 20 ns hclk period, which leaves the SRAM's port 0
# input pins less than the 0.5 ns margin.
set_input_delay -clock hclk -max 18.3 $host_inputs
