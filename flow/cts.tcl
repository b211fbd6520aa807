# Clock tree

set previous 6_place_detail
source flow/open.tcl
source flow/checks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Take the macros off their clock nets
# Left on, the tree builder gives them a tree of their own, clocked apart from the flops.
set macro_sinks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_sinks $iterm [$net getName]
        $iterm disconnect
    }
}
puts "clock tree: took [expr {[llength $macro_sinks] / 2}] macro clock pins off their nets"

# Build the register trees
# Each tree starts behind the clock controller's OR gate, whose two-cell path stays as it is.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -apply_ndr none -no_gate_clones

# Find the buffered nets below a clock net
# Returns a list of {net level} pairs, level 0 being the net itself.
proc tree_nets {net} {
    set found {}
    set level_nets [list $net]
    set level 0
    while {[llength $level_nets]} {
        set next {}
        foreach level_net $level_nets {
            lappend found $level_net $level
            foreach iterm [$level_net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[$master getName] ni [concat $::clock_buffers $::clock_root_buffer]} continue
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set level_nets $next
        incr level
    }
    return $found
}

# Tell whether a net drives a register clock pin
proc drives_register {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] in [concat $::clock_buffers $::clock_root_buffer]} continue
        return 1
    }
    return 0
}

# Find the net into a buffer
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Hang each macro clock pin on the register tree
# A new buffer beside the pin takes the net into the nearest leaf buffer, so the macro is a leaf of
# the register tree.
set db [ord::get_db]
set count 0
foreach {iterm root_name} $macro_sinks {
    set root [$block findNet $root_name]
    foreach {found x y} [$iterm getAvgXY] break
    set best ""
    set best_distance 1e30
    foreach {net level} [tree_nets $root] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![drives_register $net]} continue
        if {[[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
        foreach {placed dx dy} [$driver getAvgXY] break
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [$driver getInst]
        }
    }
    if {$best eq ""} {
        error "clock tree: no leaf buffer below $root_name"
    }
    set feed [input_net $best]
    incr count
    set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clkbuf_macro_$count]
    set leaf [odb::dbNet_create $block clknet_macro_$count]
    $leaf setSigType CLOCK
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
            $term connect $feed
        } elseif {[$term isOutputSignal]} {
            $term connect $leaf
        }
    }
    $iterm connect $leaf
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s/%s on %s from %s, whose leaf buffer stands %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$leaf getName] [$feed getName] [expr {$best_distance / 1000.0}]]
}
global_connect

# Rule the trunks
# Nets between tree buffers get double width and spacing on M5 to M7. The leaf nets keep the
# default rule, since they end on the cells' M1 pins.
create_ndr -name clock_trunk -width [dict get $clock_trunk_ndr width] -spacing [dict get $clock_trunk_ndr spacing]
set trunks 0
foreach clock_net [$block getNets] {
    if {[$clock_net getSigType] ne "CLOCK"} continue
    if {[drives_register $clock_net]} continue
    assign_ndr -ndr clock_trunk -net [$clock_net getName]
    incr trunks
}
puts "clock tree: $trunks trunk nets take the double rule"

# Legalise
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose
check_supplies "clock tree"

# Report the trees
estimate_parasitics -placement
report_clock_skew
foreach clock {frl_clk pix_clk apb_clk} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend times [get_property $pin arrival_max_rise]
    }
    foreach cell [get_cells -filter {ref_name =~ fakeregfile_*} *] {
        foreach name $macro_clock_pins {
            set pin [get_pins -of_objects $cell -filter "name == $name"]
            if {$clock in [lmap found [get_property $pin clocks] {get_property $found name}]} {
                lappend times [get_property $pin arrival_max_rise]
            }
        }
    }
    set times [lsearch -all -inline -not -exact $times INF]
    puts [format "clock tree: %s, %d sinks, insertion %.1f to %.1f ps" $clock [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
report_worst_slack -max
report_worst_slack -min

write_db $build/7_cts.odb
puts "clock tree: wrote $build/7_cts.odb"
