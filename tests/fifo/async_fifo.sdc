# Crossing FIFO alone, at the block's link and pixel clock periods
create_clock -name write_clk -period 12.345 [get_ports write_clk]
create_clock -name read_clk -period 12.886 [get_ports read_clk]
set_clock_groups -asynchronous -group write_clk -group read_clk

set_input_delay -clock write_clk 2.0 [get_ports {write_valid write_data*}]
set_input_delay -clock read_clk 2.0 [get_ports {read_clear read_enable}]
set_output_delay -clock write_clk 2.0 [get_ports full]
set_output_delay -clock read_clk 2.0 [get_ports {read_valid read_data* empty}]
