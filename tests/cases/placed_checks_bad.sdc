create_clock -name smp_clk -period 12.2189 [get_ports smp_clk]
set_input_delay 6.0 -clock smp_clk [get_ports trk_sample_strobe]
