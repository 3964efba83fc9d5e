create_clock -name core_clk -period 941 [get_ports core_clk]
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_clk_div/QN]
