# Clock insertion delay and skew

source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set passed 0
set failed 0

# Record one check
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        puts "clock_tree_figures: PASS  $name: $detail"
        incr passed
    } else {
        puts "clock_tree_figures: FAIL  $name: $detail"
        incr failed
    }
}

# Read the routed block at one corner
puts "clock_tree_figures: reading $::env(CHECK_LAYOUT) at the $corner corner in $mode mode"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_db $::env(CHECK_LAYOUT)
set ::clock_tree_built 1
read_sdc constraints/frltx_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Require the extracted wires on every loaded net
source flow/view_checks.tcl
set missing [unannotated_loads]
verdict "parasitics $mode $corner" [expr {![llength $missing]}] \
    "[llength $missing] loaded drivers without parasitics [lrange $missing 0 4]"

# Measure each fast clock
# Latency is the late arrival of the rising edge, with the constraints' derates, from the clock
# pin of the block through the clock controller to each flop and macro clock pin. The clock
# controller's own registers sit ahead of its gate, so they count for insertion delay but not
# for the skew of the tree behind it.
set insertion_limit 350.0
set skew_limit 80.0
set macro_late_limit 40.0
foreach clock {frl_clk pix_clk} {
    set flops {}
    set controller {}
    set macros {}
    set untimed {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            lappend untimed [get_full_name $pin]
            continue
        }
        set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
        if {[$master isBlock]} {
            continue
        } elseif {[string match ICG* [get_property $cell ref_name]]} {
            continue
        } elseif {[string match u_occ_* [get_full_name $cell]]} {
            lappend controller $arrival
        } else {
            lappend flops $arrival
        }
    }

    # Collect the macro clock pins that the clock reaches
    # The register list leaves out the macros' write clock pins, so each macro's clock pins are
    # taken from the layout.
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name $macro_clock_pins {
            set pin [get_pins -quiet [$inst getName]/$name]
            if {$pin eq ""} {
                lappend untimed "[$inst getName]/$name"
                continue
            }
            if {$clock ni [lmap reaching [get_property $pin clocks] {get_full_name $reaching}]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
                lappend untimed [get_full_name $pin]
                continue
            }
            lappend macros $arrival
        }
    }

    # A clock pin that the clock reaches without an arrival fails the clock
    if {[llength $untimed]} {
        verdict "$clock arrivals $mode $corner" 0 "[llength $untimed] clock pins without an arrival, [lrange $untimed 0 4]"
        continue
    }
    if {![llength $flops] || ![llength $macros]} {
        verdict "$clock sinks $mode $corner" 0 "[llength $flops] flops and [llength $macros] macro pins found"
        continue
    }
    set tree [concat $flops $macros]
    set all [concat $tree $controller]
    set latest [tcl::mathfunc::max {*}$all]
    set skew [expr {[tcl::mathfunc::max {*}$tree] - [tcl::mathfunc::min {*}$tree]}]
    set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set macro_mean [expr {[tcl::mathop::+ {*}$macros] / [llength $macros]}]
    puts [format "clock_tree_figures: %s %s %s: %d flops %.1f to %.1f ps, %d macro pins %.1f to %.1f ps, %d controller flops %.1f to %.1f ps, macros %.1f ps ahead of the flops' mean" \
        $clock $mode $corner [llength $flops] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
        [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] \
        [llength $controller] [tcl::mathfunc::min {*}$controller] [tcl::mathfunc::max {*}$controller] \
        [expr {$flop_mean - $macro_mean}]]
    verdict "$clock insertion $mode $corner" [expr {$latest <= $insertion_limit}] \
        [format "%.1f ps, at most %.0f ps" $latest $insertion_limit]
    verdict "$clock skew $mode $corner" [expr {$skew <= $skew_limit}] \
        [format "%.1f ps over %d flops and macro pins, at most %.0f ps" $skew [llength $tree] $skew_limit]

    # Hold the macro pins to release 1.1's lateness
    # Release 1.1's macro pins came 26 to 40 ps after the flops' mean at the slow corner, and the
    # gates must not make them later.
    set late [expr {[tcl::mathfunc::max {*}$macros] - $flop_mean}]
    verdict "$clock macro lateness $mode $corner" [expr {$late <= $macro_late_limit}] \
        [format "latest macro pin %.1f ps after the flops' mean, at most %.0f ps" $late $macro_late_limit]
}

puts "clock_tree_figures: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
