# Environment: PORT_NETLIST, PORT_SPEF, PORT_SDC, PORT_CORNER (SS or FF),
# PORT_REPORT.
foreach name {PORT_NETLIST PORT_SPEF PORT_SDC PORT_CORNER PORT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "PORT TIMING FAIL: $name is not set"
        exit 1
    }
}
foreach name {PORT_NETLIST PORT_SPEF PORT_SDC} {
    if {![file isfile $::env($name)]} {
        puts "PORT TIMING FAIL: $::env($name) is missing"
        exit 1
    }
}
set corner $::env(PORT_CORNER)
if {$corner ni {SS FF}} {
    puts "PORT TIMING FAIL: corner '$corner' is neither SS nor FF"
    exit 1
}

# LIBRARIES
# One corner a session, with the libraries that the views are written from.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach library [lsort [glob $library_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*]] {
        read_liberty $library
    }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $library_dir/$memory.lib
}

# DESIGN
read_verilog $::env(PORT_NETLIST)
link_design cqi_engine
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)

# ARCS
# Each data port is timed from or to the clock edge at the clock port, without
# uncertainty, since the block that instantiates the views adds its own. The
# derates of the constraints stay in. An input's setup and hold come from its
# worst paths, less the arrival at the port that its input delay gives.
unset_clock_uncertainty -setup -hold [all_clocks]

# Paths that end on an output port are the combinational arcs, which are
# left out, so a few paths a group are searched past them.
proc worst_end {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 8 -endpoint_path_count 1] {
        if {[get_ports -quiet [get_full_name [get_property $end endpoint]]] ne ""} {
            continue
        }
        # A reset's max delay also ends at the gate that test mode holds shut,
        # which no clock captures.
        if {[clock_name [get_property $end endpoint_clock]] eq ""} {
            continue
        }
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc worst_output_end {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc point_arrival {end index} {
    return [get_property [lindex [get_property $end points] $index] arrival]
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return ""
    }
    return [get_full_name $clock]
}

proc input_rows {port edge} {
    set rows {}
    set end [worst_end -${edge}_from $port -path_delay max]
    if {$end ne ""} {
        set period [get_property [get_property $end endpoint_clock] period]
        set value [expr {$period - [get_property $end slack] - [point_arrival $end 0]}]
        lappend rows [list [clock_name [get_property $end startpoint_clock]] setup $value]
    }
    set end [worst_end -${edge}_from $port -path_delay min]
    if {$end ne ""} {
        set value [expr {[point_arrival $end 0] - [get_property $end slack]}]
        lappend rows [list [clock_name [get_property $end startpoint_clock]] hold $value]
    }
    return $rows
}

set clock_ports [get_ports {clk pclk}]
set rows {}
set resets {}
foreach port [get_ports -filter "direction == input" *] {
    if {[lsearch -exact $clock_ports $port] >= 0} {
        continue
    }
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach row [input_rows $port $edge] {
            lassign $row clock arc value
            if {$clock eq ""} {
                # A reset port has no input delay, only a max delay that
                # ignores clock latency, which a Liberty check can't hold.
                # It is timed as a synchronous input of the clock of its
                # registers, with that max delay lifted.
                set end [worst_end -${edge}_from $port -path_delay max]
                if {$end eq ""} {
                    set end [worst_end -${edge}_from $port -path_delay min]
                }
                set clock [clock_name [get_property $end endpoint_clock]]
                lappend resets $name $clock
                continue
            }
            lappend rows [list $name $clock $arc $edge $value]
        }
    }
}
foreach {name clock} [lsort -unique -stride 2 $resets] {
    set port [get_ports $name]
    set_input_delay 0 -clock $clock $port
    unset_path_exceptions -setup -from $port
    foreach edge {rise fall} {
        foreach row [input_rows $port $edge] {
            lassign $row clock arc value
            lappend rows [list $name $clock $arc $edge $value]
        }
    }
}

# A clock-to-output time is the latest or earliest arrival at the port from
# the registers of the port's clock. It is taken without derates, since the
# block above derates the view's delay arcs itself, while it can't reach the
# derates inside setup and hold.
unset_timing_derate
foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {min_max arc} {max output_max min output_min} {
            set end [worst_output_end -${edge}_to $port -path_delay $min_max]
            if {$end eq ""} {
                continue
            }
            set clock [clock_name [get_property $end endpoint_clock]]
            set end [worst_output_end -from [get_clocks $clock] -${edge}_to $port -path_delay $min_max]
            if {$end ne ""} {
                lappend rows [list $name $clock $arc $edge [point_arrival $end end]]
            }
        }
    }
}

# REPORT
set file [open $::env(PORT_REPORT) w]
puts $file "port,clock,arc,edge,ps"
foreach row $rows {
    puts $file [join $row ,]
}
close $file
puts "PORT TIMING: [llength $rows] arcs at $corner"
