export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export MACRO_HALO = 10
export SCAN_CHAINS = smp_clk 15 reg_clk 1
