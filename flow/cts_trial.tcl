# Clock tree trial

set previous 6_place_detail
source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the trees
# Clock buffers are SLVT, and clock wires are estimated on M5, where they will route.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Measure insertion delay and skew
# Latency counts from the clock pin of the block to every flop and macro clock pin, through the
# clock controller, at the slow corner with the derates.
set report [open $build/7_cts_trial.rpt w]
foreach clock {frl_clk pix_clk apb_clk} {
    set flop_times {}
    set macro_times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
            lappend flop_times $arrival
        }
    }
    foreach cell [get_cells -filter {ref_name =~ fakeregfile_*} *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin name] ni {wclk rclk}} continue
            if {$clock ni [lmap found [get_property $pin clocks] {get_property $found name}]} continue
            lappend macro_times [get_property $pin arrival_max_rise]
        }
    }
    set all [concat $flop_times $macro_times]
    if {![llength $all]} {
        error "tree trial: $clock reaches no register"
    }
    set latest [tcl::mathfunc::max {*}$all]
    set earliest [tcl::mathfunc::min {*}$all]
    set line [format "%s: %d flops, %d macro pins, insertion %.1f to %.1f ps, skew %.1f ps" \
        $clock [llength $flop_times] [llength $macro_times] $earliest $latest [expr {$latest - $earliest}]]
    if {[llength $macro_times] && [llength $flop_times]} {
        set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
        set macro_mean [expr {[tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}]
        append line [format ", macros %.1f ps ahead of flops on average" [expr {$flop_mean - $macro_mean}]]
    }
    puts "tree trial: $line"
    puts $report $line
}
close $report

# Report timing behind the trees
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/7_cts_trial.odb
puts "tree trial: wrote $build/7_cts_trial.odb"
