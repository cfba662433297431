# SPARE CELLS
# The groups of the spare plan go in after detailed placement, each cell on
# the free sites nearest its planned place, so that no cell of the function
# moves. They are fixed and marked dont_touch: the clock tree, every repair
# and the fill work round them and never use, move or remove them. All inputs
# of a group hang on its one tie cell and every output stays open; a spare
# flop's clock is tied as well, so it draws no clock power and the tree
# builder never sees it.
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(SPARE_CELLS_FILE)

# FREE SITES
# Occupied spans of every row, keyed by the row's origin in y. Hook scripts
# run inside a proc, so the tables that the procs below read are global.
set ::spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set ::spare_taken {}
set ::spare_fixed {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        dict lappend ::spare_fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    dict for {y segments} $::spare_rows {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            dict lappend ::spare_taken $y [list [$box xMin] [$box xMax]]
            dict lappend ::spare_fixed $y [list [$box xMin] [$box xMax]]
        }
    }
}
foreach table {::spare_taken ::spare_fixed} {
    dict for {y spans} [set $table] {
        dict set $table $y [lsort -integer -index 0 $spans]
    }
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set levels [lsort -integer [dict keys $::spare_rows]]

# The free x nearest TARGET for a cell WIDTH wide in the row at Y, as
# {distance x orient}, or {} where the row has no room within REACH. TABLE
# holds the spans that count as taken.
proc nearest_room {table y target width reach} {
    set best {}
    foreach segment [dict get $::spare_rows $y] {
        lassign $segment x0 x1 orient site
        set spans [expr {[dict exists [set $table] $y] ? [dict get [set $table] $y] : {}}]
        set start $x0
        foreach span [concat $spans [list [list $x1 $x1]]] {
            lassign $span s0 s1
            set gap_start [expr {max($start, $x0)}]
            set gap_end [expr {min($s0, $x1)}]
            if {$gap_end - $gap_start >= $width} {
                set x [expr {min(max($target, $gap_start), $gap_end - $width)}]
                set x [expr {$x0 + (($x - $x0) / $site) * $site}]
                if {$x < $gap_start} { incr x $site }
                if {$x + $width <= $gap_end && abs($x - $target) <= $reach} {
                    set distance [expr {abs($x - $target)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $x $orient]
                    }
                }
            }
            set start [expr {max($start, $s1)}]
            if {$start >= $x1} break
        }
    }
    return $best
}

proc take_room {y x0 x1} {
    foreach table {::spare_taken ::spare_fixed} {
        set spans [expr {[dict exists [set $table] $y] ? [dict get [set $table] $y] : {}}]
        dict set $table $y [lsort -integer -index 0 [linsert $spans end [list $x0 $x1]]]
    }
}

# PLACEMENT
# A cell goes to the free sites nearest its planned place, within 8 rows and
# 4 um of it. Where the logic leaves no such room, it takes the nearest sites
# that no fixed cell holds, and legalization moves the cells that it covers.
set dbu [$block getDbUnitsPerMicron]
set groups {}
set farthest 0.0
set covering 0
foreach cell $spare_cells {
    lassign $cell group name master x y orient
    set master [$db findMaster $master]
    set width [$master getWidth]
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]
    set index [lsearch -exact -integer $levels $target_y]
    if {$index < 0} { error "spare cells: $name is planned off the rows" }
    set best {}
    foreach table {::spare_taken ::spare_fixed} {
        for {set step 0} {$step <= 8} {incr step} {
            foreach level [lsort -unique [list [expr {$index - $step}] [expr {$index + $step}]]] {
                if {$level < 0 || $level >= [llength $levels]} continue
                set row_y [lindex $levels $level]
                set room [nearest_room $table $row_y $target_x $width [expr {4 * $dbu}]]
                if {$room eq ""} continue
                lassign $room distance room_x room_orient
                set distance [expr {$distance + abs($row_y - $target_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $room_x $row_y $room_orient]
                }
            }
        }
        if {$best ne ""} break
        incr covering
    }
    if {$best eq ""} { error "spare cells: no sites near the place of $name" }
    lassign $best distance place_x place_y place_orient
    set farthest [expr {max($farthest, $distance / double($dbu))}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $place_orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus FIRM
    take_room $place_y $place_x [expr {$place_x + $width}]
    dict lappend groups $group $inst
}

# TIES
dict for {group insts} $groups {
    set tie [$block findInst spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_tie_low]
    [$tie findITerm L] connect $low
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                $iterm connect $low
            }
        }
    }
    $low setDoNotTouch 1
    foreach inst $insts {
        $inst setDoNotTouch 1
    }
}
global_connect

# PARTIAL BLOCKAGES
# The memory channels carry half-density blockages, which legalization
# counts against fixed cells too, so each one steps round the cells in it.
set split 0
dict for {group insts} $groups {
    foreach inst $insts {
        set cell [$inst getBBox]
        lassign [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] gx0 gy0 gx1 gy1
        foreach blockage [$block getBlockages] {
            set density [$blockage getMaxDensity]
            if {$density <= 0 || [$blockage getInstance] ne "NULL"} continue
            set box [$blockage getBBox]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
            if {$bx0 >= $gx1 || $gx0 >= $bx1 || $by0 >= $gy1 || $gy0 >= $by1} continue
            odb::dbBlockage_destroy $blockage
            foreach piece [list [list $bx0 $by0 $bx1 $gy0] [list $bx0 $gy1 $bx1 $by1] \
                    [list $bx0 [expr {max($by0, $gy0)}] $gx0 [expr {min($by1, $gy1)}]] \
                    [list $gx1 [expr {max($by0, $gy0)}] $bx1 [expr {min($by1, $gy1)}]]] {
                lassign $piece px0 py0 px1 py1
                if {$px1 <= $px0 || $py1 <= $py0} continue
                set part [odb::dbBlockage_create $block $px0 $py0 $px1 $py1]
                $part setMaxDensity $density
            }
            incr split
        }
    }
}

# LEGALIZATION
if {$covering} {
    detailed_placement
    check_placement
}
puts [format "spare cells: %d in %d groups, at most %.2f um from their planned places, %d on cells that legalization moved, %d partial blockages split round them" \
    [llength $spare_cells] [dict size $groups] $farthest $covering $split]
