# CLOCK GATE CLONES
# Flat synthesis gives one clock gate to each enable, and a gate can clock a
# whole unit: 2,583 registers behind the QR unit's gate, 1,692 behind each
# lane's, spread up to 155 um from their centroid (release 1.0). The tree
# builder then hangs a deep tree of its own below one weak gate, and every
# other branch is padded to that depth. Here each gate whose registers number
# more than GATE_CLONE_REGISTERS is cloned: its registers are split by
# location, halving along the longer side of their bounding box until no
# group holds more than GATE_CLONE_GROUP (GATE_CLONE_REGISTERS where it is
# unset), and each group gets a gate of its own at its
# centroid, with the original's clock, enable and test enable. The original
# keeps the first group. Function and scan are unchanged: every clone computes
# the same gated clock from the same three nets.
set block [ord::get_db_block]
set clone_limit $::env(GATE_CLONE_REGISTERS)
set group_limit $clone_limit
if {[info exists ::env(GATE_CLONE_GROUP)] && $::env(GATE_CLONE_GROUP) ne ""} {
    set group_limit $::env(GATE_CLONE_GROUP)
}

proc clone_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a list of {iterm x y} along the longer side of its bounding box,
# ties broken by instance name, until no part holds more than the limit.
proc clone_groups {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lsort -index 3 $sinks]]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clone_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [clone_groups [lrange $sorted $half end] $limit]]
}

proc clone_centroid {group} {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
# GATE SIZE
# With CLOCK_GATE_CELL set, every gate takes that cell, a stronger or faster
# one with the same pins and function, before it is cloned.
if {[info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne ""} {
    set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
    foreach gate $gates {
        $gate swapMaster $gate_master
    }
    puts "clock gates: [llength $gates] gates now $::env(CLOCK_GATE_CELL)"
}

set clone_count 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set output [$gate findITerm GCLK]
    set gated_net [$output getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [clone_centre $iterm] x y
        lappend sinks [list $iterm $x $y [[$iterm getInst] getName]]
    }
    # A gate with few enough registers stays where placement put it: moved to
    # their centroid, the QR unit's gate came later from the tree (int21d).
    if {[llength $sinks] <= $clone_limit} continue
    set groups [clone_groups $sinks $group_limit]
    set index 0
    foreach group $groups {
        lassign [clone_centroid $group] x y
        if {$index == 0} {
            set clone $gate
        } else {
            set name "[$gate getName]_clone$index"
            set clone [odb::dbInst_create $block [$gate getMaster] $name]
            set net [odb::dbNet_create $block "${name}_gclk"]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clone_count
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr index
    }
    puts [format "clock gate clones: %s, %d registers in %d groups" [$gate getName] [llength $sinks] [llength $groups]]
}
puts "clock gate clones: $clone_count clones added"
if {$clone_count > 0} {
    detailed_placement
}
