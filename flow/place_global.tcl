# Global placement

set previous 3_scan_swap
source flow/open.tcl
source flow/checks.tcl

# Check the inputs
check_macros "global placement"
check_constraints "global placement"

# Buffer the ports
# Every port that switches gets its own buffer beside its pin, so the block's inputs present one
# known load and its outputs one known drive.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Place
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $placement_density -random_seed $placement_seed

# Check the result
check_supplies "global placement" 0
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/4_place_global.odb
puts "global placement: wrote $build/4_place_global.odb"
