# Spare cells
# Sourced by the detailed placement stage after repair and before legalisation.
#
# A group of spare cells stands at regular places over the logic of each clock domain, for later
# metal-only changes. The places follow from the placed registers of each domain: their bounding
# box is cut into the domain's grid of tiles, and a group goes to the mean place of the registers
# in each tile that holds enough. Every input of a group but the flip-flop's clock is tied low by
# the group's own tie cell, and every output is left open; legalisation then puts the group on
# free sites around its place.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Check the kit's cells
foreach {kind master} [concat $spare_group [list tie $spare_tie]] {
    if {[$db findMaster $master] eq "NULL"} {
        error "spares: the kit has no $master"
    }
}

# Find the places of a domain's groups
# The tiles cover the middle 96% of the registers' places in each direction, so that a few
# registers far from the rest do not stretch the grid, and a tile with fewer registers than the
# floor takes no group. Returns a list of {x y registers} in database units.
proc spare_places {clock columns rows} {
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $xs]
    if {$count == 0} {
        error "spares: $clock has no placed registers"
    }
    set sorted_x [lsort -integer $xs]
    set sorted_y [lsort -integer $ys]
    set low [expr {int($count * 0.02)}]
    set high [expr {$count - 1 - int($count * 0.02)}]
    set left [lindex $sorted_x $low]
    set right [lindex $sorted_x $high]
    set bottom [lindex $sorted_y $low]
    set top [lindex $sorted_y $high]
    set width [expr {max(1, $right - $left + 1)}]
    set height [expr {max(1, $top - $bottom + 1)}]
    set sums [dict create]
    foreach x $xs y $ys {
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
        set column [expr {min($columns - 1, int(($x - $left) * $columns / double($width)))}]
        set row [expr {min($rows - 1, int(($y - $bottom) * $rows / double($height)))}]
        dict lappend sums "$column $row" $x $y
    }
    set places {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set found [expr {[dict exists $sums "$column $row"] ? [llength [dict get $sums "$column $row"]] / 2 : 0}]
            if {$found < $::spare_register_floor} {
                puts "spares: $clock tile $column $row holds $found registers, no group there"
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach {x y} [dict get $sums "$column $row"] {
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            lappend places [list [expr {int($sum_x / $found)}] [expr {int($sum_y / $found)}] $found]
        }
    }
    return $places
}

# Find a domain's clock net
# Before the tree is built every register of a domain hangs on its root net. The clock
# controllers' own registers run on the raw PLL clock ahead of the controller, so they are passed by.
proc spare_clock_net {clock} {
    set block [ord::get_db_block]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match u_occ_* [$inst getName]]} continue
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "spares: no register clock net of $clock"
}

# Make one group
# The flip-flop hangs on the domain's clock net, so that the tree reaches it and a later change
# needs no clock wiring; its other inputs are tied low like the gates'.
proc spare_group {name x y clock_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm [lindex $::spare_tie_pin 0]] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set cells 1
    foreach {kind master} $::spare_group {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $low
            }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr cells
    }
    return $cells
}

# Place the groups
set groups 0
set cells 0
foreach {clock columns rows} $spare_grids {
    set index 0
    set clock_net [spare_clock_net $clock]
    foreach place [spare_places $clock $columns $rows] {
        lassign $place x y registers
        set name spare_${clock}_$index
        incr cells [spare_group $name $x $y $clock_net]
        puts [format "spares: %s at %.2f %.2f, over %d %s registers" $name \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $registers $clock]
        incr index
        incr groups
    }
}
global_connect
puts "spares: $groups groups, $cells cells with their ties"
