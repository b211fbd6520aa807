# Fill

set previous 9_route
source flow/open.tcl
source flow/checks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill the rows
# Decaps go first, then fillers close the gaps that remain. The taps stay where they are.
filler_placement $fill_cells
check_placement -verbose
check_supplies "fill"

# Mend wires that meet the decaps' M1
# The decap cells carry M1 shapes, so the router checks the routed design again and moves what
# breaks a rule. The routing stage has already spent its rounds on the rest, so a few serve here.
detailed_route -droute_end_iter 4 -output_drc $build/10_fill_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set violations 0
if {[file exists $build/10_fill_drc.rpt]} {
    set report [open $build/10_fill_drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
    close $report
}
puts "fill: $violations violations left by the router"

# Time the filled design for the stage's end checks
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_db $build/10_fill.odb
puts "fill: wrote $build/10_fill.odb"
