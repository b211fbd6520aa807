# Routing

set previous 8_repair
source flow/open_scenes.tcl
source flow/checks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# Route globally and count the overflow
# The router stops on overflow unless it is allowed, and then its congestion report lists each
# overflowing edge, one a line.
proc route_globally {args} {
    if {![catch {global_route {*}$args} message]} {
        return 0
    }
    puts "route: $message"
    set report $::build/9_route_congestion.rpt
    if {![file exists $report]} {
        return 1
    }
    set source [open $report]
    set count [llength [lsearch -all -inline -not [split [read $source] \n] {}]]
    close $source
    return [expr {max($count, 1)}]
}

# Route globally
# The adjustment leaves part of each layer's tracks to the detailed router.
set_global_routing_layer_adjustment $signal_layers $routing_layer_adjustment
set overflow [route_globally -congestion_report_file $build/9_route_congestion.rpt]
puts "route: global route overflow $overflow"
estimate_parasitics -global_routing
report_scenes "global route"

# Repair on the global routes
global_route -start_incremental
repair_design_all
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
set overflow [route_globally -end_incremental -congestion_report_file $build/9_route_congestion.rpt]
estimate_parasitics -global_routing
report_scenes "global route, repaired"

# Judge the global route
# Detailed routing starts only with no overflow and timing within reach.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "route: global route overflow %d, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $overflow $setup_slack $hold_slack]
if {$overflow > 0 || $setup_slack < $global_route_setup_floor || $hold_slack < $global_route_hold_floor} {
    write_db $build/9_route_global.odb
    error "route: the global route is not fit for detailed routing, see $build/9_route_global.odb"
}

# Route in detail
detailed_route -output_drc $build/$routing_drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set violations 0
if {[file exists $build/$routing_drc_report]} {
    set report [open $build/$routing_drc_report]
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
    close $report
}
puts "route: $violations violations left by the router"
check_supplies "route"

# Save before extraction, which drops the router's patches
write_db $build/9_route.odb
puts "route: wrote $build/9_route.odb"

# Time the extracted wires
extract_parasitics -ext_model_file $extraction_rules
report_scenes "route"
report_clock_skew
