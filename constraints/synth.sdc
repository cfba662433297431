set sdc_mode func
source constraints/cqi_engine.sdc

# Synthesis aims 40 ps short of the core period, which placement and the tree
# take back in wires, scan flops and clock skew.
set_clock_uncertainty -setup 60 [get_clocks clk]
