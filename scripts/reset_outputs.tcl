# RESET TO HANDSHAKE OUTPUTS
# How soon after its pin falls each reset drops the handshake outputs that
# it forces low, at SS with the final layout's parasitics: through the pin's
# buffer, the synchronizer's asynchronous clear and the output's gate, at no
# clock edge. Environment: PLATFORM_LIB, NETLIST, SPEF, SDC.
set lib_dir $::env(PLATFORM_LIB)
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*]] {
        read_liberty $lib
    }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$memory.lib
}
read_verilog $::env(NETLIST)
link_design cqi_engine
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Functional mode, and the clear arcs of the synchronizers' registers
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set sta_preset_clear_arcs_enabled 1

set failures 0
foreach {reset output} {rst_n s_chan_tready rst_n m_rpt_tvalid presetn apb_pready} {
    set paths [find_timing_paths -unconstrained -path_delay max -fall_from [get_ports $reset] -to [get_ports $output]]
    if {[llength $paths] == 0} {
        puts "reset outputs: no path from $reset falling to $output"
        incr failures
        continue
    }
    set path [lindex $paths 0]
    puts [format "reset outputs: %s falls %.1f ps after %s falls" $output [expr {[$path data_arrival_time] * 1e12}] $reset]
    report_checks -unconstrained -path_delay max -fall_from [get_ports $reset] -to [get_ports $output] -digits 1
}
if {$failures} {
    puts "RESET OUTPUTS FAIL: $failures paths missing"
    exit 1
}
puts "RESET OUTPUTS DONE"
