# The pixel clock removed, so that every register of the partition is left without a clock.
delete_clock [get_clocks pix_clk]
