# SCAN SWAP
# Every plain flop becomes the muxed-scan flop of the same drive and Vt. The
# asynchronous-reset flops of the reset synchronizers have no scan twin and stay.
# SDFH has QN only, so a flop with Q gets an inverter behind its scan twin.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set inverted 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN?x([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK Q QN} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            dict set nets $pin [$iterm getNet]
        }
    }
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    [$flop findITerm D] connect [dict get $nets D]
    [$flop findITerm CLK] connect [dict get $nets CLK]
    [$flop findITerm SE] connect $scan_enable
    if {[dict exists $nets QN]} {
        [$flop findITerm QN] connect [dict get $nets QN]
    } else {
        set inner [odb::dbNet_create $block ${name}_qn]
        [$flop findITerm QN] connect $inner
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] ${name}_q]
        [$inverter findITerm A] connect $inner
        [$inverter findITerm Y] connect [dict get $nets Q]
        incr inverted
    }
    incr swapped
}

puts "scan swap: $swapped flops to SDFH, $inverted with an inverter on Q"
set kept 0
foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} { incr kept }
}
puts "scan swap: $kept asynchronous-reset flops left without scan"
