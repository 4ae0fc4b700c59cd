source tests/cases/sram_collar_pair.sdc

# UNTIMED ADDRESS PIN
# A false path leaves one switching address pin of port 0 without a setup check, which the
# check must report rather than skip as a pin held constant.
set_false_path -to [get_pins {u_sram.u_macro/addr0[0]}]
