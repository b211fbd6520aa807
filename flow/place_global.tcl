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

# Buffer the ports that the command leaves out
# It skips clock inputs and inputs that the functional constraints hold constant, and scan_clk,
# the capture selects, scan_en and test_mode still switch in the test modes. The later repairs
# would take a buffer on a net that the functional constraints hold constant for a useless one, so
# each buffer and the net from its pin are kept by set_dont_touch.
foreach port $held_port_buffers {
    set net [get_nets -of_objects [get_ports $port]]
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net $net -buffer_name "${port}_buffer" -net_name "${port}_buffered"]
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_ports $port]]
    puts "global placement: buffer on $port"

    # Keep the test mode's net as it is
    # test_mode is static in every mode, so no repair times its slew, and a repair once put a weak
    # delay cell on it that drove the clock select with a 487 ps slew. Its buffer drives every load.
    if {$port in $held_port_nets} {
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
        puts "global placement: net of $port kept as it is"
    }
}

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
