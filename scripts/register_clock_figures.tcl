# Register clock figures

source flow/settings.tcl
set passed 0
set failed 0

# Record one check
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        puts "register_clock_figures: PASS  $name: $detail"
        incr passed
    } else {
        puts "register_clock_figures: FAIL  $name: $detail"
        incr failed
    }
}

# Close with the count
proc finish {} {
    global passed failed
    puts "register_clock_figures: $passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

# Tell a timed value from a missing one
proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e9}
}

# Check the inputs
# A missing input ends the run at once with a failed verdict, so that the timer never runs on a
# half-read design.
set missing {}
foreach name {CHECK_LAYOUT CHECK_SPEF CHECK_CORNER CHECK_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        lappend missing "$name unset"
    }
}
if {![llength $missing]} {
    set corner $::env(CHECK_CORNER)
    set mode $::env(CHECK_MODE)
    foreach path [list $::env(CHECK_LAYOUT) $::env(CHECK_SPEF) constraints/frltx_$mode.sdc] {
        if {![file exists $path] || [file size $path] == 0} {
            lappend missing "$path missing or empty"
        }
    }
    if {$corner ni {slow fast}} {
        lappend missing "corner $corner is neither slow nor fast"
    }
    if {$mode ni {func shift}} {
        lappend missing "mode $mode is neither func nor shift"
    }
}
if {[llength $missing]} {
    verdict "inputs" 0 [join $missing ", "]
    finish
}
set clock [dict get {func apb_clk shift scan_clk} $mode]

# Read the routed block at one corner
puts "register_clock_figures: reading $::env(CHECK_LAYOUT) at the $corner corner in $mode mode"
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
puts "register_clock_figures: reading $::env(CHECK_SPEF)"
read_spef $::env(CHECK_SPEF)

# Require the extracted wires on every loaded net
source flow/view_checks.tcl
set unannotated [unannotated_loads]
verdict "parasitics $mode $corner" [expr {![llength $unannotated]}] \
    "[llength $unannotated] loaded drivers without parasitics [lrange $unannotated 0 4]"

# List the clocks that reach a pin
proc clocks_at {pin} {
    lmap reaching [get_property $pin clocks] {get_full_name $reaching}
}

# Find the multiplexer ahead of the register tree
# The walk starts at a register file flop's clock pin and climbs through the tree's buffers. The
# last buffer is the tree's root, and the multiplexer is whatever drives the root's input. A driver
# with a single input is no multiplexer.
set root_name ""
set start [lindex [get_pins -quiet -of_objects [get_cells -quiet u_regs.*] -filter "is_clock == 1"] 0]
set net [expr {$start eq "" ? "" : [get_nets -quiet -of_objects $start]}]
for {set level 0} {$net ne "" && $level < 20} {incr level} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} break
    set root_name [get_full_name $cell]
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
}
if {$root_name eq ""} {
    verdict "multiplexer $mode $corner" 0 "no register tree root above the register file's flops"
    finish
}
set root_input [get_pins $root_name/A]
set mux_output [get_pins -quiet -of_objects [get_nets -of_objects $root_input] -filter "direction == output"]
if {[llength $mux_output] != 1} {
    verdict "multiplexer $mode $corner" 0 "the input of $root_name has [llength $mux_output] drivers"
    finish
}
set mux [get_cells -of_objects $mux_output]
set mux_name [get_full_name $mux]
set mux_inputs [get_pins -of_objects $mux -filter "direction == input"]
set clock_pins {}
foreach pin $mux_inputs {
    if {$clock in [clocks_at $pin]} {
        lappend clock_pins [get_property $pin lib_pin_name]
    }
}
set mux_found [expr {[llength $mux_inputs] > 1 && [llength $clock_pins] > 0}]
verdict "multiplexer $mode $corner" $mux_found \
    "$mux_name ([get_property $mux ref_name]) drives $root_name and takes $clock on [llength $clock_pins] of its [llength $mux_inputs] inputs ([join $clock_pins {, }])"
if {!$mux_found} {
    finish
}

# Trace the clock from its port to the tree root
# The cells are listed in the order of their late rising arrival.
set path_cells [dict create $mux_name [get_property $mux_output arrival_max_rise]]
set pending {}
foreach pin $mux_inputs {
    if {$clock in [clocks_at $pin]} {
        lappend pending $pin
    }
}
set reached_port 0
while {[llength $pending]} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -of_objects $pin]
    if {[get_ports -quiet -of_objects $net -filter "direction == input"] ne ""} {
        set reached_port 1
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    if {[dict exists $path_cells [get_full_name $cell]]} continue
    dict set path_cells [get_full_name $cell] [get_property $driver arrival_max_rise]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {$clock in [clocks_at $input]} {
            lappend pending $input
        }
    }
}
dict set path_cells $root_name [get_property [get_pins $root_name/Y] arrival_max_rise]
set ordered [lsort -real -stride 2 -index 1 $path_cells]
set chain [lmap {name arrival} $ordered {format "%s (%s)" $name [get_property [get_cells $name] ref_name]}]
puts "register_clock_figures: $clock path $mode $corner: port $clock, [join $chain {, }]"
verdict "clock path $mode $corner" $reached_port \
    "[dict size $path_cells] cells from port $clock to $root_name"

