# SCAN CHAIN ENDS
# A chain's first and last flops are port registers, held to the port skew
# limit, but the chains are stitched before the tree exists. Once it is built,
# an end whose clock arrives far from the mean of the core clock's registers
# changes places with the nearest flop of its chain that arrives within the
# tolerance. Only the scan inputs and the scan output port move; every
# net keeps its driver, since each flop's scan output net goes with it.
set scan_end_tolerance 8.0

proc scan_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc read_chains {path} {
    set chains {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[string match "chain *" $line]} {
            lappend chains [list [lrange $line 1 4] {}]
        } elseif {[string match "  *" $line]} {
            set last [lindex $chains end]
            lset chains end 1 [concat [lindex $last 1] [list [string trim $line]]]
        }
    }
    close $file
    return $chains
}

set block [ord::get_db_block]
# The chains as stitched are kept beside the file, so that a tree built again
# starts from them and not from the ends that an earlier tree chose.
set placed_chains "[file rootname $::env(SCAN_CHAIN_FILE)]_placed.txt"
if {![file exists $placed_chains]} {
    file copy $::env(SCAN_CHAIN_FILE) $placed_chains
}
set chains [read_chains $placed_chains]

# The mean late arrival of the core clock's registers at the slow corner
set arrivals {}
foreach item $chains {
    lassign $item header names
    if {[lindex $header 1] ne "clk"} continue
    foreach name $names {
        lappend arrivals [scan_arrival [$block findInst $name]]
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set moved 0
set rewritten {}
foreach item $chains {
    lassign $item header names
    lassign $header index clock scan_in scan_out
    set flops [lmap name $names {$block findInst $name}]
    set count [llength $flops]
    if {$clock ne "clk"} {
        lappend rewritten [list $header $flops]
        continue
    }

    # Each flop's scan input net, and the net that carries its output on to
    # the next flop or, for the last one, to the port.
    set port [$block findBTerm $scan_out]
    set sources [lmap flop $flops {[$flop findITerm SI] getNet}]
    set outputs [concat [lrange $sources 1 end] [list [$port getNet]]]

    set order {}
    for {set old 0} {$old < $count} {incr old} {
        lappend order $old
    }
    foreach end [list 0 [expr {$count - 1}]] {
        set here [lindex $order $end]
        set offset [expr {abs([scan_arrival [lindex $flops $here]] - $mean)}]
        if {$offset <= $scan_end_tolerance} continue
        # The nearest flop within the tolerance, or else the one nearest the
        # mean anywhere in the chain; scan wires have time to spare in shift.
        set best {}
        set inward [expr {$end == 0 ? 1 : -1}]
        for {set step 1} {$step < $count - 1} {incr step} {
            set position [expr {$end + $inward * $step}]
            set candidate [lindex $order $position]
            set name [[lindex $flops $candidate] getName]
            # Synchronizer stages stay in their pairs.
            if {[regexp {\.(meta|q)(\$|\[|$)} $name]} continue
            set distance [expr {abs([scan_arrival [lindex $flops $candidate]] - $mean)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $position $distance]
            }
            if {$distance <= $scan_end_tolerance} break
        }
        if {$best eq "" || [lindex $best 1] >= $offset} continue
        set position [lindex $best 0]
        set swapped [lindex $order $position]
        lset order $position $here
        lset order $end $swapped
        puts [format "scan ends: chain %d %s %s (%+.1f ps from the mean) for %s (%+.1f ps)" $index \
            [expr {$end == 0 ? "starts on" : "ends on"}] [[lindex $flops $swapped] getName] \
            [expr {[scan_arrival [lindex $flops $swapped]] - $mean}] [[lindex $flops $here] getName] \
            [expr {[scan_arrival [lindex $flops $here]] - $mean}]]
        incr moved
    }

    # REWIRING
    # Each flop in the new order takes the output net of the flop before it,
    # and the port takes the output net of the new last flop.
    set previous [lindex $sources 0]
    foreach old $order {
        set pin [[lindex $flops $old] findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [lindex $outputs $old]
    }
    if {[$port getNet] ne $previous} {
        $port disconnect
        $port connect $previous
    }
    lappend rewritten [list $header [lmap old $order {lindex $flops $old}]]
}

# CHAIN FILE
set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "# chain clock scan_in scan_out length; then one flop a line, from scan_in to scan_out"
puts $file "# Every stage is an SDFH, whose QN inverts: stage k holds the complement of stage k-1."
foreach item $rewritten {
    lassign $item header flops
    puts $file "chain [join $header] [llength $flops]"
    foreach flop $flops {
        puts $file "  [$flop getName]"
    }
}
close $file
puts [format "scan ends: %d chain ends moved, core clock mean %.1f ps" $moved $mean]
