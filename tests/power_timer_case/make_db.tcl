read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_verilog $::env(CASE_DIR)/case.v
link_design power_timer_case
write_db $::env(CASE_DB)
