# A hand-off SDC that misspells a port in a budget and still reads a file of the repository.
create_clock -name pix_clk -period 12.5 [get_ports pix_clk]
set_input_delay -clock pix_clk -max 7.9789 [get_ports seq_tile_strt]
set_input_delay -clock pix_clk -min 1.7904 [get_ports seq_tile_strt]
source constraints/layer_engine.func.sdc
set_propagated_clock [all_clocks]
