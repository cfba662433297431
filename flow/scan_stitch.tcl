# SCAN STITCH
# Chains follow a serpentine through the placed flops: 24 on clk and one on pclk.
# A synchronizer's first stage (meta) is always followed by its own second stage,
# so it drives no other flop and never ends a chain. Spare flops, which have a
# tied clock, stay out wherever they are inserted.
set block [ord::get_db_block]
set db [ord::get_db]

# ANCHORS
# The lane registers held during global placement move freely from here on.
foreach inst [$block getInsts] {
    if {![$inst isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
set dbu [$block getDbUnitsPerMicron]
set band [expr {8 * $dbu}]

proc clock_root {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set next [$input getNet]; break }
        }
        set net $next
    }
    return ""
}

proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# FLOPS BY CLOCK
set domains [dict create clk {} pclk {}]
set second_stage {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match spare_* $name]} {
        incr spare_flops
        continue
    }
    if {[regexp {^(.*)\.q(\$|\[|$)} $name -> prefix]} {
        dict set second_stage $prefix $inst
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        error "scan stitch: $name is clocked from '$root'"
    }
    dict lappend domains $root $inst
}

proc expand_synchronizers {order second_stage} {
    set chain {}
    foreach inst $order {
        lappend chain $inst
        if {[regexp {^(.*)\.meta(\$|\[|$)} [$inst getName] -> prefix]} {
            lappend chain [dict get $second_stage $prefix]
        }
    }
    return $chain
}

# CHAINS
set chains {}
set core_order [expand_synchronizers [serpentine [dict get $domains clk] $band] $second_stage]
set core_count 24
set total [llength $core_order]
set start 0
for {set i 0} {$i < $core_count} {incr i} {
    set stop [expr {($i + 1) * $total / $core_count}]
    set chain [lrange $core_order $start [expr {$stop - 1}]]
    # A cut that falls between the two stages of a synchronizer moves past the second.
    if {[regexp {\.meta(\$|\[|$)} [[lindex $chain end] getName]]} {
        incr stop
        set chain [lrange $core_order $start [expr {$stop - 1}]]
    }
    lappend chains [list clk $chain]
    set start $stop
}
lappend chains [list pclk [expand_synchronizers [serpentine [dict get $domains pclk] $band] $second_stage]]

# STITCH
proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_net]
        $port connect $net
    }
    return $net
}

proc free_output {block name} {
    # The RTL ties the scan outputs low; the tie cell goes once the chain drives the port.
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        $port disconnect
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    return $port
}

set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "# chain clock scan_in scan_out length; then one flop a line, from scan_in to scan_out"
puts $file "# Every stage is an SDFH, whose QN inverts: stage k holds the complement of stage k-1."
set index 0
foreach item $chains {
    lassign $item clock chain
    set previous [port_net $block "scan_in\[$index\]"]
    puts $file "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $chain]"
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        puts $file "  [$flop getName]"
    }
    set port [free_output $block "scan_out\[$index\]"]
    $port connect $previous
    incr index
}
close $file
# The tree stage keeps its own copy of the chains as stitched (scan_ends.tcl).
file delete -force "[file rootname $::env(SCAN_CHAIN_FILE)]_placed.txt"

# SCAN ENABLE TREE
# Leaves drive 32 consecutive flops of a chain, which lie close together; a
# middle level drives 16 leaves; the port drives the middle level.
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer [$db findMaster BUFx4_ASAP7_75t_L]
proc centre {insts} {
    set sx 0
    set sy 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sx $x
        incr sy $y
    }
    list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}
proc drive_group {block master name sinks source} {
    set net [odb::dbNet_create $block ${name}_net]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation {*}[centre [lmap iterm $sinks {$iterm getInst}]]
    $inst setPlacementStatus PLACED
    return $inst
}

set flops {}
foreach item $chains { lappend flops {*}[lindex $item 1] }
set leaves {}
for {set i 0} {$i < [llength $flops]} {incr i 32} {
    set sinks [lmap flop [lrange $flops $i [expr {$i + 31}]] {$flop findITerm SE}]
    lappend leaves [drive_group $block $buffer scan_en_leaf_[llength $leaves] $sinks $scan_enable]
}
set middles 0
for {set i 0} {$i < [llength $leaves]} {incr i 16} {
    set sinks [lmap leaf [lrange $leaves $i [expr {$i + 15}]] {$leaf findITerm A}]
    drive_group $block $buffer scan_en_mid_$middles $sinks $scan_enable
    incr middles
}

set lengths [lmap item $chains {llength [lindex $item 1]}]
puts "scan stitch: [llength $chains] chains, lengths [lsort -integer $lengths]"
puts "scan stitch: $spare_flops spare flops left out"
puts "scan stitch: scan_en tree of $middles middle and [llength $leaves] leaf buffers"
