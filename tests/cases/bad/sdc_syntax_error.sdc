# div mode with an unbalanced brace
create_clock -name core_clk -period 580 [get_ports clk]
set_input_delay -clock core_clk 100 [get_ports {cmd_valid]
