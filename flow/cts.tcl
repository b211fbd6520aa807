# Clock tree

set previous 6_place_detail
source flow/open.tcl
source flow/checks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Take the macro clock gates off their clock nets
# Each macro clock pin is driven by its own clock gate. Left on, the gates would get a tree of
# their own, clocked apart from the flops, so their clock pins come off the nets and are hung on
# the register tree once it is built.
set gate_sinks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match $macro_clock_gate_pattern [[[$driver getInst] getMaster] getName]]} {
            error "clock tree: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        set gate [$driver getInst]
        set clock_pin [$gate findITerm CLK]
        set clock_net [$clock_pin getNet]
        if {$clock_net eq "NULL"} {
            error "clock tree: clock gate [$gate getName] has no clock"
        }
        lappend gate_sinks $clock_pin [$clock_net getName] $iterm
        $clock_pin disconnect
    }
}
puts "clock tree: took [expr {[llength $gate_sinks] / 3}] macro clock gates off their clock nets"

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
        set master [[[$iterm getInst] getMaster] getName]
        if {$master in [concat $::clock_buffers $::clock_root_buffer]} continue
        if {[string match $::macro_clock_gate_pattern $master] && [string match {*_[rw]clk_gate.u_icg} [[$iterm getInst] getName]]} continue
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

# Hang each macro clock gate on the register tree
# The gate moves beside its macro's clock pin and takes the net into the nearest leaf buffer, so
# the macro is a leaf of the register tree with the gate in the place of a leaf buffer.
set count 0
foreach {clock_pin root_name iterm} $gate_sinks {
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
    set gate [$clock_pin getInst]
    $clock_pin connect $feed
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    incr count
    puts [format "clock tree: %s/%s behind %s on %s, whose leaf buffer stands %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$gate getName] [$feed getName] [expr {$best_distance / 1000.0}]]
}
global_connect

# Legalise
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose
check_supplies "clock tree"

# Balance the macro clock pins against the flops
# A gate hung on a leaf's input net can still reach its macro late, for the gate's own delay and the
# wire from that net to the macro's edge. Each gate whose macro pin arrives more than the allowed
# lateness after the mean of its domain's flops moves up one level of the tree, to the net into
# the buffer that drives its present net, until it is in time or at the root. Earlier is allowed,
# since every macro input needs hold.
proc flop_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[string match u_occ_* $name] || [string match ICG* [get_property $cell ref_name]]} continue
        if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / $count}]
}
# Give a domain's gates a branch of their own at the root
# A gate that would reach the root net goes on one buffer beside the root, so that the long wire
# into the macro band does not load the clock controller's output.
proc macro_branch {clock root} {
    set block [ord::get_db_block]
    set name clknet_macro_$clock
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_branch_buffer] clkbuf_macro_$clock]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
            $term connect $root
        } elseif {[$term isOutputSignal]} {
            $term connect $net
        }
    }
    foreach {placed x y} [[$root getFirstOutput] getAvgXY] break
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts "clock tree: $name, a branch for the $clock macro gates off [$root getName]"
    return $net
}

set raised 0
for {set round 0} {$round < $macro_clock_levels} {incr round} {
    estimate_parasitics -placement
    set means [dict create frl_clk [flop_mean frl_clk] pix_clk [flop_mean pix_clk]]
    set moved 0
    foreach {clock_pin root_name iterm} $gate_sinks {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set clocks [lmap found [get_property $pin clocks] {get_property $found name}]
        set clock [lindex [lsearch -all -inline -regexp $clocks {^(frl|pix)_clk$}] 0]
        set late [expr {[get_property $pin arrival_max_rise] - [dict get $means $clock]}]
        if {$late <= $macro_clock_late_limit} continue
        set feed [$clock_pin getNet]
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} {
            puts [format "clock tree: %s is %.1f ps late and already at its root" [get_full_name $pin] $late]
            continue
        }
        if {[string match clknet_macro_* [$feed getName]]} {
            puts [format "clock tree: %s is %.1f ps late on its domain's macro branch" [get_full_name $pin] $late]
            continue
        }
        set parent [input_net [$driver getInst]]
        set parent_driver [$parent getFirstOutput]
        if {$parent_driver eq "NULL" || [[[$parent_driver getInst] getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} {
            set parent [macro_branch $clock $parent]
        }
        $clock_pin disconnect
        $clock_pin connect $parent
        incr moved
        incr raised
        puts [format "clock tree: %s was %.1f ps after the %s flops' mean, its gate moves from %s up to %s" \
            [get_full_name $pin] $late $clock [$feed getName] [$parent getName]]
    }
    if {!$moved} break
}
estimate_parasitics -placement
foreach {clock_pin root_name iterm} $gate_sinks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set clocks [lmap found [get_property $pin clocks] {get_property $found name}]
    set clock [lindex [lsearch -all -inline -regexp $clocks {^(frl|pix)_clk$}] 0]
    puts [format "clock tree: %s arrives %+.1f ps against the %s flops' mean, gate on %s" [get_full_name $pin] \
        [expr {[get_property $pin arrival_max_rise] - [flop_mean $clock]}] $clock [[$clock_pin getNet] getName]]
}
puts "clock tree: $raised gate moves up the tree"
global_connect
detailed_placement

# Rule the trunks
# Nets between tree buffers and macro gates get double width and spacing on M5 to M7, once the
# gates have moved. The leaf nets keep the default rule, since they end on the cells' M1 pins.
create_ndr -name clock_trunk -width [dict get $clock_trunk_ndr width] -spacing [dict get $clock_trunk_ndr spacing]
set trunks 0
foreach clock_net [$block getNets] {
    if {[$clock_net getSigType] ne "CLOCK"} continue
    if {[drives_register $clock_net]} continue
    assign_ndr -ndr clock_trunk -net [$clock_net getName]
    incr trunks
}
puts "clock tree: $trunks trunk nets take the double rule"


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
