# Timing repair

set previous 7_cts
source flow/open_scenes.tcl
source flow/checks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_scenes "repair, before"

# Repair slew, load and fanout
repair_design

# Repair setup and hold
# Hold is repaired in the test modes too, since under scan_clk the paths between the trees are
# paths of one clock.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalise
detailed_placement
check_placement -verbose
check_supplies "repair"
check_constraints "repair"

# Report timing
estimate_parasitics -placement
report_scenes "repair"
report_clock_skew
report_design_area

write_db $build/8_repair.odb
puts "repair: wrote $build/8_repair.odb"
