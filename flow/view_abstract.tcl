# Abstract, pin order, constraints and netlist

set previous 11_final
source flow/open_scenes.tcl
set views $::env(VIEWS)
file mkdir $views
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the abstract and the netlist
write_abstract_lef -bloat_occupied_layers $views/frltx_die.lef
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $views/frltx.v
puts "views: wrote $views/frltx_die.lef and $views/frltx.v"

# Move the abstract to the die's lower-left corner
# The die starts at the floorplan's offset from the origin, and the abstract keeps the die's
# coordinates with the upper-right corner as its size. Each rectangle moves by the offset, the size
# becomes the die's, and the GDS origin is given as the foreign cell's offset.
set die [$block getDieArea]
set offset_x [expr {[$die xMin] / double($dbu)}]
set offset_y [expr {[$die yMin] / double($dbu)}]
set source [open $views/frltx_die.lef]
set lines [split [read $source] \n]
close $source
set moved {}
set rectangles 0
foreach line $lines {
    if {[regexp {^(\s*RECT\s+(?:MASK\s+\d+\s+)?)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> head x1 y1 x2 y2]} {
        set line [format "%s%.3f %.3f %.3f %.3f ;" $head [expr {$x1 - $offset_x}] [expr {$y1 - $offset_y}] \
            [expr {$x2 - $offset_x}] [expr {$y2 - $offset_y}]]
        incr rectangles
    } elseif {[regexp {^(\s*)SIZE\s} $line -> indent]} {
        set line [format "%sSIZE %.3f BY %.3f ;" $indent [expr {([$die xMax] - [$die xMin]) / double($dbu)}] \
            [expr {([$die yMax] - [$die yMin]) / double($dbu)}]]
    } elseif {[regexp {^(\s*)FOREIGN\s+(\S+)} $line -> indent name]} {
        set line [format "%sFOREIGN %s %.3f %.3f ;" $indent $name [expr {-$offset_x}] [expr {-$offset_y}]]
    } elseif {[regexp {\m(RECT|POLYGON|ORIGIN)\M} $line]} {
        error "views: unexpected abstract line '$line'"
    }
    lappend moved $line
}
set lef [open $views/frltx.lef w]
puts -nonewline $lef [join $moved \n]
close $lef
file delete $views/frltx_die.lef
puts [format "views: wrote $views/frltx.lef with %d rectangles moved by %.3f %.3f um" $rectangles \
    [expr {-$offset_x}] [expr {-$offset_y}]]

# List the pins by edge
# Each line gives the edge, the position along it from the south or west end in um, the layer and
# the pin, in order along each edge. The supply pins lie on M9 over the core and are left out.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= [$die xMin]} {
                lappend pins [list west [expr {($y - [$die yMin]) / double($dbu)}] $layer [$bterm getName]]
            } elseif {[$box xMax] >= [$die xMax]} {
                lappend pins [list east [expr {($y - [$die yMin]) / double($dbu)}] $layer [$bterm getName]]
            } elseif {[$box yMax] >= [$die yMax]} {
                lappend pins [list north [expr {($x - [$die xMin]) / double($dbu)}] $layer [$bterm getName]]
            } elseif {[$box yMin] <= [$die yMin]} {
                lappend pins [list south [expr {($x - [$die xMin]) / double($dbu)}] $layer [$bterm getName]]
            } else {
                error "views: pin [$bterm getName] lies on no edge"
            }
        }
    }
}
set order [open $views/frltx_pins.txt w]
puts $order [format "# %-5s %10s  %-5s %s" edge um layer pin]
foreach edge {north east south west} {
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        puts $order [format "%-7s %10.3f  %-5s %s" {*}$pin]
    }
}
close $order
puts "views: wrote $views/frltx_pins.txt with [llength $pins] pins"

# Check the views as written
source flow/view_checks.tcl
check_abstract_views $views $modes
