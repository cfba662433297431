# Arguments: netlist, report folder, lane count, then the RTL sources.
lassign $argv netlist reports lanes
set sources [lrange $argv 3 end]
file mkdir $reports

set_thread_count 4

# LIBRARIES
# The slow LVT cells come first, since the first file sets the units. The
# design is LVT throughout; SLVT enters only where the layout repairs a path.
set liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $liberty/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $liberty/$macro.lib
}

# DFFHQx4 has no scan twin, and scan flops come from the layout's own swap.
set_dont_use {*x1p*_ASAP7_75t_L *xp*_ASAP7_75t_L DFFHQx4_* SDF* ICG*}

# REGISTERS
# Keep every register of the text, so the layout and the checks see the RTL's names.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders in name only, so cells can be counted and guided by unit.
set_keep_hierarchy -all -across -min_size 1000

# DESIGN
read_rtl -top cqi_engine -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff [file join [file dirname [info script]] .. constraints synth.sdc]

# The balanced goal drew multipliers of XOR cells over full adders for this
# text, 7% more cells than the goal area builds, and the layout of that
# netlist missed the clock by 200 ps where the estimate saw 14 ps. The area
# goal keeps the sums and products compact and meets the clock in layout.
synthesize -effort high -goal area

# OUTPUTS
write_netlist -flat -paths $netlist
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 5 > $reports/timing.txt
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt
