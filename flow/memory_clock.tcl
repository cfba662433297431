# MEMORY CLOCK QUERIES
proc fast_arrival {pin} {
    return [get_property [get_pins $pin] arrival_min_rise]
}

proc upstream_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    return [list [[$inst findITerm $input] getNet] [$inst getName]/[[$driver getMTerm] getName]]
}

proc is_gated {net} {
    while {[set upstream [upstream_net $net]] ne {}} {
        lassign $upstream net driver_pin
        if {[string match ICG* [get_property [get_cells -of_objects [get_pins $driver_pin]] ref_name]]} {
            return 1
        }
    }
    return 0
}

proc launch_arrivals {name} {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set arrivals {}
    foreach pin [get_pins -quiet [get_fanin -to $inputs -startpoints_only -flat]] {
        if {[get_property $pin is_register_clock]} {
            lappend arrivals [list [get_full_name $pin] [fast_arrival [get_full_name $pin]]]
        }
    }
    return [lsort -real -index 1 $arrivals]
}
