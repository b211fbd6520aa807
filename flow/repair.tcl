# Timing repair

set previous 7_cts
source flow/open_scenes.tcl
source flow/checks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_scenes "repair, before"

# Repair slew, load and fanout
repair_design_all

# Delay each reset pin into its synchroniser
# In shift mode the reset pins are data of scan_clk with no input delay, and the release reached the
# synchronisers' clear pins 12 ps inside their removal window. One delay cell ahead of the clear
# pins gives the removal check its margin, and assertion keeps its bound of one period.
set clear_pins [get_pins -of_objects [get_cells -filter "ref_name =~ DFFASRHQN*"] -filter "lib_pin_name == RESETN"]
set clear_nets {}
foreach pin $clear_pins {
    dict lappend clear_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net pins} $clear_nets {
    insert_buffer -buffer_cell $reset_delay_cell -load_pins $pins -buffer_name reset_delay -net_name reset_delay
    puts "repair: delay cell ahead of [llength $pins] clear pins on $net"
}

# Delay each scan input into its chain
# The tester's bounds count from the mean arrival of scan_clk, whose register the sign-off picks in
# a session of one corner and this two-corner session does not repeat. With this session's own
# reference the first flops' hold looked met, and sign-off found up to 13 ps missing at FF. One
# delay cell behind each scan input's buffer gives the margin, since the input has 7 ns to spare.
foreach port [get_ports {scan_in[*]}] {
    set port_net [get_nets -of_objects $port]
    set buffer [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == input"]]
    if {[llength $buffer] != 1} {
        error "repair: [get_full_name $port] does not feed one port buffer"
    }
    set chain_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    set pins [get_pins -of_objects $chain_net -filter "direction == input"]
    insert_buffer -buffer_cell $scan_in_delay_cell -load_pins $pins -buffer_name scan_in_delay -net_name scan_in_delay
}
puts "repair: delay cells behind [llength [get_ports {scan_in[*]}]] scan inputs"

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
