source [file join [file dirname [info script]] memory_clock.tcl]

# MEMORY CLOCK TAPS
# Each memory's clock pin goes on the register tree at the lowest ungated net
# that clocks it at least memory_lead ahead of its earliest launching register
# at the fast corner: 35 ps, and 5 ps for routing. The lead meets most of the
# memories' 50 ps input hold, and hold cells cover the rest. Taps stay above
# every clock gate, since a gate that stops a lane's registers must not stop a
# memory that others share.
set memory_lead 40.0
set block [ord::get_db_block]

proc memory_lead {name} {
    estimate_parasitics -placement
    lassign [lindex [launch_arrivals $name] 0] launch_pin launch_arrival
    return [expr {$launch_arrival - [fast_arrival $name/clk]}]
}

# Taps stay below the root's output: a memory's wire across the die on the
# trunk or the root's net slowed every register (release 1.0, where five of
# the nine hung there).
proc below_root {net} {
    set first 1
    while {[set upstream [upstream_net $net]] ne {}} {
        lassign $upstream net driver_pin
        if {[string match clk_root* $driver_pin]} {
            return [expr {!$first}]
        }
        set first 0
    }
    return 0
}

# Each memory gets a buffer at its clock pin, so a tap high in the tree sees
# one small input and not the wire across the memory's edge. Candidates run
# up from the earliest launching register's leaf net, ungated nets only, and
# the first one that gives the lead is kept.
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach memory $::memory_clock_pins {
    set name [lindex $memory 0]
    set memory_inst [$block findInst $name]
    set launch_pin [lindex [launch_arrivals $name] 0 0]

    set buffer [odb::dbInst_create $block $buffer_master memory_clock_$index]
    set memory_net [odb::dbNet_create $block memory_clock_net_$index]
    $memory_net setSigType CLOCK
    [$buffer findITerm Y] connect $memory_net
    [$memory_inst findITerm clk] connect $memory_net
    set pin_box [[$memory_inst findITerm clk] getBBox]
    set memory_box [$memory_inst getBBox]
    set y [$pin_box yMin]
    if {[$pin_box xMin] - [$memory_box xMin] < [$memory_box xMax] - [$pin_box xMax]} {
        set x [expr {[$memory_box xMin] - [ord::microns_to_dbu 3.0]}]
    } else {
        set x [expr {[$memory_box xMax] + [ord::microns_to_dbu 2.0]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffer_input [$buffer findITerm A]

    set net [[$block findITerm $launch_pin] getNet]
    set best {}
    while {$net ne {}} {
        if {![below_root $net]} break
        if {![is_gated $net]} {
            $buffer_input connect $net
            set lead [memory_lead $name]
            if {$best eq {} || $lead > [lindex $best 1]} {
                set best [list $net $lead]
            }
            if {$lead >= $memory_lead} break
            $buffer_input disconnect
        }
        set net [lindex [upstream_net $net] 0]
    }
    lassign $best net lead
    $buffer_input connect $net
    set_dont_touch [get_cells memory_clock_$index]
    puts [format "memory clock: %s on %s, %.1f ps ahead of %s" $name [$net getName] $lead $launch_pin]
    incr index
}

# TIMING AFTER THE TREE
# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
foreach memory $::memory_clock_pins {
    set name [lindex $memory 0]
    lassign [lindex [launch_arrivals $name] 0] launch_pin launch_arrival
    set memory_arrival [fast_arrival $name/clk]
    puts [format "memory clock: %s at %.1f ps, %.1f ps ahead of %s" $name $memory_arrival [expr {$launch_arrival - $memory_arrival}] $launch_pin]
}

source [file join [file dirname [info script]] scan_ends.tcl]

repair_timing_helper
detailed_placement

# TRUNK RULE
# Tree nets that drive no register, from the port to the last branching
# level, get double width and spacing on the clock layers.
create_ndr -name CLOCK_TRUNK -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set drives_register 0
    foreach iterm [$net getITerms] {
        set load [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ![string match BUF* $load] && ![string match INV* $load]} {
            set drives_register 1
            break
        }
    }
    if {!$drives_register} {
        assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
        incr trunk_nets
    }
}
puts "clock tree: $trunk_nets trunk nets on CLOCK_TRUNK"
