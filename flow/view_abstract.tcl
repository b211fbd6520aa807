# Abstract, pin order, constraints and netlist

set previous 11_final
source flow/open_scenes.tcl
set views $::env(VIEWS)
file mkdir $views
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the abstract and the netlist
write_abstract_lef -bloat_occupied_layers $views/frltx.lef
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $views/frltx.v
puts "views: wrote $views/frltx.lef and $views/frltx.v"

# Write the constraints of each mode
# The port budgets in them count from the built tree's mean arrival.
set_propagated_clock [all_clocks]
foreach mode $modes {
    set_mode $mode
    write_sdc $views/frltx_$mode.sdc
    puts "views: wrote $views/frltx_$mode.sdc"
}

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
