# the clocks alone, and an input delay on a port that the design lacks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ts_clk -period 3200 [get_ports ts_clk]
set_input_delay 530 -clock core_clk [get_ports hdr_valid_n]
