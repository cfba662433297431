set sdc_mode func
source constraints/cqi_engine.sdc

# Synthesis aims 40 ps short of the core period, which placement and the tree
# take back in wires, scan flops and clock skew.
set_clock_uncertainty -setup 60 [get_clocks clk]

# PORT BUDGETS
# The core ports' budgets count from the mean clock arrival at the port
# registers once the tree is built. Synthesis has no tree and would take its
# estimate of the tree's depth off every output, so the same budgets are given
# here against a virtual clock of the core period, timed from the registers.
create_clock -name clk_ports -period $clk_period
set_clock_uncertainty -setup 60 [get_clocks clk_ports]
set_input_delay -clock clk_ports -max 270 $chan_inputs
set_output_delay -clock clk_ports -max 270 [get_ports s_chan_tready]
set_output_delay -clock clk_ports -max 340 $report_outputs
set_input_delay -clock clk_ports -max 340 [get_ports m_rpt_tready]
set_input_delay -clock clk_ports -max $scan_budget $core_scan_in
set_output_delay -clock clk_ports -max $scan_budget $core_scan_out