# Collect the register clock pins behind the root
# The walk passes buffers and inverters of the tree and stops at register clock pins. Any other
# load would be a gate or a macro on the register clock and fails the walk.
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}
set sinks {}
set strays {}
set pending [list [get_pins $root_name/Y]]
while {[llength $pending]} {
    set output [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[dict exists $register_pins [get_full_name $load]]} {
            lappend sinks $load
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
        } else {
            lappend strays [get_full_name $load]
        }
    }
}
verdict "register pins $mode $corner" [expr {[llength $sinks] && ![llength $strays]}] \
    "[llength $sinks] register clock pins behind $root_name, [llength $strays] other loads [lrange $strays 0 4]"
if {![llength $sinks]} {
    finish
}

# Take each register's clock arrivals
# The high phase opens on the late rise and closes on the early fall, with the derates of the
# constraints, which is how the pulse width check of the timer counts it before its CRPR credit.
set rises {}
set edges [dict create]
set widths [dict create]
set untimed {}
foreach pin $sinks {
    if {$clock ni [clocks_at $pin]} {
        lappend untimed "[get_full_name $pin] without $clock"
        continue
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_min_fall]
    if {![timed $rise] || ![timed $fall]} {
        lappend untimed [get_full_name $pin]
        continue
    }
    lappend rises $rise
    dict set edges [get_full_name $pin] [list $rise $fall]
    dict set widths [get_full_name $pin] [expr {$fall - $rise}]
}
verdict "arrivals $mode $corner" [expr {![llength $untimed]}] \
    "[llength $rises] of [llength $sinks] register clock pins timed by $clock [lrange $untimed 0 4]"
if {[llength $untimed]} {
    finish
}
set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]

# Read the pulse width checks of the registers
# The report is asked for net by net, on the nets that feed the register pins, and every flop's
# pin must come back with a high pulse row. A scan lockup latch is open while its clock is low, so
# its row may be the low pulse's.
set nets [lsort -unique [lmap pin $sinks {get_full_name [get_nets -of_objects $pin]}]]
set checks [dict create]
set low_checks [dict create]
foreach net $nets {
    with_output_to_variable report {report_check_types -min_pulse_width -max_count 100000 -digits 3 -no_line_splits -net [get_nets $net]}
    foreach line [split $report \n] {
        if {[regexp {^(\S+) \((high|low)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin level required actual slack]} {
            if {$level eq "high"} {
                dict set checks $pin [list $required $actual $slack]
            } else {
                dict set low_checks $pin 1
            }
        }
    }
}
set unchecked {}
foreach pin [dict keys $widths] {
    if {[dict exists $checks $pin]} continue
    set latch [string match DLL* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]
    if {!($latch && [dict exists $low_checks $pin])} {
        lappend unchecked $pin
    }
}
verdict "pulse checks $mode $corner" [expr {![llength $unchecked]}] \
    "[expr {[dict size $widths] - [llength $unchecked]}] of [dict size $widths] register pins with a high pulse check [lrange $unchecked 0 4]"
if {[llength $unchecked]} {
    finish
}

# Compare the narrowest pulse with the half period
set narrowest ""
foreach pin [dict keys $widths] {
    if {![dict exists $checks $pin]} continue
    lassign [dict get $checks $pin] required actual slack
    if {$narrowest eq "" || $actual < [lindex $narrowest 2]} {
        set narrowest [list $pin $required $actual $slack]
    }
}
lassign $narrowest narrow_pin required actual slack
set arrival_width [tcl::mathfunc::min {*}[dict values $widths]]
lassign [dict get $edges $narrow_pin] open close
set credit [expr {round(10 * ($actual - [dict get $widths $narrow_pin])) / 10.0}]
puts [format "register_clock_figures: %s pulse %s %s: %.1f ps high at %s, %.1f ps under the half period of %.1f ps, opens %.1f ps and closes %.1f ps, %.1f ps CRPR credit, %.1f ps narrowest from arrivals alone" \
    $clock $mode $corner $actual $narrow_pin [expr {$half_period - $actual}] $half_period $open $close \
    $credit $arrival_width]
verdict "$clock pulse $mode $corner" [expr {$slack >= 0}] \
    [format "%.1f ps high, at least %.1f ps, slack %.1f ps" $actual $required $slack]

# Measure insertion delay and skew
# Latency is the late arrival of the rising edge, as for the fast clocks' trees.
set earliest [tcl::mathfunc::min {*}$rises]
set latest [tcl::mathfunc::max {*}$rises]
set mean [expr {[tcl::mathop::+ {*}$rises] / [llength $rises]}]
puts [format "register_clock_figures: %s tree %s %s: %d register pins, insertion %.1f min, %.1f mean, %.1f max ps, skew %.1f ps" \
    $clock $mode $corner [llength $rises] $earliest $mean $latest [expr {$latest - $earliest}]]
if {$mode ne "func"} {
    finish
}

# Take the worst slack of the APB ports
# Each side counts every path from the inputs or to the outputs, whichever clock captures it.
set inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
foreach {side ports direction} [list inputs $inputs -from outputs $outputs -to] {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths $direction $ports -path_delay $delay -group_path_count 100000 \
            -endpoint_path_count 1]
        set worst ""
        set untimed 0
        foreach path $paths {
            set path_slack [get_property $path slack]
            if {![timed $path_slack]} {
                incr untimed
            } elseif {$worst eq "" || $path_slack < $worst_slack} {
                set worst $path
                set worst_slack $path_slack
            }
        }
        if {$worst eq "" || $untimed} {
            verdict "APB $side $check $corner" 0 "[llength $paths] paths, $untimed of them without a slack"
            continue
        }
        verdict "APB $side $check $corner" [expr {$worst_slack >= 0}] \
            [format "worst slack %.1f ps over %d paths, %s to %s" $worst_slack [llength $paths] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
}

finish
