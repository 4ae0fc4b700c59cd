# A mode that holds the pixel clock port, read after the functional constraints, so the clock
# still has its tree but reaches no register.
set_case_analysis 0 [get_ports pix_clk]
