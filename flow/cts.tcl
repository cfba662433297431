source [file join [file dirname [info script]] gate_clones.tcl]

# MEMORY CLOCK PINS
# The tree builder would put the memories on a macro tree of their own. Their
# clock pins leave the clock net here and go back on an earlier tap of the
# register tree after it is built (post_cts.tcl).
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::memory_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "clock tree: [llength $::memory_clock_pins] memory clock pins held off the tree"

# ROOT BUFFERS
# Each tree starts from a buffer fed from the south-edge port by one trunk:
# clk's at the centroid of the L's rows and memories, which evens the reach
# to the ends of both legs, and pclk's at the centre of its registers at the
# root of the south leg. Held by dont_touch, the tree builder keeps them and
# builds below them, balancing the gated branches with the rest.
proc placeable_centroid {} {
    set boxes {}
    foreach row [[ord::get_db_block] getRows] {
        lappend boxes [$row getBBox]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    set total 0.0
    foreach box $boxes {
        set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        set sum_x [expr {$sum_x + $area * ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + $area * ([$box yMin] + [$box yMax]) / 2}]
        set total [expr {$total + $area}]
    }
    return [list [ord::dbu_to_microns [expr {round($sum_x / $total)}]] [ord::dbu_to_microns [expr {round($sum_y / $total)}]]]
}

proc sink_centre {net_name} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    return [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
}

foreach {clock centre} [list clk [placeable_centroid] pclk [sink_centre pclk]] {
    set root [insert_buffer -net $clock -buffer_cell $::env(CLOCK_ROOT_CELL) -location $centre \
        -buffer_name ${clock}_root -net_name ${clock}_tree]
    set_dont_touch $root
    puts "clock tree: $clock root [get_full_name $root] at $centre"
}
