# Clock controller gating checks

source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set passed 0
set failed 0

# Record one check
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        puts "occ_gating: PASS  $name: $detail"
        incr passed
    } else {
        puts "occ_gating: FAIL  $name: $detail"
        incr failed
    }
}

# Read the routed block at one corner
puts "occ_gating: reading $::env(CHECK_LAYOUT) at the $corner corner with $::env(CHECK_SDC)"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_db $::env(CHECK_LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Require the extracted wires on every loaded net
source flow/view_checks.tcl
set missing [unannotated_loads]
verdict "parasitics $corner" [expr {![llength $missing]}] \
    "[llength $missing] loaded drivers without parasitics [lrange $missing 0 4]"

# Time each PLL gate's enable
# The capture constraints leave the enable free, so its register opens the gate for two pulses at
# the full clock rate. A check that the timer does not make counts as a failure.
foreach {controller clock} {u_occ_frl frl_clk u_occ_pix pix_clk} {
    set pin [get_pins $controller.u_pll_gate.u_icg/ENA]
    set period [get_property [get_clocks $clock] period]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    foreach {side slack} [list setup $setup hold $hold] {
        if {![string is double -strict $slack] || abs($slack) > 1e9} {
            verdict "$controller $side $corner" 0 "the gate's enable is not timed for $side"
            continue
        }

        # Require the check against the gate's own clock
        set delay [dict get {setup max hold min} $side]
        set path [find_timing_paths -to $pin -path_delay $delay]
        set captured [get_full_name [get_property $path endpoint_clock]]
        if {$captured ne $clock} {
            verdict "$controller $side $corner" 0 "the gate's enable is checked against $captured, not $clock"
            continue
        }
        report_checks -to $pin -path_delay $delay -format full_clock
        verdict "$controller $side $corner" [expr {$slack >= 0}] \
            [format "slack %.1f ps on %s at %.1f ps" $slack $clock $period]
    }
}

puts "occ_gating: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
