# The mode comes from the file that sources this one: func, shift or flow.
# flow is func with test_mode and scan_en left free, so that shift paths get hold repair.

# CLOCKS
set clk_period  [dict get {func 625 flow 625 shift 5000} $sdc_mode]
set pclk_period [dict get {func 10000 flow 10000 shift 5000} $sdc_mode]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
if {$sdc_mode eq "func"} {
    # Functional operation holds both test inputs low.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "shift"} {
    # Shift bypasses the reset synchronizers, opens every clock gate and selects the scan inputs.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have typical views only, so they take a wider margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]

# PORT ELECTRICALS
set clock_ports [get_ports {clk pclk}]
set data_inputs [get_ports -filter "direction == input" *]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# CHANNEL SAMPLES
set chan_inputs [get_ports {s_chan_tdata[*] s_chan_tvalid s_chan_tuser s_chan_tlast}]
set_input_delay {*}$core_clock -max 270 $chan_inputs
set_input_delay {*}$core_clock -min 0 $chan_inputs
set_output_delay {*}$core_clock -max 270 [get_ports s_chan_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_chan_tready]

# REPORTS
set report_outputs [get_ports {m_rpt_tdata[*] m_rpt_tvalid m_rpt_tlast}]
set_output_delay {*}$core_clock -max 340 $report_outputs
set_output_delay {*}$core_clock -min 0 $report_outputs
set_input_delay {*}$core_clock -max 340 [get_ports m_rpt_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_rpt_tready]

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
# Shift runs APB at 5 ns, so it keeps half of that period outside the block.
set apb_budget [dict get {func 4500 flow 4500 shift 2500} $sdc_mode]
set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# SCAN
# The core chains keep 135.6 ps outside the block in func, a fifth of the
# 678 ps period of the earlier releases, so that the top's scan budget stays
# as it was. Shift and the pclk chain take a fifth of their clock's period.
set scan_budget [dict get {func 135.6 flow 135.6 shift 1000} $sdc_mode]
set core_chains {}
for {set i 0} {$i < 24} {incr i} {
    lappend core_chains $i
}
set core_scan_in [get_ports [lmap i $core_chains {string cat scan_in \[ $i \]}]]
set core_scan_out [get_ports [lmap i $core_chains {string cat scan_out \[ $i \]}]]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$apb_clock -max [expr {0.2 * $pclk_period}] [get_ports {scan_in[24]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$apb_clock -max [expr {0.2 * $pclk_period}] [get_ports {scan_out[24]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[24]}]

# RESETS
# Both resets are asserted asynchronously and released through two-stage
# synchronizers, so only their arrival within one core period is bounded.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Asserting a reset drops the handshake outputs through the synchronizer's
# clear, so those paths get one period of their own clock past the port budget.
set_max_delay [expr {$clk_period + 270}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports s_chan_tready]
set_max_delay [expr {$clk_period + 340}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports m_rpt_tvalid]
set_max_delay [expr {$pclk_period + 4500}] -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_pready]
# A synchronizer samples the release, so the early side carries no requirement.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS
# Single status bits enter two-flop synchronizers, and multi-bit words cross only as
# copies held stable from before their qualifying flag until after it is seen, which
# takes at least two periods of the receiving clock. One core period bounds the skew
# between the bits of a word well inside that window.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The receiving side samples each crossing word only after its four-phase
# qualifier or a synchronizer, so a crossing has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
